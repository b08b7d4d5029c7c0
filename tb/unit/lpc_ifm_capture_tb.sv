`timescale 1ns / 100fs

// Unit testbench of the interferometer capture and its crossing rule
module lpc_ifm_capture_tb;
  import lpc_pkg::*;

  localparam int STAMP_OFFSET = 2;
  localparam realtime CORE_HALF = 6.0605;
  localparam realtime IFM_HALF = 25.0;
  localparam longint CYCLE_LIMIT = 200_000;

  typedef struct {
    int          edge_index;
    logic [31:0] x;
    logic [31:0] y;
  } sample_t;

  // clocks
  logic clk_free = 1'b0;
  logic ifm_base = 1'b0;
  logic ifm_enable = 1'b1;
  logic ifm_gate = 1'b1;
  logic clk_ifm;

  assign clk_ifm = ifm_base & ifm_gate;

  always #(CORE_HALF) clk_free = !clk_free;

  initial begin
    #1.3;
    forever begin
      ifm_base = 1'b1;
      #(IFM_HALF);
      ifm_base = 1'b0;
      #(IFM_HALF);
    end
  end

  always @(negedge ifm_base) ifm_gate <= ifm_enable;

  // resets
  logic rst_core_pin_n = 1'b0;
  logic rst_ifm_pin_n = 1'b0;
  logic rst_core_n;
  logic rst_ifm_n;
  logic scan_mode = 1'b0;

  lpc_reset_sync u_core_reset (
    .clk       (clk_free),
    .rst_n     (rst_core_pin_n),
    .scan_mode (1'b0),
    .rst_sync_n(rst_core_n)
  );

  lpc_reset_sync u_ifm_reset (
    .clk       (clk_ifm),
    .rst_n     (rst_ifm_pin_n),
    .scan_mode (1'b0),
    .rst_sync_n(rst_ifm_n)
  );

  // design
  logic [31:0] ifm_x = '0;
  logic [31:0] ifm_y = '0;
  logic        ifm_valid = 1'b0;
  logic [31:0] timebase;
  logic        sample_valid;
  logic [31:0] sample_x;
  logic [31:0] sample_y;
  logic [31:0] sample_stamp;

  lpc_timebase u_timebase (
    .clk_free(clk_free),
    .rst_n   (rst_core_n),
    .count   (timebase)
  );

  lpc_ifm_capture u_ifm (
    .clk_ifm     (clk_ifm),
    .rst_ifm_n   (rst_ifm_n),
    .ifm_x       (ifm_x),
    .ifm_y       (ifm_y),
    .ifm_valid   (ifm_valid),
    .clk_free    (clk_free),
    .rst_core_n  (rst_core_n),
    .timebase    (timebase),
    .sample_valid(sample_valid),
    .sample_x    (sample_x),
    .sample_y    (sample_y),
    .sample_stamp(sample_stamp),
    .scan_mode   (scan_mode)
  );

  // bench state
  string       test;
  int          seed;
  int          errors = 0;
  longint      cycles = 0;
  realtime     free_time[$];
  logic [31:0] timebase_after[$];
  realtime     ifm_time[$];
  sample_t     expected[$];
  bit          strict = 1'b1;
  bit          exact = 1'b1;
  int          rate = 10;
  int          checked = 0;
  int          lost = 0;
  logic [31:0] awaited_x = '0;
  bit          awaited_seen = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  function automatic int first_free_after(input realtime moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = free_time.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (free_time[middle] > moment) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  always @(posedge clk_free) begin
    free_time.push_back($realtime);
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      fail("watchdog");
      $fatal(1, "BENCH FAIL");
    end
  end

  always @(negedge clk_free) begin
    timebase_after.push_back(timebase);
  end

  always @(posedge clk_ifm) begin
    ifm_time.push_back($realtime);
  end

  // Samples that the pins take, at a rate out of ten clk_ifm cycles.
  always @(posedge clk_ifm) begin
    #0.5;
    if (rst_ifm_n && $urandom_range(9, 0) < rate) begin
      sample_t sample;
      ifm_valid = 1'b1;
      ifm_x = $urandom;
      ifm_y = $urandom;
      sample.edge_index = ifm_time.size();
      sample.x = ifm_x;
      sample.y = ifm_y;
      expected.push_back(sample);
    end else begin
      ifm_valid = 1'b0;
      ifm_x = $urandom;
    end
  end

  // every sample in order, stamped by the crossing rule
  logic        seen = 1'b0;
  logic [31:0] seen_stamp = '0;

  always @(negedge clk_free) begin
    if (!rst_core_n) begin
      seen <= 1'b0;
      if (sample_valid) begin
        fail("sample valid during the core reset");
      end
    end else if (sample_valid && (!seen || sample_stamp != seen_stamp)) begin
      seen <= 1'b1;
      seen_stamp <= sample_stamp;
      check_sample();
    end
  end

  task automatic check_sample();
    int skipped;
    bit found;
    sample_t sample;
    logic [31:0] stamp;
    skipped = 0;
    found = 1'b0;
    while (expected.size() > 0 && !found) begin
      sample = expected.pop_front();
      if (sample.x == sample_x && sample.y == sample_y) begin
        found = 1'b1;
      end else begin
        skipped++;
      end
    end
    if (!found) begin
      fail($sformatf("sample %h was never driven", sample_x));
      return;
    end
    lost += skipped;
    if (sample_x == awaited_x) begin
      awaited_seen = 1'b1;
    end
    if (strict && skipped > 0) begin
      fail($sformatf("%0d samples lost before %h", skipped, sample_x));
    end
    stamp = timebase_after[first_free_after(ifm_time[sample.edge_index + 1])] + STAMP_OFFSET;
    if (exact && sample_stamp != stamp) begin
      fail($sformatf("sample %h stamped %0d, crossing rule gives %0d", sample_x, sample_stamp, stamp));
    end
    checked++;
  endtask

  // four-state check: a signal once known never turns unknown again
  bit known_once[string];

  task automatic watch(input string name, input bit unknown);
    if (!unknown) begin
      known_once[name] = 1'b1;
    end else if (known_once.exists(name)) begin
      fail($sformatf("%s went unknown", name));
      known_once.delete(name);
    end
  endtask

  always @(negedge clk_free) begin
    watch("sample", $isunknown({sample_valid, sample_x, sample_y, sample_stamp}));
    watch("timebase", $isunknown(timebase));
    watch("read pointer", $isunknown({u_ifm.u_fifo.read_gray, u_ifm.u_fifo.read_binary}));
    watch("read ack", $isunknown(u_ifm.u_fifo.read_ack));
  end

  always @(negedge ifm_base) begin
    watch("write pointer", $isunknown({u_ifm.u_fifo.write_gray, u_ifm.u_fifo.read_view,
                                       u_ifm.u_fifo.write_held, u_ifm.u_fifo.write_ready}));
    watch("pin valid", $isunknown(u_ifm.pin_valid));
  end

  // four-phase realignment
  int phase_step = 0;

  // A core reset in the middle withdraws the acknowledge early, so the order is
  // checked only for realignments that the core sees whole.
  always @(posedge clk_free) begin
    if (!rst_core_n && phase_step >= 1 && phase_step < 5) begin
      phase_step <= 0;
    end
    case (phase_step)
      1: if (u_ifm.u_fifo.read_ack) begin
        if (u_ifm.u_fifo.read_binary != '0) begin
          fail("acknowledge given before the read pointer was realigned");
        end
        phase_step <= 2;
      end
      2: if (!u_ifm.u_fifo.write_held) begin
        if (!u_ifm.u_fifo.read_ack) begin
          fail("held level fell before the acknowledge");
        end
        phase_step <= 3;
      end
      3: if (!u_ifm.u_fifo.read_ack) begin
        phase_step <= 4;
      end
      4: if (u_ifm.u_fifo.write_ready) begin
        phase_step <= 5;
      end
      default: begin
      end
    endcase
    if (phase_step >= 1 && phase_step < 4 && u_ifm.u_fifo.write_ready && rst_ifm_n) begin
      fail($sformatf("sample side ready in phase %0d of the realignment", phase_step));
    end
  end

  // The first clk_ifm edge out of a reset carries a sample, which must be taken.
  bit ifm_was_out = 1'b0;
  bit first_after_reset = 1'b0;
  int first_transfers = 0;

  always @(posedge clk_ifm) begin
    if (rst_ifm_n && !ifm_was_out && first_after_reset) begin
      if (!ifm_valid) begin
        fail("no sample offered in the first cycle after the reset");
      end
      first_transfers++;
      first_after_reset = 1'b0;
    end
    ifm_was_out = rst_ifm_n;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_free);
  endtask

  task automatic ifm_cycles(input int count);
    repeat (count) @(posedge clk_ifm);
  endtask

  task automatic ifm_stop(input realtime length);
    @(posedge clk_ifm);
    #3.1;
    ifm_enable = 1'b0;
    #(length);
    ifm_enable = 1'b1;
  endtask

  task automatic reset_core(input int length);
    @(posedge clk_free);
    #1.1;
    rst_core_pin_n = 1'b0;
    core_cycles(length);
    #1.1;
    rst_core_pin_n = 1'b1;
  endtask

  // Samples in flight when the reset is asserted may be lost. The one offered in
  // the first cycle after the reset must arrive.
  task automatic reset_ifm(input int length);
    bit saved_strict;
    saved_strict = strict;
    strict = 1'b0;
    @(posedge clk_ifm);
    #0.7;
    rst_ifm_pin_n = 1'b0;
    phase_step = 1;
    ifm_cycles(length);
    #0.7;
    rst_ifm_pin_n = 1'b1;
    first_after_reset = 1'b1;
    awaited_seen = 1'b0;
    @(posedge rst_ifm_n);
    #1;
    awaited_x = ifm_x;
    ifm_cycles(5);
    if (!awaited_seen) begin
      fail("the sample offered in the first cycle after the reset was not taken");
    end
    strict = saved_strict;
  endtask

  // scenarios
  task automatic run_stream();
    rate = 10;
    ifm_cycles(400);
    rate = 5;
    for (int i = 0; i < 20; i++) begin
      ifm_cycles($urandom_range(30, 1));
      ifm_stop(real'($urandom_range(600, 10)) + 0.35);
    end
    rate = 10;
    for (int i = 0; i < 20; i++) begin
      ifm_cycles($urandom_range(30, 1));
      ifm_stop(real'($urandom_range(300, 10)) + 0.35);
    end
  endtask

  // The sample side is reset alone. The core keeps its newest sample and the
  // first sample after the reset is taken and stamped by the rule.
  task automatic run_ifm_reset();
    logic [31:0] kept_x;
    logic [31:0] kept_stamp;
    rate = 10;
    ifm_cycles(50);
    for (int i = 0; i < 6; i++) begin
      ifm_cycles($urandom_range(20, 3));
      fork
        reset_ifm(4);
        begin
          core_cycles(6);
          kept_x = sample_x;
          kept_stamp = sample_stamp;
          core_cycles(12);
          if (!sample_valid || sample_x != kept_x || sample_stamp != kept_stamp) begin
            fail("newest sample not kept through the sample-side reset");
          end
        end
      join
      ifm_cycles(20);
      if (phase_step != 5) begin
        fail($sformatf("realignment stopped in phase %0d", phase_step));
      end
    end
    if (first_transfers != 6) begin
      fail("first cycles after the resets were not exercised");
    end
  endtask

  // The core is reset alone, once with clk_ifm running and once with it stopped.
  task automatic run_core_reset();
    strict = 1'b0;
    rate = 10;
    ifm_cycles(50);
    for (int i = 0; i < 6; i++) begin
      reset_core(4 + i);
      core_cycles(1);
      if (sample_valid) begin
        fail("sample valid right after the core reset");
      end
      ifm_cycles(20);
    end
    @(posedge clk_ifm);
    #3.1;
    ifm_enable = 1'b0;
    core_cycles(10);
    reset_core(4);
    core_cycles(40);
    ifm_enable = 1'b1;
    ifm_cycles(40);
    strict = 1'b1;
    ifm_cycles(100);
  endtask

  // Both resets overlap in each of their orders. Samples written while the core
  // cannot yet acknowledge wait for the realignment, so their stamps are late and
  // only the samples after it are held to the crossing rule.
  task automatic run_both_resets();
    strict = 1'b0;
    rate = 10;
    ifm_cycles(50);
    for (int i = 0; i < 8; i++) begin
      exact = 1'b0;
      fork
        reset_ifm(4);
        begin
          core_cycles($urandom_range(24, 0));
          reset_core(4);
        end
      join
      ifm_cycles(10);
      if (!u_ifm.u_fifo.write_ready) begin
        fail("realignment did not end after both resets");
      end
      exact = 1'b1;
      ifm_cycles(20);
    end
    strict = 1'b1;
    ifm_cycles(200);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #40;
    rst_core_pin_n = 1'b1;
    rst_ifm_pin_n = 1'b1;
    core_cycles(20);

    case (test)
      "stream": run_stream();
      "ifm_reset": run_ifm_reset();
      "core_reset": run_core_reset();
      "both_resets": run_both_resets();
      default: fail({"unknown test ", test});
    endcase
    ifm_cycles(10);

    $display("test %s: %0d samples checked, %0d lost", test, checked, lost);
    if (known_once.size() != 6) begin
      fail($sformatf("only %0d of the watched signals were ever known", known_once.size()));
    end
    if (errors == 0 && checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
