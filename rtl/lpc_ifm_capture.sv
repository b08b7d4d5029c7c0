// Interferometer samples: pin register on clk_ifm, a four-entry FIFO into the free
// clock, and the newest sample with the timebase value of the edge that took it.
module lpc_ifm_capture
  import lpc_pkg::*;
(
  input  logic                   clk_ifm,
  input  logic                   rst_ifm_n,
  input  logic [SAMPLE_BITS-1:0] ifm_x,
  input  logic [SAMPLE_BITS-1:0] ifm_y,
  input  logic                   ifm_valid,

  input  logic                   clk_free,
  input  logic                   rst_core_n,
  input  logic [STAMP_BITS-1:0]  timebase,
  output logic                   sample_valid,
  output logic [SAMPLE_BITS-1:0] sample_x,
  output logic [SAMPLE_BITS-1:0] sample_y,
  output logic [STAMP_BITS-1:0]  sample_stamp,

  input  logic                   scan_mode
);

  logic                       pin_valid;
  logic [2*SAMPLE_BITS-1:0]   pin_sample;
  logic                       fifo_pop;
  logic [2*SAMPLE_BITS-1:0]   fifo_word;
  logic                       unused_fifo;

  // pins
  always_ff @(posedge clk_ifm or negedge rst_ifm_n) begin
    if (!rst_ifm_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ifm_valid;
    end
  end

  always_ff @(posedge clk_ifm) begin
    pin_sample <= {ifm_x, ifm_y};
  end

  // crossing
  // The free clock takes one entry a cycle and never stops. A sample is dropped
  // only when more than four arrive before the first realignment after a reset.
  logic fifo_full;
  logic fifo_held;
  logic fifo_realign;

  lpc_pix_fifo #(
    .WIDTH(2 * SAMPLE_BITS),
    .DEPTH(IFM_FIFO_DEPTH),
    .READ_STOPS(1'b0)
  ) u_fifo (
    .write_clk   (clk_ifm),
    .write_rst_n (rst_ifm_n),
    .write_enable(pin_valid),
    .write_data  (pin_sample),
    .write_full  (fifo_full),
    .write_held  (fifo_held),
    .sync_clk    (clk_free),
    .read_clk    (clk_free),
    .read_rst_n  (rst_core_n),
    .read_pop    (fifo_pop),
    .read_word   (fifo_word),
    .read_realign(fifo_realign),
    .scan_mode   (scan_mode)
  );

  assign unused_fifo = fifo_full ^ fifo_held ^ fifo_realign;

  // newest sample
  always_ff @(posedge clk_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
      sample_x <= '0;
      sample_y <= '0;
      sample_stamp <= '0;
    end else if (fifo_pop) begin
      sample_valid <= 1'b1;
      {sample_x, sample_y} <= fifo_word;
      sample_stamp <= timebase;
    end
  end

endmodule
