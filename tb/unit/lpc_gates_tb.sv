// Testbench of the whole block for its clock-gated register groups
module lpc_gates_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import lpc_pkg::*;
  import lpc_model_pkg::*;

  // Inputs change this long after their clock's rising edge.
  localparam real INPUT_DELAY = 1.0;
  localparam int  REG_LIMIT = 40;
  localparam int  PIX_DEPTH = PIX_FIFO_DEPTH;
  localparam int  IFM_DEPTH = IFM_FIFO_DEPTH;
  localparam int  SETTINGS_BITS = $bits(settings_t);
  localparam int  RECORD_BITS = $bits(line_record_t);
  localparam int  RESULT_BITS = $bits(line_result_t);

  // The stage stands still in X at the ideal grid's origin, so every line's x0
  // is X0 itself. Y moves in its low byte only, which leaves the phase alone.
  localparam logic [31:0] STAGE_X = 32'h0012_3400;
  localparam logic [31:0] STAGE_Y = 32'h0003_4500;

  localparam settings_t SETTINGS_RESET = '{
    run:         1'b0,
    line_pixels: 11'd1024,
    frame_lines: 12'd64,
    x0:          32'd0,
    pitch:       24'h40_0000,
    gain_p:      24'h10_0000,
    gain_v:      24'd0,
    gain_d:      24'd0,
    gain_pitch:  24'd0,
    x_origin:    32'd0,
    y_origin:    32'd0,
    max_age:     24'd8192
  };

  // ports
  logic         clk_core = 1'b0;
  logic         clk_pix = 1'b0;
  logic         clk_ifm = 1'b0;
  logic         clk_reg = 1'b0;
  logic         clk_xfer = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pix_n = 1'b0;
  logic         rst_ifm_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rst_xfer_n = 1'b0;
  logic [15:0]  pix_data = '0;
  logic         pix_valid = 1'b0;
  logic         pix_line_start = 1'b0;
  logic         pix_frame_start = 1'b0;
  logic [31:0]  ifm_x = '0;
  logic [31:0]  ifm_y = '0;
  logic         ifm_valid = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [15:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_line_start;
  logic         out_line_end;
  logic         out_frame_start;
  logic         out_interrupted;
  logic [11:0]  out_line_index;
  logic [127:0] xfer_in_data = '0;
  logic [7:0]   xfer_in_ctrl = '0;
  logic [127:0] xfer_out_data;
  logic [7:0]   xfer_out_ctrl;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  lpc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_line_start (pix_line_start),
    .pix_frame_start(pix_frame_start),
    .clk_ifm        (clk_ifm),
    .rst_ifm_n      (rst_ifm_n),
    .ifm_x          (ifm_x),
    .ifm_y          (ifm_y),
    .ifm_valid      (ifm_valid),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_line_start (out_line_start),
    .out_line_end   (out_line_end),
    .out_frame_start(out_frame_start),
    .out_interrupted(out_interrupted),
    .out_line_index (out_line_index),
    .clk_xfer       (clk_xfer),
    .rst_xfer_n     (rst_xfer_n),
    .xfer_in_data   (xfer_in_data),
    .xfer_in_ctrl   (xfer_in_ctrl),
    .xfer_out_data  (xfer_out_data),
    .xfer_out_ctrl  (xfer_out_ctrl),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The SRAM models print every access unless VERBOSE is 0. Verilator takes no
  // defparam into a generate scope, so its runs keep the messages. A defparam in
  // a generate loop here may not reach into dut, so the last two banks and the
  // last macro are named from BANKS and COEF_RAMS. At 3 or 4 taps these repeat
  // lines above, which changes nothing.
`ifndef VERILATOR
  defparam dut.u_read_path.u_bank_ring.g_bank[0].u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_bank_ring.g_bank[1].u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_bank_ring.g_bank[2].u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_bank_ring.g_bank[3].u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_bank_ring.g_bank[4].u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_bank_ring.g_bank[BANKS - 2].u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_bank_ring.g_bank[BANKS - 1].u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_coef_table.g_ram[0].u_ram.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_coef_table.g_ram[1].u_ram.u_sram.VERBOSE = 0;
  defparam dut.u_read_path.u_coef_table.g_ram[COEF_RAMS - 1].u_ram.u_sram.VERBOSE = 0;
`endif

  // results
  string test_name = "all";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("bench %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  // clk_core edges fall on whole picoseconds and the others a fraction of a
  // picosecond apart, so no two clocks ever rise together.
  initial begin
    #1.0;
    forever begin
      clk_core = 1'b1;
      #6.060;
      clk_core = 1'b0;
      #6.061;
    end
  end

  initial begin
    #2.0005;
    forever begin
      clk_pix = 1'b1;
      #7.575;
      clk_pix = 1'b0;
      #7.576;
    end
  end

  initial begin
    #3.00025;
    forever begin
      clk_ifm = 1'b1;
      #25.0;
      clk_ifm = 1'b0;
      #25.0;
    end
  end

  initial begin
    #4.00075;
    forever begin
      clk_reg = 1'b1;
      #20.0;
      clk_reg = 1'b0;
      #20.0;
    end
  end

  initial begin
    #5.000125;
    forever begin
      clk_xfer = 1'b1;
      #5.0;
      clk_xfer = 1'b0;
      #5.0;
    end
  end

  // edge records for the crossing rule
  realtime     core_edges[$];
  logic [31:0] timebase_after[$];
  realtime     pix_edges[$];
  realtime     ifm_edges[$];

  always @(posedge clk_core) core_edges.push_back($realtime);
  always @(negedge clk_core) timebase_after.push_back(dut.timebase);
  always @(posedge clk_pix) pix_edges.push_back($realtime);
  always @(posedge clk_ifm) ifm_edges.push_back($realtime);

  int gated_edges = 0;

  always @(posedge dut.clk_core_gated) gated_edges++;

  // Index of the free clk_core edge that stamps an event whose source edge
  // E + 1 is at the given time, or -1 while that edge has not come yet.
  function automatic longint rule_edge(realtime source_next);
    return stamp_edge(core_edges, source_next);
  endfunction

  function automatic logic [31:0] rule_stamp(longint edge_index);
    return timebase_after[edge_index] + CROSSING_OFFSET;
  endfunction

  // core reset windows, in free edges
  longint core_assert_edges[$];
  longint core_release_edges[$];
  bit     core_out = 1'b0;

  always @(negedge clk_core) begin
    if (dut.rst_core_sync_n === 1'b1 && !core_out) begin
      core_release_edges.push_back(longint'(core_edges.size()) - 1);
    end
    if (dut.rst_core_sync_n !== 1'b1 && core_out) begin
      core_assert_edges.push_back(longint'(core_edges.size()) - 1);
    end
    core_out = dut.rst_core_sync_n === 1'b1;
  end

  // Distance of a free edge from the end of the core reset before it. Events
  // that reach the core two edges after the release or later must follow the
  // crossing rule. Events just before or during a reset read -1 and may be lost.
  function automatic longint release_distance(longint edge_index);
    longint distance;
    distance = 1000;
    foreach (core_release_edges[i]) begin
      if (core_release_edges[i] <= edge_index) begin
        distance = edge_index - core_release_edges[i];
      end
    end
    foreach (core_assert_edges[i]) begin
      if (edge_index >= core_assert_edges[i] - 4 &&
          (i + 1 >= core_release_edges.size() || edge_index < core_release_edges[i + 1])) begin
        distance = -1;
      end
    end
    return distance;
  endfunction

  // register model
  settings_t   regs;
  logic [9:0]  coef_select = '0;
  int          last_cycles;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit at_edge, output bit error, output logic [31:0] rdata);
    int cycles;
    if (!at_edge) begin
      @(posedge clk_reg);
    end
    #(INPUT_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    cycles = 1;
    while (reg_ack !== 1'b1) begin
      if (cycles >= REG_LIMIT) begin
        fail($sformatf("no answer to address %h", address));
        error = 1'b1;
        rdata = '0;
        return;
      end
      @(posedge clk_reg);
      #(INPUT_DELAY);
      cycles++;
    end
    error = reg_error;
    rdata = reg_rdata;
    last_cycles = cycles;
  endtask

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_CONTROL:     regs.run = data[0];
      REG_LINE_PIXELS: regs.line_pixels = data[10:0];
      REG_FRAME_LINES: regs.frame_lines = data[11:0];
      REG_X0:          regs.x0 = data;
      REG_PITCH:       regs.pitch = data[23:0];
      REG_GAIN_P:      regs.gain_p = data[23:0];
      REG_GAIN_V:      regs.gain_v = data[23:0];
      REG_GAIN_D:      regs.gain_d = data[23:0];
      REG_GAIN_PITCH:  regs.gain_pitch = data[23:0];
      REG_X_ORIGIN:    regs.x_origin = data;
      REG_Y_ORIGIN:    regs.y_origin = data;
      REG_MAX_AGE:     regs.max_age = data[23:0];
      REG_COEF_INDEX:  coef_select = data[9:0];
      default: begin
      end
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      REG_LINE_PIXELS: return {21'd0, regs.line_pixels};
      REG_FRAME_LINES: return {20'd0, regs.frame_lines};
      REG_X0:          return regs.x0;
      REG_PITCH:       return {8'd0, regs.pitch};
      REG_GAIN_P:      return {8'd0, regs.gain_p};
      REG_GAIN_V:      return {8'd0, regs.gain_v};
      REG_GAIN_D:      return {8'd0, regs.gain_d};
      REG_GAIN_PITCH:  return {8'd0, regs.gain_pitch};
      REG_X_ORIGIN:    return regs.x_origin;
      REG_Y_ORIGIN:    return regs.y_origin;
      REG_MAX_AGE:     return {8'd0, regs.max_age};
      REG_COEF_INDEX:  return {22'd0, coef_select};
      default:         return 32'd0;
    endcase
  endfunction

  logic [7:0] setting_addresses[11] = '{
    REG_LINE_PIXELS, REG_FRAME_LINES, REG_X0, REG_PITCH, REG_GAIN_P, REG_GAIN_V, REG_GAIN_D,
    REG_GAIN_PITCH, REG_X_ORIGIN, REG_Y_ORIGIN, REG_MAX_AGE
  };

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    bit          error;
    logic [31:0] rdata;
    reg_access(1'b1, address, data, 1'b0, error, rdata);
    if (error) begin
      fail($sformatf("write of %h to %h refused", data, address));
    end
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    bit error;
    reg_access(1'b0, address, 32'd0, 1'b0, error, value);
    if (error) begin
      fail($sformatf("read of %h refused", address));
    end
  endtask

  task automatic write_setting(input logic [7:0] address, input logic [31:0] data);
    model_write(address, data);
    write_reg(address, data);
  endtask

  task automatic control(input bit run, input bit stop);
    regs.run = run;
    write_reg(REG_CONTROL, {30'd0, stop, run});
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_reg(REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %s (%h)", what, status));
  endtask

  // A set counts as applied and acknowledged once SETTINGS_BUSY and CORE_RESET
  // are clear, and the core's copy must then equal the registers.
  task automatic settle_settings(input string when);
    wait_status(32'h22, 32'h0, "the settings acknowledged");
    if (dut.settings !== regs) begin
      fail($sformatf("%s: core settings %h, registers %h", when, dut.settings, regs));
    end
  endtask

  // coefficients: interpolating kernels with noise, and some phases far off
  logic [31:0] coef_words[];

  task automatic make_coefficients(input int noise);
    coef_words = new[COEF_RAMS * PHASES];
    foreach (coef_words[i]) begin
      coef_words[i] = '0;
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < TAPS; t++) begin
        int distance;
        int value;
        distance = (t + TAP_FIRST) * 256 - phase;
        if (distance < 0) begin
          distance = -distance;
        end
        value = (distance >= 256) ? 0 : (256 - distance) * 64;
        value = value + int'($urandom_range(0, 2 * noise)) - noise;
        if (phase % 41 == 7) begin
          value = int'($urandom_range(0, 65535)) - 32768;
        end
        value = value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
        if (t % 2 == 0) begin
          coef_words[(t / 2) * PHASES + phase][15:0] = 16'(value);
        end else begin
          coef_words[(t / 2) * PHASES + phase][31:16] = 16'(value);
        end
      end
    end
  endtask

  // The third macro exists at 5 taps only, so its reference is built only then.
  if (COEF_RAMS > 2) begin : g_coef_view
    function automatic logic [31:0] word(input int macro, input int phase);
      case (macro)
        0: return dut.u_read_path.u_coef_table.g_ram[0].u_ram.u_sram.mem[phase];
        1: return dut.u_read_path.u_coef_table.g_ram[1].u_ram.u_sram.mem[phase];
        default: return dut.u_read_path.u_coef_table.g_ram[2].u_ram.u_sram.mem[phase];
      endcase
    endfunction
  end else begin : g_coef_view
    function automatic logic [31:0] word(input int macro, input int phase);
      if (macro == 0) begin
        return dut.u_read_path.u_coef_table.g_ram[0].u_ram.u_sram.mem[phase];
      end
      return dut.u_read_path.u_coef_table.g_ram[1].u_ram.u_sram.mem[phase];
    endfunction
  end

  function automatic logic [31:0] coef_ram_word(input int macro, input int phase);
    return g_coef_view.word(macro, phase);
  endfunction

  // Every word goes through the register port, and must be in its macro at
  // its phase by the time the port answers.
  int coef_checked = 0;

  task automatic load_coefficients();
    logic [31:0] value;
    for (int macro = 0; macro < COEF_RAMS; macro++) begin
      write_setting(REG_COEF_INDEX, 32'(macro << 8));
      for (int phase = 0; phase < PHASES; phase++) begin
        write_reg(REG_COEF_DATA, coef_words[macro * PHASES + phase]);
        if (coef_ram_word(macro, phase) !== coef_words[macro * PHASES + phase]) begin
          fail($sformatf("coefficient macro %0d phase %0d holds %h, written %h", macro, phase,
                         coef_ram_word(macro, phase), coef_words[macro * PHASES + phase]));
        end else begin
          coef_checked++;
        end
        coef_select[7:0] = coef_select[7:0] + 8'd1;
      end
      read_reg(REG_COEF_INDEX, value);
      if (value !== {22'd0, coef_select}) begin
        fail($sformatf("COEF_INDEX %h after a macro's loads, expected %h", value, coef_select));
      end
    end
  endtask

  // frames
  class frame_record;
    int           line_pixels;
    int           frame_lines;
    logic [1:0]   tag;
    bit           checked;
    logic [15:0]  pixels[];
    line_result_t result[];
    bit           has_result[];
    int           lines_seen;

    function new(int line_pixels, int frame_lines, bit checked);
      this.line_pixels = line_pixels;
      this.frame_lines = frame_lines;
      this.checked = checked;
      pixels = new[line_pixels * frame_lines];
      result = new[frame_lines];
      has_result = new[frame_lines];
      foreach (pixels[i]) begin
        pixels[i] = 16'($urandom);
      end
      lines_seen = 0;
    endfunction
  endclass

  frame_record frames_by_tag[4];
  frame_record out_frames[$];

  // line starts as the pixel side counts them
  typedef struct {
    int          edge_index;
    bit          frame_start;
    logic [1:0]  tag;
    logic [11:0] index;
    bit          exact;
    bit          in_stop;
  } line_start_t;

  line_start_t starts[$];
  int          starts_checked = 0;
  int          starts_lost = 0;
  int          stop_starts_checked = 0;
  bit          next_start_inexact = 1'b0;
  int          accepted_at[int];
  int          lost_at[int];
  int          late_at[int];

  // pixel side
  logic [1:0] pix_tag = 2'b11;
  int         pix_gap_max = 3;

  task automatic pix_drive(input bit valid, input logic [15:0] data, input bit line_start,
                           input bit frame_start, input bit at_edge);
    if (!at_edge) begin
      @(posedge clk_pix);
    end
    #(INPUT_DELAY);
    pix_valid = valid;
    pix_data = data;
    pix_line_start = line_start;
    pix_frame_start = frame_start;
  endtask

  task automatic pix_idle(input int count);
    repeat (count) begin
      pix_drive(1'b0, 16'($urandom), 1'b0, 1'b0, 1'b0);
    end
  endtask

  // The sampling edge of a value driven now is the next clk_pix edge.
  task automatic note_start(input frame_record frame, input int line);
    line_start_t start;
    start.edge_index = pix_edges.size();
    start.frame_start = line == 0;
    start.tag = frame.tag;
    start.index = 12'(line);
    start.exact = !next_start_inexact;
    start.in_stop = dut.core_stopped === 1'b1;
    next_start_inexact = 1'b0;
    starts.push_back(start);
  endtask

  task automatic send_pixels(input frame_record frame, input int line, input int first, input int last,
                             input bit at_edge);
    for (int c = first; c < last; c++) begin
      pix_drive(1'b1, frame.pixels[line * frame.line_pixels + c], c == 0, c == 0 && line == 0,
                at_edge && c == first);
      if (c == 0) begin
        note_start(frame, line);
      end
    end
  endtask

  task automatic send_line(input frame_record frame, input int line, input bit at_edge);
    send_pixels(frame, line, 0, frame.line_pixels, at_edge);
    pix_idle($urandom_range(pix_gap_max, 1));
  endtask

  task automatic begin_frame(input frame_record frame);
    pix_tag = pix_tag + 2'd1;
    frame.tag = pix_tag;
    frames_by_tag[pix_tag] = frame;
    if (frame.checked) begin
      out_frames.push_back(frame);
    end
  endtask

  task automatic send_frame(input frame_record frame, input bit at_edge);
    begin_frame(frame);
    for (int line = 0; line < frame.frame_lines; line++) begin
      send_line(frame, line, at_edge && line == 0);
    end
    pix_idle(4);
  endtask

  // interferometer: a sample in every cycle while the sample side is out of reset
  typedef struct {
    int          edge_index;
    logic [31:0] x;
    logic [31:0] y;
    bit          exact;
  } sample_t;

  sample_t     samples[$];
  bit          ifm_on = 1'b1;
  logic [7:0]  ifm_count = '0;
  logic [31:0] ifm_mark = '0;
  bit          ifm_mark_next = 1'b0;
  int          ifm_inexact_cycles = 0;
  int          samples_checked = 0;

  always @(posedge clk_ifm) begin
    #(INPUT_DELAY);
    if (ifm_on && rst_ifm_n && dut.rst_ifm_sync_n === 1'b1) begin
      sample_t sample;
      ifm_valid = 1'b1;
      ifm_count = ifm_count + 8'd1;
      ifm_x = ifm_mark_next ? ifm_mark : STAGE_X;
      ifm_y = {STAGE_Y[31:8], ifm_count};
      ifm_mark_next = 1'b0;
      sample.edge_index = ifm_edges.size();
      sample.x = ifm_x;
      sample.y = ifm_y;
      sample.exact = ifm_inexact_cycles == 0;
      samples.push_back(sample);
    end else begin
      ifm_valid = 1'b0;
      ifm_x = $urandom;
      ifm_y = $urandom;
    end
    if (ifm_inexact_cycles > 0) begin
      ifm_inexact_cycles--;
    end
  end

  // newest sample in the core, checked against the crossing rule
  typedef struct {
    logic [31:0] stamp;
    logic [31:0] x;
    logic [31:0] y;
  } seen_sample_t;

  seen_sample_t seen_samples[$];
  bit           functional_checks = 1'b1;
  bit           sample_seen = 1'b0;
  logic [31:0]  sample_last_stamp = '0;
  bit           mark_seen = 1'b0;

  always @(negedge clk_core) begin
    if (dut.rst_core_sync_n !== 1'b1) begin
      sample_seen <= 1'b0;
      seen_samples.delete();
    end else if (functional_checks && dut.sample_valid &&
                 (!sample_seen || dut.sample_stamp != sample_last_stamp)) begin
      sample_seen <= 1'b1;
      sample_last_stamp <= dut.sample_stamp;
      check_sample();
    end
  end

  task automatic check_sample();
    sample_t      sample;
    seen_sample_t seen;
    bit           found;
    longint       decide;
    found = 1'b0;
    while (samples.size() > 0 && !found) begin
      sample = samples.pop_front();
      found = sample.x == dut.sample_x && sample.y == dut.sample_y;
      if (!found) begin
        decide = rule_edge(ifm_edges[sample.edge_index + 1]);
        if (sample.exact && release_distance(decide) >= 2) begin
          fail($sformatf("sample %h %h was lost", sample.x, sample.y));
        end
      end
    end
    if (!found) begin
      fail($sformatf("sample %h %h in the core was never driven", dut.sample_x, dut.sample_y));
      return;
    end
    if (dut.sample_x == ifm_mark && ifm_mark != 0) begin
      mark_seen = 1'b1;
    end
    decide = rule_edge(ifm_edges[sample.edge_index + 1]);
    if (sample.exact && release_distance(decide) >= 2 && dut.sample_stamp !== rule_stamp(decide)) begin
      fail($sformatf("sample %h stamped %0d, crossing rule gives %0d", dut.sample_y, dut.sample_stamp,
                     rule_stamp(decide)));
    end
    seen.stamp = dut.sample_stamp;
    seen.x = dut.sample_x;
    seen.y = dut.sample_y;
    seen_samples.push_back(seen);
    samples_checked++;
  endtask

  // line-start records, checked when the filter takes them
  filter_state_t filter_state;
  line_result_t  expected_results[$];
  bit            core_run_last = 1'b0;
  int            results_checked = 0;

  always @(posedge clk_core) begin
    if (dut.rst_core_sync_n !== 1'b1) begin
      filter_state = filter_reset_state();
      expected_results.delete();
    end else if (functional_checks) begin
      if (core_run_last && !dut.settings.run) begin
        filter_hold(filter_state);
      end
      if (dut.line_record_valid && dut.line_record_taken) begin
        check_record(dut.line_record);
      end
      if (dut.line_result_valid) begin
        check_result(dut.line_result);
      end
    end
    core_run_last = dut.settings.run;
  end

  task automatic start_lost(input line_start_t start);
    longint decide;
    decide = rule_edge(pix_edges[start.edge_index + 1]);
    if (release_distance(decide) < 2) begin
      starts_lost++;
      if (release_distance(decide) < 100) begin
        lost_at[int'(release_distance(decide))]++;
      end
      return;
    end
    fail($sformatf("line start of line %0d tag %0d was never stamped", start.index, start.tag));
  endtask

  task automatic check_record(input line_record_t record);
    int           found;
    line_start_t  start;
    longint       decide;
    bit           newest_found;
    seen_sample_t newest;
    line_result_t result;
    found = -1;
    foreach (starts[i]) begin
      if (found < 0 && starts[i].index == record.index && starts[i].tag == record.frame &&
          starts[i].frame_start == record.frame_start) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("record of line %0d tag %0d matches no line start", record.index, record.frame));
      return;
    end
    repeat (found) begin
      start_lost(starts.pop_front());
    end
    start = starts.pop_front();

    // stamp
    decide = rule_edge(pix_edges[start.edge_index + 1]);
    if (start.exact && release_distance(decide) >= 2) begin
      if (record.stamp !== rule_stamp(decide)) begin
        fail($sformatf("line %0d tag %0d stamped %0d, crossing rule gives %0d", record.index, record.frame,
                       record.stamp, rule_stamp(decide)));
      end
      starts_checked++;
      if (start.in_stop) begin
        stop_starts_checked++;
      end
    end
    if (release_distance(decide) < 100) begin
      accepted_at[int'(release_distance(decide))]++;
      if (release_distance(decide) < 2 && record.stamp !== rule_stamp(decide)) begin
        late_at[int'(release_distance(decide))]++;
      end
    end

    // newest sample older than the line
    newest_found = 1'b0;
    for (int i = seen_samples.size() - 1; i >= 0 && !newest_found; i--) begin
      if (seen_samples[i].stamp < record.stamp) begin
        newest = seen_samples[i];
        newest_found = 1'b1;
      end
    end
    if (start.exact && release_distance(decide) >= 2) begin
      if (record.sample_valid !== newest_found) begin
        fail($sformatf("line %0d snapshot valid %b, expected %b", record.index, record.sample_valid, newest_found));
      end else if (newest_found && (record.sample_stamp !== newest.stamp || record.sample_x !== newest.x ||
                                    record.sample_y !== newest.y)) begin
        fail($sformatf("line %0d snapshot is the sample of %0d, expected %0d", record.index,
                       record.sample_stamp, newest.stamp));
      end
    end

    // the reference filter, on the settings that the core holds
    if (filter_step(filter_state, dut.settings, record, result)) begin
      expected_results.push_back(result);
    end
  endtask

  task automatic check_result(input line_result_t result);
    line_result_t expected;
    frame_record  frame;
    if (expected_results.size() == 0) begin
      fail($sformatf("filter result for line %0d with no record to explain it", result.index));
      return;
    end
    expected = expected_results.pop_front();
    if (result !== expected) begin
      fail($sformatf("filter result %h, model gives %h", result, expected));
    end
    results_checked++;
    frame = frames_by_tag[expected.frame];
    if (frame != null && int'(expected.index) < frame.frame_lines) begin
      frame.result[expected.index] = expected;
      frame.has_result[expected.index] = 1'b1;
    end
  endtask

  // east port
  int          ready_percent = 90;
  frame_record out_frame = null;
  logic [15:0] out_line[$];
  int          out_index = 0;
  bit          out_flag = 1'b0;
  int          lines_compared = 0;

  always @(posedge clk_core) begin
    #(INPUT_DELAY);
    out_ready = $urandom_range(99, 0) < ready_percent;
  end

  always @(posedge clk_core) begin
    if (dut.rst_core_sync_n === 1'b1 && functional_checks && out_valid === 1'b1 && out_ready) begin
      if (out_line_start) begin
        if (out_frame_start) begin
          finish_out_frame();
          if (out_frames.size() == 0) begin
            fail("a frame on the east port that no test expected");
            out_frame = null;
          end else begin
            out_frame = out_frames.pop_front();
          end
        end
        out_line.delete();
        out_index = int'(out_line_index);
        out_flag = out_interrupted;
      end
      out_line.push_back(out_data);
      if (out_line_index != 12'(out_index) || out_interrupted != out_flag) begin
        fail("line index or flag changed inside a line");
      end
      if (out_line_end) begin
        compare_line();
      end
    end
  end

  function automatic void finish_out_frame();
    if (out_frame != null && out_frame.lines_seen != out_frame.frame_lines) begin
      fail($sformatf("frame tag %0d ended after %0d of %0d lines", out_frame.tag, out_frame.lines_seen,
                     out_frame.frame_lines));
    end
    out_frame = null;
  endfunction

  function automatic void compare_line();
    logic [15:0] expected[];
    int          k;
    if (out_frame == null) begin
      return;
    end
    k = out_frame.lines_seen;
    out_frame.lines_seen++;
    if (out_index != k) begin
      fail($sformatf("east line %0d, expected line %0d", out_index, k));
      return;
    end
    if (out_flag) begin
      fail($sformatf("line %0d of frame tag %0d is flagged", k, out_frame.tag));
      return;
    end
    if (out_line.size() != out_frame.line_pixels) begin
      fail($sformatf("line %0d has %0d pixels", k, out_line.size()));
      return;
    end
    if (!out_frame.has_result[k]) begin
      fail($sformatf("line %0d left the east port before its filter result", k));
      return;
    end
    expected = new[out_frame.line_pixels];
    resample_line(out_frame.line_pixels, out_frame.frame_lines, k, out_frame.result[k], out_frame.pixels,
                  coef_words, expected);
    foreach (expected[n]) begin
      if (out_line[n] !== expected[n]) begin
        fail($sformatf("line %0d pixel %0d is %h, model gives %h", k, n, out_line[n], expected[n]));
        return;
      end
    end
    lines_compared++;
  endfunction

  // Waits until every expected frame has left the east port.
  task automatic drain();
    int idle;
    idle = 0;
    for (int cycle = 0; cycle < 50_000 && idle < 200; cycle++) begin
      @(posedge clk_core);
      if (out_frames.size() == 0 && (out_frame == null || out_frame.lines_seen == out_frame.frame_lines) &&
          out_valid !== 1'b1) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 200) begin
      fail($sformatf("east port did not drain, %0d frames outstanding", out_frames.size()));
    end
    finish_out_frame();
  endtask

  // Line starts whose records never came, once nothing is in flight.
  task automatic flush_starts();
    while (starts.size() > 0) begin
      start_lost(starts.pop_front());
    end
  endtask

  // gated groups
  lpc_gate_watch #(.WIDTH(SETTINGS_BITS)) u_watch_sent (
    .clk        (clk_reg),
    .rst_n      (dut.rst_reg_sync_n),
    .active     (1'b1),
    .enable     (dut.u_reg_port.u_sent_gate.enable),
    .test_enable(scan_mode),
    .d          (dut.u_reg_port.control),
    .q          (dut.u_reg_port.settings_sent)
  );

  lpc_gate_watch #(.WIDTH(SETTINGS_BITS)) u_watch_settings (
    .clk        (clk_core),
    .rst_n      (dut.rst_core_sync_n),
    .active     (1'b1),
    .enable     (dut.u_reg_port.u_core.u_settings_gate.enable),
    .test_enable(scan_mode),
    .d          (dut.u_reg_port.settings_sent),
    .q          (dut.u_reg_port.u_core.settings)
  );

  lpc_gate_watch #(.WIDTH(42)) u_watch_coef (
    .clk        (clk_core),
    .rst_n      (dut.rst_core_sync_n),
    .active     (1'b1),
    .enable     (dut.u_reg_port.u_core.u_coef_gate.enable),
    .test_enable(scan_mode),
    .d          ({dut.u_reg_port.u_core.access_index, dut.u_reg_port.u_core.access_data}),
    .q          ({dut.u_reg_port.u_core.coef_index, dut.u_reg_port.u_core.coef_data})
  );

  logic [31:0] answer_source;

  always_comb begin
    case (dut.u_reg_port.u_core.access_select)
      2'd0: answer_source = dut.lines_done;
      2'd1: answer_source = dut.lines_flagged;
      2'd2: answer_source = dut.delay_estimate;
      default: answer_source = {19'd0, dut.last_line};
    endcase
  end

  lpc_gate_watch #(.WIDTH(32)) u_watch_answer (
    .clk        (clk_core),
    .rst_n      (dut.rst_core_sync_n),
    .active     (1'b1),
    .enable     (dut.u_reg_port.u_core.u_answer_gate.enable),
    .test_enable(scan_mode),
    .d          (answer_source),
    .q          (dut.u_reg_port.u_core.answer_data)
  );

  lpc_gate_watch #(.WIDTH(RECORD_BITS)) u_watch_record (
    .clk        (clk_core),
    .rst_n      (dut.rst_core_sync_n),
    .active     (1'b1),
    .enable     (dut.u_pix_intake.u_stamp.u_record_gate.enable),
    .test_enable(scan_mode),
    .d          ({dut.u_pix_intake.u_stamp.line_frame_start_held, dut.u_pix_intake.u_stamp.line_frame_held,
                  dut.u_pix_intake.u_stamp.line_index_held, dut.timebase, dut.sample_valid, dut.sample_x,
                  dut.sample_y, dut.sample_stamp}),
    .q          (dut.u_pix_intake.u_stamp.record)
  );

  for (genvar i = 0; i < 2; i++) begin : g_watch_table
    lpc_gate_watch #(.WIDTH(RESULT_BITS)) u_watch (
      .clk        (clk_core),
      .rst_n      (dut.rst_core_sync_n),
      .active     (1'b1),
      .enable     (dut.u_pix_intake.u_stamp.g_table[i].u_gate.enable),
      .test_enable(scan_mode),
      .d          (dut.line_result),
      .q          (dut.u_pix_intake.u_stamp.g_table[i].entry)
    );
  end

  // FIFO storage: at a loading edge only the entry at the write pointer takes
  // the word, and every other entry keeps its value.
  localparam int PIX_ADDRESS_BITS = $clog2(PIX_DEPTH);
  localparam int IFM_ADDRESS_BITS = $clog2(IFM_DEPTH);

  logic [PIX_DEPTH-1:0][PIX_FIFO_BITS-1:0]   pix_storage;
  logic [PIX_DEPTH-1:0][PIX_FIFO_BITS-1:0]   pix_storage_next;
  logic [IFM_DEPTH-1:0][2*SAMPLE_BITS-1:0]   ifm_storage;
  logic [IFM_DEPTH-1:0][2*SAMPLE_BITS-1:0]   ifm_storage_next;

  always_comb begin
    for (int i = 0; i < PIX_DEPTH; i++) begin
      pix_storage[i] = dut.u_pix_intake.u_fifo.storage[i];
    end
    pix_storage_next = pix_storage;
    pix_storage_next[dut.u_pix_intake.u_fifo.write_binary[PIX_ADDRESS_BITS-1:0]] =
      dut.u_pix_intake.u_fifo.write_data;
  end

  always_comb begin
    for (int i = 0; i < IFM_DEPTH; i++) begin
      ifm_storage[i] = dut.u_ifm_capture.u_fifo.storage[i];
    end
    ifm_storage_next = ifm_storage;
    ifm_storage_next[dut.u_ifm_capture.u_fifo.write_binary[IFM_ADDRESS_BITS-1:0]] =
      dut.u_ifm_capture.u_fifo.write_data;
  end

  lpc_gate_watch #(.WIDTH(PIX_DEPTH * PIX_FIFO_BITS)) u_watch_pix (
    .clk        (clk_pix),
    .rst_n      (dut.rst_pix_sync_n),
    .active     (1'b1),
    .enable     (dut.u_pix_intake.u_fifo.u_storage_gate.enable),
    .test_enable(scan_mode),
    .d          (pix_storage_next),
    .q          (pix_storage)
  );

  lpc_gate_watch #(.WIDTH(IFM_DEPTH * 2 * SAMPLE_BITS)) u_watch_ifm (
    .clk        (clk_ifm),
    .rst_n      (dut.rst_ifm_sync_n),
    .active     (1'b1),
    .enable     (dut.u_ifm_capture.u_fifo.u_storage_gate.enable),
    .test_enable(scan_mode),
    .d          (ifm_storage_next),
    .q          (ifm_storage)
  );

  // The pixel side's geometry copy has no reset, so its watch runs through pixel
  // resets.
  lpc_gate_watch #(.WIDTH(23)) u_watch_geometry (
    .clk        (clk_pix),
    .rst_n      (1'b1),
    .active     (1'b1),
    .enable     (dut.u_pix_intake.u_geometry_gate.enable),
    .test_enable(scan_mode),
    .d          ({dut.line_pixels, dut.frame_lines}),
    .q          ({dut.u_pix_intake.line_pixels, dut.u_pix_intake.frame_lines})
  );

  function automatic int watch_errors();
    return u_watch_sent.errors + u_watch_settings.errors + u_watch_coef.errors + u_watch_answer.errors +
           u_watch_record.errors + g_watch_table[0].u_watch.errors + g_watch_table[1].u_watch.errors +
           u_watch_pix.errors + u_watch_ifm.errors
           + u_watch_geometry.errors;
  endfunction

  // resets, each held for the specification's four cycles of its clock
  task automatic reset_core(input int length);
    @(posedge clk_core);
    #(INPUT_DELAY);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(INPUT_DELAY);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_pix(input int length);
    @(posedge clk_pix);
    #(INPUT_DELAY);
    pix_valid = 1'b0;
    rst_pix_n = 1'b0;
    repeat (length) @(posedge clk_pix);
    #(INPUT_DELAY);
    rst_pix_n = 1'b1;
    pix_tag = 2'b11;
  endtask

  // Samples still in flight when the reset starts may be lost.
  task automatic reset_ifm(input int length);
    @(posedge clk_ifm);
    #(INPUT_DELAY + 0.5);
    rst_ifm_n = 1'b0;
    foreach (samples[i]) begin
      samples[i].exact = 1'b0;
    end
    repeat (length) @(posedge clk_ifm);
    #(INPUT_DELAY + 0.5);
    rst_ifm_n = 1'b1;
  endtask

  task automatic reset_reg(input int length);
    @(posedge clk_reg);
    #(INPUT_DELAY);
    rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    #(INPUT_DELAY);
    rst_reg_n = 1'b1;
    regs = SETTINGS_RESET;
    coef_select = '0;
  endtask

  // setup: geometry, filter settings, coefficients through the port
  task automatic configure(input int line_pixels, input int frame_lines, input real x0, input real pitch);
    write_setting(REG_LINE_PIXELS, 32'(line_pixels));
    write_setting(REG_FRAME_LINES, 32'(frame_lines));
    write_setting(REG_X0, 32'(longint'(x0 * 1048576.0)));
    write_setting(REG_PITCH, 32'(longint'(pitch * 4194304.0)));
  endtask

  task automatic expect_geometry(input frame_record frame);
    line_result_t first;
    longint       x0;
    first = frame.result[0];
    x0 = longint'($signed(regs.x0)) <<< 2;
    if (!frame.has_result[0]) begin
      fail("no filter result for the first line after the change");
    end else if (longint'($signed(first.x0)) != x0 || first.pitch !== regs.pitch) begin
      fail($sformatf("first line after the change has x0 %h pitch %h, registers give %h and %h", first.x0,
                     first.pitch, 34'(x0), regs.pitch));
    end
  endtask

  task automatic setup();
    logic [31:0] value;
    regs = SETTINGS_RESET;
    #50.0;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_ifm_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_xfer_n = 1'b1;
    wait (dut.rst_reg_sync_n === 1'b1 && dut.rst_core_sync_n === 1'b1);
    wait_status(32'h22, 32'h0, "the reset settings acknowledged");
    read_reg(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    write_setting(REG_X_ORIGIN, STAGE_X);
    write_setting(REG_Y_ORIGIN, 32'h0);
    configure(128, 4, 2.0, 1.0);
    settle_settings("setup");
    make_coefficients(1500);
    load_coefficients();
    control(1'b1, 1'b0);
    settle_settings("RUN = 1");
  endtask

  // tests
  // X0 and PITCH change with RUN = 0, and the next frame's lines use them.
  task automatic test_geometry();
    frame_record frame;
    note("test geometry");
    frame = new(128, 4, 1'b1);
    send_frame(frame, 1'b0);
    drain();
    control(1'b0, 1'b0);
    settle_settings("RUN = 0");
    configure(256, 5, -3.25, 0.75);
    settle_settings("new geometry with RUN = 0");
    control(1'b1, 1'b0);
    settle_settings("RUN = 1 after the change");
    frame = new(256, 5, 1'b1);
    send_frame(frame, 1'b0);
    drain();
    expect_geometry(frame);
    control(1'b0, 1'b0);
    settle_settings("RUN = 0");
    configure(128, 4, 7.5, 1.375);
    control(1'b1, 1'b0);
    settle_settings("RUN = 1 after the second change");
    frame = new(128, 4, 1'b1);
    send_frame(frame, 1'b0);
    drain();
    expect_geometry(frame);
  endtask

  // Line starts and settings sets inside core stops. The core clock must stay
  // closed, every stamp must follow the crossing rule, and every set must be
  // acknowledged before the restart.
  task automatic test_stop();
    frame_record frame;
    frame_record cut;
    int          edges_stopped;
    int          stamped;
    note("test stop");

    // RUN stays 1. A line starts inside the stop and ends after it, and the set
    // rewrites GAIN_P with its own value, since only RUN may change now.
    frame = new(128, 4, 1'b1);
    begin_frame(frame);
    send_line(frame, 0, 1'b0);
    send_line(frame, 1, 1'b0);
    control(1'b1, 1'b1);
    wait_status(32'h1, 32'h1, "STOPPED");
    edges_stopped = gated_edges;
    stamped = stop_starts_checked;
    send_pixels(frame, 2, 0, 8, 1'b0);
    pix_idle(1);
    write_setting(REG_GAIN_P, {8'd0, regs.gain_p});
    settle_settings("GAIN_P rewritten inside the stop");
    if (stop_starts_checked != stamped + 1) begin
      fail("the line start inside the stop was not stamped before the restart");
    end
    if (dut.core_stopped !== 1'b1 || gated_edges != edges_stopped) begin
      fail($sformatf("the core clock gave %0d edges while stopped", gated_edges - edges_stopped));
    end
    control(1'b1, 1'b0);
    wait_status(32'h1, 32'h0, "STOPPED clear");
    send_pixels(frame, 2, 8, frame.line_pixels, 1'b0);
    pix_idle(2);
    send_line(frame, 3, 1'b0);
    pix_idle(4);
    drain();

    // RUN falls inside the stop, and X0 and PITCH change. The line starts come
    // from a frame whose pixels overflow the FIFO and which RUN = 0 then drops.
    control(1'b1, 1'b1);
    wait_status(32'h1, 32'h1, "STOPPED");
    edges_stopped = gated_edges;
    stamped = stop_starts_checked;
    cut = new(128, 4, 1'b0);
    begin_frame(cut);
    send_line(cut, 0, 1'b0);
    send_line(cut, 1, 1'b0);
    repeat (100) @(posedge clk_core);
    if (stop_starts_checked != stamped + 2) begin
      fail($sformatf("%0d of 2 line starts inside the stop were stamped", stop_starts_checked - stamped));
    end
    control(1'b0, 1'b1);
    settle_settings("RUN = 0 inside the stop");
    configure(128, 4, -1.5, 1.25);
    settle_settings("X0 and PITCH inside the stop");
    if (dut.core_stopped !== 1'b1 || gated_edges != edges_stopped) begin
      fail($sformatf("the core clock gave %0d edges while stopped", gated_edges - edges_stopped));
    end
    control(1'b0, 1'b0);
    wait_status(32'h1, 32'h0, "STOPPED clear");
    control(1'b1, 1'b0);
    settle_settings("RUN = 1 after the stop");
    frame = new(128, 4, 1'b1);
    send_frame(frame, 1'b0);
    drain();
    expect_geometry(frame);
  endtask

  // A frame start in the first clk_pix cycle after a pixel reset.
  task automatic test_first_pix();
    frame_record frame;
    logic [PIX_FIFO_BITS-1:0] entry;
    note("test first clk_pix cycle after the pixel reset");
    drain();
    pix_idle(2);
    reset_pix(4);
    @(posedge dut.rst_pix_sync_n);
    frame = new(128, 4, 1'b1);
    next_start_inexact = 1'b1;
    fork
      send_frame(frame, 1'b1);
      begin
        repeat (2) @(posedge clk_pix);
        #(INPUT_DELAY);
        entry = dut.u_pix_intake.u_fifo.storage[0];
        if (entry[33:16] !== {frame.pixels[0], 2'b11}) begin
          fail($sformatf("FIFO entry 0 holds %h after the first write, expected pixel %h with both starts",
                         entry, frame.pixels[0]));
        end
        note($sformatf("pixel FIFO loaded at clk_pix edge %0d after the release",
                       u_watch_pix.first_load_edge));
      end
    join
    drain();
    flush_starts();
  endtask

  // A sample in the first clk_ifm cycle after an interferometer reset.
  task automatic test_first_ifm();
    note("test first clk_ifm cycle after the interferometer reset");
    reset_ifm(4);
    ifm_mark = 32'h5a5a_0000 | 32'($urandom_range(65535, 1));
    ifm_mark_next = 1'b1;
    mark_seen = 1'b0;
    ifm_inexact_cycles = 8;
    @(posedge dut.rst_ifm_sync_n);
    repeat (12) @(posedge clk_ifm);
    if (!mark_seen) begin
      fail("the sample offered in the first cycle after the reset never reached the core");
    end
    note($sformatf("sample FIFO loaded at clk_ifm edge %0d after the release",
                   u_watch_ifm.first_load_edge));
    repeat (4) @(posedge clk_ifm);
  endtask

  // A settings write in the first clk_reg cycle after a reg reset.
  task automatic test_first_reg();
    bit          error;
    logic [31:0] value;
    logic [31:0] x0;
    frame_record frame;
    note("test first clk_reg cycle after the reg reset");
    drain();
    reset_reg(4);
    @(posedge dut.rst_reg_sync_n);
    x0 = 32'(longint'(-9.75 * 1048576.0));
    model_write(REG_X0, x0);
    reg_access(1'b1, REG_X0, x0, 1'b1, error, value);
    if (error || last_cycles != 1) begin
      fail($sformatf("write in the first cycle answered with error %0d after %0d cycles", error, last_cycles));
    end
    settle_settings("reset settings and the first write");
    foreach (setting_addresses[i]) begin
      read_reg(setting_addresses[i], value);
      if (value !== model_read(setting_addresses[i])) begin
        fail($sformatf("register %h reads %h after the reg reset, expected %h", setting_addresses[i], value,
                       model_read(setting_addresses[i])));
      end
    end
    note($sformatf("settings_sent loaded at clk_reg edge %0d after the release", u_watch_sent.first_load_edge));

    // back to the standard geometry, with the coefficients kept in the macros
    write_setting(REG_X_ORIGIN, STAGE_X);
    configure(128, 4, 2.0, 1.0);
    control(1'b1, 1'b0);
    settle_settings("RUN = 1 after the reg reset");
    frame = new(128, 4, 1'b1);
    send_frame(frame, 1'b0);
    drain();
  endtask

  // Core resets with a frame start at each distance from the release. Starts
  // that reach the core from two edges after the release must be stamped by
  // the rule, and the port's settings set must be applied after every reset.
  task automatic test_first_core();
    frame_record frame;
    int          record_first;
    int          settings_first;
    note("test line starts and settings right after the core reset");
    drain();
    control(1'b0, 1'b0);
    settle_settings("RUN = 0 for the sweep");
    record_first = -1;
    settings_first = -1;
    for (int lead = 0; lead < 32; lead++) begin
      frame = new(128, 4, 1'b0);
      fork
        reset_core(4);
        begin
          #(3.0 * lead + 20.0);
          send_frame(frame, 1'b0);
        end
      join
      settle_settings("settings sent again after the core reset");
      if (u_watch_settings.first_load_edge < settings_first || settings_first < 0) begin
        settings_first = u_watch_settings.first_load_edge;
      end
      if (u_watch_record.first_load_edge < record_first || record_first < 0) begin
        record_first = u_watch_record.first_load_edge;
      end
    end
    note($sformatf("earliest loads after the release: record at edge %0d, settings shadow at edge %0d",
                   record_first, settings_first));
    repeat (100) @(posedge clk_core);
    flush_starts();
    foreach (accepted_at[distance]) begin
      note($sformatf("line starts reaching the core %0d edges from the release: %0d stamped, %0d late",
                     distance, accepted_at[distance], late_at.exists(distance) ? late_at[distance] : 0));
    end
    foreach (lost_at[distance]) begin
      note($sformatf("line starts reaching the core %0d edges from the release: %0d lost", distance,
                     lost_at[distance]));
    end
    if (!accepted_at.exists(2)) begin
      fail("no line start reached the core at the second edge after the release");
    end
    control(1'b1, 1'b0);
    settle_settings("RUN = 1 after the sweep");
    frame = new(128, 4, 1'b1);
    send_frame(frame, 1'b0);
    drain();
  endtask

  // A reg reset in the middle of a frame changes nothing on the pixel side. The
  // frame keeps the geometry it started with, so its frame end is written with its
  // last pixel, although the registers return to the reset geometry and then take
  // a new one while the frame runs. The next frame is counted with the new geometry.
  // RUN is 0 for the cut frame, so that only the pixel side sees it.
  bit          watch_entries = 1'b0;
  int          entry_starts = 0;
  int          entry_ends = 0;
  logic [33:0] entry_end;

  always @(posedge clk_pix) begin
    if (watch_entries && dut.u_pix_intake.fifo_write && !dut.u_pix_intake.fifo_full) begin
      if (dut.u_pix_intake.fifo_entry[17]) begin
        entry_starts++;
      end
      if (dut.u_pix_intake.fifo_entry[15]) begin
        entry_ends++;
        entry_end = dut.u_pix_intake.fifo_entry;
      end
    end
  end

  task automatic test_reg_reset();
    frame_record frame;
    frame_record next;
    logic [33:0] expected_end;
    note("test reg reset in the middle of a frame");
    drain();
    control(1'b0, 1'b0);
    settle_settings("RUN = 0 for the cut frame");
    configure(256, 8, 2.0, 1.0);
    settle_settings("geometry of the cut frame");
    frame = new(256, 8, 1'b0);
    entry_starts = 0;
    entry_ends = 0;
    watch_entries = 1'b1;
    fork
      send_frame(frame, 1'b0);
      begin
        int line_starts;
        line_starts = 0;
        while (line_starts < 3) begin
          @(posedge clk_pix);
          if (pix_valid === 1'b1 && pix_line_start === 1'b1) begin
            line_starts++;
          end
        end
        repeat (98) @(posedge clk_pix);
        reset_reg(4);
        @(posedge dut.rst_reg_sync_n);
        settle_settings("reset settings in the middle of the frame");
        write_setting(REG_X_ORIGIN, STAGE_X);
        configure(128, 4, 2.0, 1.0);
        settle_settings("new geometry in the middle of the frame");
      end
    join
    watch_entries = 1'b0;
    expected_end = {frame.pixels[7 * 256 + 255], 1'b0, 1'b0, 1'b1, 1'b0, frame.tag, 12'd7};
    if (entry_starts != 8 || entry_ends != 1 || entry_end !== expected_end) begin
      fail($sformatf("frame cut by a reg reset: %0d line starts and %0d frame ends written, last end %h, expected 8, 1 and %h",
                     entry_starts, entry_ends, entry_end, expected_end));
    end
    control(1'b1, 1'b0);
    settle_settings("RUN = 1 after the reg reset");
    next = new(128, 4, 1'b1);
    send_frame(next, 1'b0);
    drain();
    note($sformatf("geometry loads so far: %0d", u_watch_geometry.loads));
  endtask

  // scan_mode opens every gate: with the enables low, each watched group must
  // still follow its D on every edge of its clock.
  task automatic test_scan();
    int edges_before;
    note("test scan_mode");
    drain();
    functional_checks = 1'b0;
    control(1'b1, 1'b1);
    wait_status(32'h1, 32'h1, "STOPPED");

    // The core is stopped, so only scan_mode can open the root gate. No pixel
    // or sample is valid, but the pin data and the timebase change D in every
    // cycle.
    @(negedge clk_core);
    #0.5;
    scan_mode = 1'b1;
    edges_before = gated_edges;
    ifm_on = 1'b0;
    pix_idle(150);
    ifm_on = 1'b1;
    if (gated_edges - edges_before < 100) begin
      fail($sformatf("the stopped core clock gave %0d edges with scan_mode held", gated_edges - edges_before));
    end

    // The core is held in reset, so no set is sent and only the open gate can
    // load settings_sent after each write.
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    for (int i = 0; i < 6; i++) begin
      write_reg(REG_X0, $urandom);
    end
    rst_core_n = 1'b1;
    @(negedge clk_core);
    #0.5;
    scan_mode = 1'b0;

    note($sformatf("open loads: pixel FIFO %0d, sample FIFO %0d, settings_sent %0d, record %0d",
                   u_watch_pix.open_loads, u_watch_ifm.open_loads, u_watch_sent.open_loads, u_watch_record.open_loads));
    if (u_watch_pix.open_loads < 100) begin
      fail("the pixel FIFO did not follow its D with scan_mode held");
    end
    if (u_watch_ifm.open_loads < 20) begin
      fail("the sample FIFO did not follow its D with scan_mode held");
    end
    if (u_watch_sent.open_loads < 4) begin
      fail("settings_sent did not follow its D with scan_mode held");
    end
    if (u_watch_record.open_loads < 100) begin
      fail("the line-start record did not follow its D with scan_mode held");
    end
  endtask

  // main
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    filter_state = filter_reset_state();
    ifm_inexact_cycles = 12;
    setup();
    if (test_name == "all" || test_name == "geometry") begin
      test_geometry();
    end
    if (test_name == "all" || test_name == "stop") begin
      test_stop();
    end
    if (test_name == "all" || test_name == "first_pix") begin
      test_first_pix();
    end
    if (test_name == "all" || test_name == "first_ifm") begin
      test_first_ifm();
    end
    if (test_name == "all" || test_name == "first_reg") begin
      test_first_reg();
    end
    if (test_name == "all" || test_name == "first_core") begin
      test_first_core();
    end
    if (test_name == "all" || test_name == "reg_reset") begin
      test_reg_reset();
    end
    if (test_name == "all" || test_name == "scan") begin
      test_scan();
    end
    if (functional_checks) begin
      drain();
      repeat (200) @(posedge clk_core);
      flush_starts();
    end
    errors += watch_errors();
    note($sformatf("%0d coefficients, %0d line starts (%0d inside a stop, %0d lost near a reset), %0d samples, %0d results, %0d lines compared",
                   coef_checked, starts_checked, stop_starts_checked, starts_lost, samples_checked, results_checked,
                   lines_compared));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("testbench failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $error("testbench timed out");
    $finish;
  end

endmodule
