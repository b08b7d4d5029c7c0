// Self-checking top-level testbench of the corrector
module lpc_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import lpc_pkg::*;
  import lpc_model_pkg::*;
  import lpc_tb_pkg::*;

  // run options
  string test_name = "workload";
  string domain_name = "core";
  int seed = 1;
  bit verbose = 1'b0;
  real core_period = 12.121;
  random_source source = null;

  // Edges are kept off each other's grids: clk_core on whole picoseconds and the
  // other clocks a fraction of a picosecond away, so "first edge after" is always decided.
  localparam real PIX_PERIOD = 15.151;
  localparam real IFM_PERIOD = 50.0;
  localparam real REG_PERIOD = 40.0;
  localparam real XFER_PERIOD = 10.0;
  localparam longint SLACK = 8;

  // Inputs driven from tasks change this long after their clock's edge, so that
  // the design and the monitors both sample the value set in the previous cycle.
  localparam real INPUT_DELAY = 1.0;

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
  logic         out_ready = 1'b0;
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

  // results
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("BENCH ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("bench %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  int pix_clock_holds = 0;
  int ifm_clock_holds = 0;
  realtime last_rise[5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  string clock_names[5] = '{"clk_core", "clk_pix", "clk_ifm", "clk_reg", "clk_xfer"};

  function automatic void note_rise(int clock);
    for (int other = 0; other < 5; other++) begin
      if (other != clock && last_rise[other] == $realtime)
        fail($sformatf("%s and %s rise together", clock_names[clock], clock_names[other]));
    end
    last_rise[clock] = $realtime;
  endfunction

  initial begin : core_clock
    longint period_ps;
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = longint'(core_period * 1000.0 + 0.5);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  end

  // A held clock skips its rising edges and keeps its grid.
  bit pix_paused = 1'b0;

  initial begin : pix_clock
    #2.0005;
    forever begin
      if (pix_clock_holds > 0 && !pix_paused) begin
        pix_paused = 1'b1;
        pix_pause_start.push_back($realtime);
      end else if (pix_clock_holds == 0 && pix_paused) begin
        pix_paused = 1'b0;
        pix_pause_end.push_back($realtime);
      end
      if (pix_clock_holds == 0)
        clk_pix = 1'b1;
      #7.575;
      clk_pix = 1'b0;
      #7.576;
    end
  end

  initial begin : ifm_clock
    #3.00025;
    forever begin
      if (ifm_clock_holds == 0)
        clk_ifm = 1'b1;
      #25.0;
      clk_ifm = 1'b0;
      #25.0;
    end
  end

  initial begin : reg_clock
    #4.00075;
    forever begin
      clk_reg = 1'b1;
      #20.0;
      clk_reg = 1'b0;
      #20.0;
    end
  end

  initial begin : xfer_clock
    #5.000125;
    forever begin
      clk_xfer = 1'b1;
      #5.0;
      clk_xfer = 1'b0;
      #5.0;
    end
  end

  // reset state of each domain as the bench sees it
  // A pin reset acts at once and releases after two edges of the domain's clock,
  // so a transfer is taken from the third edge after the pin rises.
  bit core_in_reset = 1'b1;
  bit pix_in_reset = 1'b1;
  bit ifm_in_reset = 1'b1;
  bit reg_in_reset = 1'b1;
  bit xfer_in_reset = 1'b1;
  int core_release_edges = -1;
  int pix_release_edges = -1;
  int ifm_release_edges = -1;
  int reg_release_edges = -1;
  int xfer_release_edges = -1;
  longint core_release_edge = -1000;
  bit core_soft_window = 1'b0;
  bit xfer_window = 1'b0;
  int xfer_window_edges = 0;
  int epoch = 0;

  // model state
  filter_state_t filter_state = '0;
  settings_t core_settings = '0;
  bit model_unsure = 1'b0;
  logic [31:0] coef_words[];
  logic [31:0] shadow[256];

  typedef struct {
    longint stamp;
    logic [31:0] x;
    logic [31:0] y;
    bit unsure;
    bit late;
  } sample_t;

  sample_t samples[$];

  // events waiting for the core edge that stamps them
  realtime pending_sample_time[$];
  logic [31:0] pending_sample_x[$];
  logic [31:0] pending_sample_y[$];
  realtime pending_start_time[$];
  input_line pending_start_line[$];
  bit pending_start_frame[$];
  int pending_start_tag[$];

  // sent and received lines
  frame_record frames[$];
  output_line out_lines[$];
  output_line out_open = null;
  stop_window stops[$];
  realtime pix_reset_times[$];
  realtime pix_pause_start[$];
  realtime pix_pause_end[$];
  realtime pix_realign_from = -1.0;
  realtime pix_realign_until = -1.0;
  realtime ifm_realign_from = -1.0;
  realtime ifm_realign_until = -1.0;
  realtime core_edges[$];
  longint edge_count = 0;

  // epoch counters for LINES_DONE and its companions
  int done_in_epoch = 0;
  int flagged_in_epoch = 0;
  logic [12:0] last_in_epoch = '0;

  // pixel side
  input_line drive_line = null;
  int drive_column = 0;
  bit drive_frame_start = 1'b0;
  bit pix_abort = 1'b0;
  int pix_idle_percent = 0;
  int line_gap = 32;
  bit pix_in_frame = 1'b0;
  int pix_tag = 0;
  int pix_index = 0;
  bit pix_held = 1'b0;
  input_line pix_held_line = null;
  int pix_held_column = 0;
  bit pix_held_frame_start = 1'b0;
  int pix_held_tag = 0;
  int pix_frame_active = -1;
  int pix_line_active = -1;
  int pix_column_active = -1;
  int surplus_most = 0;

  always @(posedge clk_pix) begin : pix_monitor
    note_rise(1);

    // E + 1 of the pixel sampled at the previous edge
    if (pix_held) begin
      pix_held_line.write_time[pix_held_column] = $realtime;
      pix_held_line.write_seen[pix_held_column] = 1'b1;
      pix_held_line.pixels_written++;
      if (pix_held_column == 0) begin
        pix_held_line.counted = 1'b1;
        pix_held_line.line_start_time = $realtime;
        pending_start_time.push_back($realtime);
        pending_start_line.push_back(pix_held_line);
        pending_start_frame.push_back(pix_held_frame_start);
        pending_start_tag.push_back(pix_held_tag);
      end
      pix_held = 1'b0;
    end

    // sample at this edge
    if (!pix_in_reset && pix_valid === 1'b1 && drive_line != null) begin
      if (drive_frame_start) begin
        pix_in_frame = 1'b1;
        pix_tag = (pix_tag + 1) % 4;
        pix_index = 0;
      end else if (drive_column == 0) begin
        pix_index++;
      end
      if (pix_in_frame && pix_index < int'(shadow[REG_FRAME_LINES][11:0])) begin
        pix_held = 1'b1;
        pix_held_line = drive_line;
        pix_held_column = drive_column;
        pix_held_frame_start = drive_frame_start;
        pix_held_tag = pix_tag;
      end
      if (drive_column == drive_line.line_pixels - 1 && pix_index == int'(shadow[REG_FRAME_LINES][11:0]) - 1)
        pix_in_frame = 1'b0;
    end

    if (pix_in_reset && rst_pix_n && pix_release_edges >= 0) begin
      pix_release_edges++;
      if (pix_release_edges == 2) begin
        pix_in_reset = 1'b0;
        pix_release_edges = -1;
      end
    end
  end

  // interferometer side
  bit ifm_held = 1'b0;
  logic [31:0] ifm_held_x = '0;
  logic [31:0] ifm_held_y = '0;

  always @(posedge clk_ifm) begin : ifm_monitor
    note_rise(2);
    if (ifm_held) begin
      pending_sample_time.push_back($realtime);
      pending_sample_x.push_back(ifm_held_x);
      pending_sample_y.push_back(ifm_held_y);
      ifm_held = 1'b0;
    end
    if (!ifm_in_reset && ifm_valid === 1'b1) begin
      ifm_held = 1'b1;
      ifm_held_x = ifm_x;
      ifm_held_y = ifm_y;
    end
    if (ifm_in_reset && rst_ifm_n && ifm_release_edges >= 0) begin
      ifm_release_edges++;
      if (ifm_release_edges == 2) begin
        ifm_in_reset = 1'b0;
        ifm_release_edges = -1;
      end
    end
  end

  // stamps and the filter model, on the free core clock
  function automatic bit near_core_release(longint stamp);
    return stamp >= core_release_edge - 4 && stamp <= core_release_edge + 4;
  endfunction

  function automatic void take_sample(logic [31:0] x, logic [31:0] y, longint stamp, realtime next_edge);
    sample_t sample;
    if (core_in_reset && !near_core_release(stamp))
      return;
    sample.stamp = stamp;
    sample.x = x;
    sample.y = y;
    sample.unsure = near_core_release(stamp) || core_soft_window
                    || (ifm_in_reset && next_edge >= ifm_realign_from - 6.0 * core_period);
    sample.late = next_edge >= ifm_realign_from && next_edge <= ifm_realign_until;
    samples.push_back(sample);
    if (samples.size() > 256)
      void'(samples.pop_front());
  endfunction

  function automatic void take_line_start(input_line line, bit frame_start, int tag, longint stamp);
    line_record_t record;
    line_result_t result;
    frame_record frame;
    bit taken;
    bit unsure;
    bit accept_unsure;
    bit found;
    frame = frames[line.frame];
    line.stamp = stamp;
    if (core_in_reset && !near_core_release(stamp))
      return;
    accept_unsure = model_unsure || core_soft_window || near_core_release(stamp);
    unsure = accept_unsure;

    // Line starts and samples that arrive while a reset realignment is open may be
    // stamped late, which only a moving estimate or an age near MAX_AGE can show.
    if (line.line_start_time >= pix_realign_from && line.line_start_time <= pix_realign_until)
      unsure = 1'b1;

    // newest sample stamped before the line start
    record = '0;
    record.frame_start = frame_start;
    record.frame = 2'(tag);
    record.index = 12'(line.index);
    record.stamp = 32'(stamp);
    found = 1'b0;
    for (int i = samples.size() - 1; i >= 0 && !found; i--) begin
      if (samples[i].stamp < stamp) begin
        found = 1'b1;
        record.sample_valid = 1'b1;
        record.sample_x = samples[i].x;
        record.sample_y = samples[i].y;
        record.sample_stamp = 32'(samples[i].stamp);
        if (samples[i].unsure)
          unsure = 1'b1;
        if (samples[i].late && (filter_state.vel_x != 0 || filter_state.vel_y != 0 ||
            stamp - samples[i].stamp > longint'(core_settings.max_age) - 64))
          unsure = 1'b1;
      end else if (samples[i].unsure) begin
        unsure = 1'b1;
      end
    end
    if (!found) begin
      foreach (samples[i])
        if (samples[i].unsure)
          unsure = 1'b1;
    end

    taken = filter_step(filter_state, core_settings, record, result);
    line.result_valid = taken;
    line.result = result;
    line.result_unsure = unsure;
    if (frame_start) begin
      frame.epoch = epoch;
      frame.start_edge = stamp;
      if (accept_unsure)
        frame.accepted = ANSWER_MAYBE;
      else
        frame.accepted = taken ? ANSWER_YES : ANSWER_NO;
    end
  endfunction

  // east port
  bit east_held = 1'b0;
  logic [32:0] east_held_value = '0;

  function automatic logic [32:0] east_value();
    return {out_data, out_line_start, out_line_end, out_frame_start, out_interrupted, out_line_index, out_valid};
  endfunction

  function automatic void close_open_line();
    if (out_open == null)
      return;
    out_open.cut = 1'b1;
    out_open.last_edge = edge_count - 1;
    out_lines.push_back(out_open);
    out_open = null;
  endfunction

  function automatic void watch_east_port();
    int line_pixels;
    if (!checks_on)
      return;
    if ($isunknown(out_valid))
      fail("out_valid is unknown");
    if (core_in_reset && !core_soft_window && out_valid !== 1'b0)
      fail("out_valid is high while the core is in reset");
    if (out_valid === 1'b1 && $isunknown({out_line_start, out_line_end, out_frame_start, out_interrupted, out_line_index}))
      fail("an out_* control output is unknown with out_valid");
    if (out_valid === 1'b1 && out_interrupted === 1'b0 && $isunknown(out_data))
      fail("out_data is unknown on an unflagged line");
    if (east_held && !core_soft_window && east_value() !== east_held_value)
      fail($sformatf("the east port changed under out_ready low: %h to %h", east_held_value, east_value()));

    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      line_pixels = int'(core_settings.line_pixels);
      if (out_line_start === 1'b1) begin
        if (out_open != null) begin
          if (!out_open.complete)
            close_open_line();
        end
        out_open = new();
        out_open.index = out_line_index;
        out_open.frame_start = out_frame_start;
        out_open.interrupted = out_interrupted;
        out_open.first_edge = edge_count;
      end else if (out_open == null) begin
        fail($sformatf("pixel without out_line_start (index %0d)", out_line_index));
        out_open = new();
        out_open.index = out_line_index;
        out_open.interrupted = out_interrupted;
        out_open.first_edge = edge_count;
        out_open.cut = 1'b1;
      end else begin
        if (out_frame_start === 1'b1)
          fail("out_frame_start away from a line's first pixel");
        if (out_line_index !== out_open.index || out_interrupted !== out_open.interrupted)
          fail($sformatf("out_line_index or out_interrupted changed inside line %0d", out_open.index));
      end
      out_open.pixels.push_back(out_data);
      if (out_open.pixels.size() == line_pixels - 20)
        out_open.near_end_edge = edge_count;
      if (out_line_end === 1'b1) begin
        out_open.complete = 1'b1;
        out_open.last_edge = edge_count;
        out_lines.push_back(out_open);
        if (!core_soft_window) begin
          done_in_epoch++;
          if (out_open.interrupted)
            flagged_in_epoch++;
          last_in_epoch = {out_open.interrupted, out_open.index};
        end
        out_open = null;
      end
    end
    east_held = out_valid === 1'b1 && out_ready !== 1'b1;
    east_held_value = east_value();
  endfunction

  // east-side readiness
  int ready_percent = 100;
  bit ready_forced_low = 1'b0;

  always @(posedge clk_core) begin : core_edge
    note_rise(0);
    core_edges.push_back($realtime);
    edge_count = longint'(core_edges.size());

    while (pending_sample_time.size() > 0 && pending_sample_time[0] < $realtime) begin
      take_sample(pending_sample_x[0], pending_sample_y[0], edge_count - 1, pending_sample_time[0]);
      void'(pending_sample_time.pop_front());
      void'(pending_sample_x.pop_front());
      void'(pending_sample_y.pop_front());
    end
    while (pending_start_time.size() > 0 && pending_start_time[0] < $realtime) begin
      take_line_start(pending_start_line[0], pending_start_frame[0], pending_start_tag[0], edge_count - 1);
      void'(pending_start_time.pop_front());
      void'(pending_start_line.pop_front());
      void'(pending_start_frame.pop_front());
      void'(pending_start_tag.pop_front());
    end

    edge_count = edge_count - 1;
    watch_east_port();
    edge_count = edge_count + 1;

    if (core_in_reset && rst_core_n && core_release_edges >= 0) begin
      core_release_edges++;
      if (core_release_edges == 2) begin
        core_in_reset = 1'b0;
        core_release_edges = -1;
        core_release_edge = edge_count - 1;
      end
    end

    if (ready_forced_low)
      out_ready <= 1'b0;
    else
      out_ready <= source == null ? 1'b1 : source.chance(ready_percent);
  end

  // register port monitor
  bit reg_outstanding = 1'b0;
  bit reg_outstanding_write = 1'b0;
  bit overrun_seen = 1'b0;

  always @(posedge clk_reg) begin : reg_monitor
    note_rise(3);
    if (checks_on && !reg_in_reset) begin
      if ($isunknown({reg_ack, reg_error}) || $isunknown(reg_rdata))
        fail("a register port output is unknown");
      if (reg_ack === 1'b0 && reg_rdata !== '0)
        fail($sformatf("reg_rdata is %h without reg_ack", reg_rdata));
      if (reg_ack === 1'b1 && (reg_error === 1'b1 || reg_outstanding_write) && reg_rdata !== '0)
        fail($sformatf("reg_rdata is %h on a write or an error", reg_rdata));
      if (reg_ack === 1'b1 && !reg_outstanding)
        fail("reg_ack without a request");
    end
    if (reg_in_reset && checks_on && reg_ack === 1'b1)
      fail("reg_ack while the port is in reset");
    if (!reg_in_reset && reg_req === 1'b1) begin
      if (reg_outstanding)
        overrun_seen = 1'b1;
      else begin
        reg_outstanding = 1'b1;
        reg_outstanding_write = reg_write;
      end
    end else if (reg_ack === 1'b1) begin
      reg_outstanding = 1'b0;
    end
    if (reg_in_reset) begin
      reg_outstanding = 1'b0;
      if (rst_reg_n && reg_release_edges >= 0) begin
        reg_release_edges++;
        if (reg_release_edges == 2) begin
          reg_in_reset = 1'b0;
          reg_release_edges = -1;
        end
      end
    end
  end

  // pass-through, driven and checked every clk_xfer edge
  logic [135:0] xfer_history[2] = '{'0, '0};
  int xfer_seen = 0;

  always @(posedge clk_xfer) begin : xfer_check
    logic [135:0] expected;
    note_rise(4);
    expected = xfer_history[1];
    if (checks_on && xfer_seen >= 2) begin
      if ($isunknown(xfer_out_ctrl))
        fail("xfer_out_ctrl is unknown");
      else if (xfer_in_reset && xfer_out_ctrl !== '0)
        fail($sformatf("xfer_out_ctrl is %h in reset", xfer_out_ctrl));
      else if (xfer_window) begin
        if (xfer_out_ctrl !== '0 && xfer_out_ctrl !== expected[135:128])
          fail($sformatf("xfer_out_ctrl is %h around a reset, expected 0 or %h", xfer_out_ctrl, expected[135:128]));
      end else if (!xfer_in_reset && xfer_out_ctrl !== expected[135:128])
        fail($sformatf("xfer_out_ctrl is %h, expected %h", xfer_out_ctrl, expected[135:128]));
      if ($isunknown(xfer_out_data))
        fail("xfer_out_data is unknown");
      else if (!xfer_window && !xfer_in_reset && xfer_out_data !== expected[127:0])
        fail($sformatf("xfer_out_data is %h, expected %h", xfer_out_data, expected[127:0]));
    end
    xfer_history[1] = xfer_history[0];
    xfer_history[0] = {xfer_in_ctrl, xfer_in_data};
    if (xfer_seen < 2)
      xfer_seen++;

    if (xfer_in_reset && rst_xfer_n && xfer_release_edges >= 0) begin
      xfer_release_edges++;
      if (xfer_release_edges == 2) begin
        xfer_in_reset = 1'b0;
        xfer_release_edges = -1;
      end
    end
    if (xfer_window_edges > 0) begin
      xfer_window_edges--;
      if (xfer_window_edges == 0)
        xfer_window = 1'b0;
    end

    if (source != null) begin
      xfer_in_data <= {source.word(), source.word(), source.word(), source.word()};
      xfer_in_ctrl <= 8'(source.word());
    end
  end

  // reset pins
  function automatic void core_reset_begins(bit by_register);
    epoch++;
    filter_state = filter_reset_state();
    samples.delete();
    core_settings.run = 1'b0;
    core_in_reset = 1'b1;
    core_release_edges = -1;
    if (!by_register) begin
      close_open_line();
      east_held = 1'b0;
    end
    done_in_epoch = 0;
    flagged_in_epoch = 0;
    last_in_epoch = '0;
    foreach (frames[i]) begin
      if (frames[i].abandon_edge < 0 && frames[i].lines_sent > 0) begin
        frames[i].abandon_edge = edge_count;
        frames[i].abandon_late_edge = edge_count + (by_register ? 12 : 1);
      end
    end
  endfunction

  function automatic void pix_reset_begins();
    pix_realign_from = $realtime;
    pix_realign_until = 1.0e18;
    pix_in_reset = 1'b1;
    pix_release_edges = -1;
    pix_held = 1'b0;
    pix_in_frame = 1'b0;
    pix_tag = 0;
    pix_reset_times.push_back($realtime);
  endfunction

  function automatic void ifm_reset_begins();
    ifm_realign_from = $realtime;
    ifm_realign_until = 1.0e18;
    ifm_in_reset = 1'b1;
    ifm_release_edges = -1;
    ifm_held = 1'b0;

    // A sample still crossing may be realigned away.
    foreach (samples[i])
      if (samples[i].stamp >= edge_count - 6)
        samples[i].unsure = 1'b1;
  endfunction

  // the pin or SOFT_RESET.IFM falls; the reset ends two clk_ifm edges later
  function automatic void ifm_reset_ends();
    ifm_release_edges = 0;
    ifm_realign_until = $realtime + 30.0 * IFM_PERIOD;
  endfunction

  function automatic void reg_reset_begins();
    reg_in_reset = 1'b1;
    reg_release_edges = -1;
    reg_outstanding = 1'b0;
    reset_shadow();
  endfunction

  task automatic assert_pin(string domain);
    case (domain)
      "core": begin
        rst_core_n = 1'b0;
        core_reset_begins(1'b0);
      end
      "pix": begin
        rst_pix_n = 1'b0;
        pix_reset_begins();
      end
      "ifm": begin
        rst_ifm_n = 1'b0;
        ifm_reset_begins();
      end
      "reg": begin
        rst_reg_n = 1'b0;
        reg_reset_begins();
      end
      "xfer": begin
        rst_xfer_n = 1'b0;
        xfer_in_reset = 1'b1;
        xfer_release_edges = -1;
      end
      default: fail($sformatf("no domain %s", domain));
    endcase
  endtask

  task automatic release_pin(string domain);
    case (domain)
      "core": begin
        rst_core_n = 1'b1;
        core_release_edges = 0;
      end
      "pix": begin
        rst_pix_n = 1'b1;
        pix_release_edges = 0;
        pix_realign_until = $realtime + 30.0 * PIX_PERIOD;
      end
      "ifm": begin
        rst_ifm_n = 1'b1;
        ifm_reset_ends();
      end
      "reg": begin
        rst_reg_n = 1'b1;
        reg_release_edges = 0;
      end
      "xfer": begin
        rst_xfer_n = 1'b1;
        xfer_release_edges = 0;
        xfer_window = 1'b1;
        xfer_window_edges = 4;
      end
      default: fail($sformatf("no domain %s", domain));
    endcase
  endtask

  task automatic domain_edge(string domain);
    case (domain)
      "core": @(posedge clk_core);
      "pix": @(posedge clk_pix);
      "ifm": @(posedge clk_ifm);
      "reg": @(posedge clk_reg);
      default: @(posedge clk_xfer);
    endcase
  endtask

  function automatic real domain_period(string domain);
    case (domain)
      "core": return core_period;
      "pix": return PIX_PERIOD;
      "ifm": return IFM_PERIOD;
      "reg": return REG_PERIOD;
      default: return XFER_PERIOD;
    endcase
  endfunction

  // Hold the pin low across exactly the given number of rising edges, then leave
  // the caller at the domain edge that ends the reset (the second after release).
  task automatic pulse_pin(string domain, int cycles);
    domain_edge(domain);
    #(domain_period(domain) * 0.3);
    assert_pin(domain);
    repeat (cycles)
      domain_edge(domain);
    #(domain_period(domain) * 0.3);
    release_pin(domain);
    repeat (2)
      domain_edge(domain);
  endtask

  // As pulse_pin, and the port offers a transfer at the last edge of the reset
  // (a frame start or a request), which must be ignored.
  task automatic pulse_pin_offering(string domain, int cycles);
    domain_edge(domain);
    #(domain_period(domain) * 0.3);
    assert_pin(domain);
    repeat (cycles)
      domain_edge(domain);
    #(domain_period(domain) * 0.3);
    release_pin(domain);
    domain_edge(domain);
    #(INPUT_DELAY);
    if (domain == "pix") begin
      drive_line = null;
      pix_valid = 1'b1;
      pix_line_start = 1'b1;
      pix_frame_start = 1'b1;
      pix_data = 16'(source.word());
    end else if (domain == "reg") begin
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = REG_X0;
      reg_wdata = 32'h0bad_0bad;
    end
    domain_edge(domain);
  endtask

  // register access
  bit reg_abort = 1'b0;

  function automatic bit is_core_register(logic [7:0] address, bit write);
    if (write)
      return address == REG_COEF_DATA;
    return address >= REG_LINES_DONE && address <= REG_LAST_LINE;
  endfunction

  function automatic void reset_shadow();
    foreach (shadow[i])
      shadow[i] = '0;
    shadow[REG_ID] = ID_VALUE;
    shadow[REG_LINE_PIXELS] = 32'd1024;
    shadow[REG_FRAME_LINES] = 32'd64;
    shadow[REG_PITCH] = 32'h40_0000;
    shadow[REG_GAIN_P] = 32'h10_0000;
    shadow[REG_MAX_AGE] = 32'd8192;
  endfunction

  // Caller stands at a clk_reg edge. The request is sampled at the next edge and the
  // task returns at the edge that shows reg_ack.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused, output int latency);
    #(INPUT_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_req = 1'b0;
    reg_write = source.chance(50);
    reg_addr = 8'(source.word());
    reg_wdata = source.word();
    latency = 0;
    read_data = '0;
    refused = 1'b1;
    do begin
      @(posedge clk_reg);
      latency++;
    end while (reg_ack !== 1'b1 && latency < 40 && !reg_abort);
    if (reg_ack === 1'b1) begin
      read_data = reg_rdata;
      refused = reg_error;
    end else if (!reg_abort) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", write ? "a write" : "a read", address));
    end
  endtask

  // expect a normal answer
  task automatic reg_write_ok(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit refused;
    int latency;
    reg_access(1'b1, address, data, read_data, refused, latency);
    if (refused)
      fail($sformatf("write of %h to 0x%02h refused", data, address));
    else if (!is_core_register(address, 1'b1) && latency != 1)
      fail($sformatf("write to 0x%02h answered after %0d cycles", address, latency));
    else if (latency > 12)
      fail($sformatf("core write to 0x%02h answered after %0d cycles", address, latency));
    if (!refused)
      shadow_write(address, data);
  endtask

  task automatic reg_read_ok(logic [7:0] address, output logic [31:0] data);
    bit refused;
    int latency;
    reg_access(1'b0, address, '0, data, refused, latency);
    if (refused)
      fail($sformatf("read of 0x%02h refused", address));
    else if (!is_core_register(address, 1'b0) && latency != 1)
      fail($sformatf("read of 0x%02h answered after %0d cycles", address, latency));
    else if (latency > 12)
      fail($sformatf("core read of 0x%02h answered after %0d cycles", address, latency));
  endtask

  task automatic reg_expect_refusal(bit write, logic [7:0] address, logic [31:0] data, bit at_once);
    logic [31:0] read_data;
    bit refused;
    int latency;
    reg_access(write, address, data, read_data, refused, latency);
    if (!refused)
      fail($sformatf("%s of 0x%02h was accepted, expected reg_error", write ? "write" : "read", address));
    else if (at_once && latency != 1)
      fail($sformatf("refusal of 0x%02h came after %0d cycles, expected at once", address, latency));
  endtask

  function automatic void shadow_write(logic [7:0] address, logic [31:0] data);
    int word;
    case (address)
      REG_CONTROL: shadow[address] = data & 32'h3;
      REG_SOFT_RESET: shadow[address] = data & 32'hf;
      REG_STATUS: ;
      REG_LINE_PIXELS: shadow[address] = data & 32'h7ff;
      REG_FRAME_LINES: shadow[address] = data & 32'hfff;
      REG_PITCH, REG_GAIN_P, REG_GAIN_V, REG_GAIN_D, REG_GAIN_PITCH, REG_MAX_AGE:
        shadow[address] = data & 32'hff_ffff;
      REG_COEF_INDEX: shadow[address] = data & 32'h3ff;
      REG_COEF_DATA: begin
        word = {22'd0, shadow[REG_COEF_INDEX][9:8], 8'd0} + {24'd0, shadow[REG_COEF_INDEX][7:0]};
        coef_words[word] = data;
        shadow[REG_COEF_INDEX][7:0] = shadow[REG_COEF_INDEX][7:0] + 8'd1;
      end
      default: shadow[address] = data;
    endcase
  endfunction

  function automatic settings_t settings_from_shadow();
    settings_t settings;
    settings.run = shadow[REG_CONTROL][0];
    settings.line_pixels = shadow[REG_LINE_PIXELS][10:0];
    settings.frame_lines = shadow[REG_FRAME_LINES][11:0];
    settings.x0 = shadow[REG_X0];
    settings.pitch = shadow[REG_PITCH][23:0];
    settings.gain_p = shadow[REG_GAIN_P][23:0];
    settings.gain_v = shadow[REG_GAIN_V][23:0];
    settings.gain_d = shadow[REG_GAIN_D][23:0];
    settings.gain_pitch = shadow[REG_GAIN_PITCH][23:0];
    settings.x_origin = shadow[REG_X_ORIGIN];
    settings.y_origin = shadow[REG_Y_ORIGIN];
    settings.max_age = shadow[REG_MAX_AGE][23:0];
    return settings;
  endfunction

  task automatic read_status(output logic [31:0] status);
    reg_read_ok(REG_STATUS, status);
  endtask

  // poll STATUS until the masked bits equal the value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status & mask) != value && polls < limit);
    if ((status & mask) != value)
      fail($sformatf("STATUS stayed %h waiting for %s", status, what));
  endtask

  // the core holds the settings written so far
  task automatic settle_settings();
    wait_status(32'h22, 32'h0, 200, "the settings set and the core out of reset");
    core_settings = settings_from_shadow();
    if (!core_settings.run)
      filter_hold(filter_state);
  endtask

  task automatic set_run(bit run);
    reg_write_ok(REG_CONTROL, {30'd0, shadow[REG_CONTROL][1], run});
    settle_settings();
  endtask

  task automatic load_table();
    for (int macro = 0; macro < COEF_RAMS; macro++) begin
      reg_write_ok(REG_COEF_INDEX, 32'(macro) << 8);
      for (int phase = 0; phase < PHASES; phase++)
        reg_write_ok(REG_COEF_DATA, table_words[macro * PHASES + phase]);
    end
  endtask

  logic [31:0] table_words[];

  // stimulus: frames of pixels
  function automatic frame_record new_frame(int line_pixels, int frame_lines);
    frame_record frame;
    frame = new(frames.size(), line_pixels, frame_lines);
    foreach (frame.pixels[i]) begin
      case (source.below(16))
        0: frame.pixels[i] = 16'h0000;
        1: frame.pixels[i] = 16'hffff;
        default: frame.pixels[i] = 16'(source.word());
      endcase
    end
    frame.coef_words = coef_words;
    frames.push_back(frame);
    return frame;
  endfunction

  task automatic pix_idle();
    #(INPUT_DELAY);
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    pix_data = 16'(source.word());
    @(posedge clk_pix);
  endtask

  // drives one frame; the caller stands at a clk_pix edge and the first pixel is
  // sampled at the next one
  task automatic send_frame(frame_record frame);
    pix_frame_active = frame.number;
    for (int line = 0; line < frame.frame_lines && !pix_abort; line++) begin
      if (line > 0) begin
        for (int gap = 0; gap < line_gap && !pix_abort; gap++)
          pix_idle();
      end
      pix_line_active = line;
      for (int column = 0; column < frame.line_pixels && !pix_abort; column++) begin
        while (column > 0 && source.chance(pix_idle_percent) && !pix_abort)
          pix_idle();
        if (!pix_abort) begin
          #(INPUT_DELAY);
          pix_column_active = column;
          pix_valid = 1'b1;
          pix_line_start = column == 0;
          pix_frame_start = column == 0 && line == 0;
          pix_data = frame.pixels[line * frame.line_pixels + column];
          drive_line = frame.lines[line];
          drive_column = column;
          drive_frame_start = column == 0 && line == 0;
          if (column == 0)
            frame.lines_sent = line + 1;
          @(posedge clk_pix);
        end
      end

      // valid pixels past the line's end, which the pixel side must ignore
      if (surplus_most > 0 && !pix_abort) begin
        repeat (source.between(1, surplus_most)) begin
          #(INPUT_DELAY);
          pix_valid = 1'b1;
          pix_line_start = 1'b0;
          pix_frame_start = 1'b0;
          pix_data = 16'(source.word());
          drive_line = null;
          @(posedge clk_pix);
        end
      end
    end
    pix_idle();
    pix_line_active = -1;
    pix_column_active = -1;
    pix_frame_active = -1;
  endtask

  task automatic pix_wait(int cycles);
    repeat (cycles)
      pix_idle();
  endtask

  // wait until the driver has reached a line and column of the frame
  task automatic wait_for_pixel(frame_record frame, int line, int column);
    while (!(pix_frame_active == frame.number && (pix_line_active > line ||
             (pix_line_active == line && pix_column_active >= column))) &&
           !(pix_frame_active > frame.number || (pix_frame_active < 0 && frames.size() > frame.number + 1)))
      @(posedge clk_pix);
  endtask

  // stimulus: interferometer samples
  // The stage moves one line per line time in Y and wobbles by a few pixels in X.
  bit ifm_running = 1'b0;
  bit ifm_quiet = 1'b0;
  int ifm_valid_percent = 95;
  real stage_lines_per_ns = 0.0;
  real stage_wobble = 0.0;
  bit stage_jumps = 1'b0;
  logic [31:0] ifm_override_x = '0;
  logic [31:0] ifm_override_y = '0;
  bit ifm_override = 1'b0;
  realtime stage_start = 0.0;

  function automatic logic [31:0] stage_x(realtime now);
    real phase;
    real wave;
    phase = (now - stage_start) / 9000.0;
    wave = phase - real'(int'(phase));
    wave = wave < 0.5 ? 4.0 * wave - 1.0 : 3.0 - 4.0 * wave;
    return shadow[REG_X_ORIGIN] + 32'(int'(stage_wobble * wave * 65536.0)) + 32'(source.between(-40, 40));
  endfunction

  function automatic logic [31:0] stage_y(realtime now);
    if (stage_jumps)
      return shadow[REG_Y_ORIGIN] + 32'(pix_line_active < 0 ? 0 : pix_line_active) * 32'h1_0000
             + 32'(source.below(65536));
    return shadow[REG_Y_ORIGIN] + 32'(longint'((now - stage_start) * stage_lines_per_ns * 65536.0))
           + 32'(source.between(-60, 60));
  endfunction

  always @(posedge clk_ifm) begin : ifm_driver
    if (ifm_running && source != null) begin
      ifm_valid <= !ifm_quiet && source.chance(ifm_valid_percent);
      ifm_x <= ifm_override ? ifm_override_x : stage_x($realtime);
      ifm_y <= ifm_override ? ifm_override_y : stage_y($realtime);
    end else begin
      ifm_valid <= 1'b0;
    end
  end

  // bring-up
  task automatic initial_reset(int cycles);
    fork
      pulse_pin("core", cycles);
      pulse_pin("pix", cycles);
      pulse_pin("ifm", cycles);
      pulse_pin("reg", cycles);
      pulse_pin("xfer", cycles);
    join
    repeat (3)
      @(posedge clk_ifm);
    checks_on = 1'b1;
    @(posedge clk_reg);
  endtask

  // geometry and filter settings, written while RUN is 0
  task automatic configure(int line_pixels, int frame_lines, logic [31:0] x0, logic [31:0] pitch,
                           logic [31:0] gain_p, logic [31:0] gain_v, logic [31:0] gain_d,
                           logic [31:0] gain_pitch, logic [31:0] max_age);
    reg_write_ok(REG_LINE_PIXELS, 32'(line_pixels));
    reg_write_ok(REG_FRAME_LINES, 32'(frame_lines));
    reg_write_ok(REG_X0, x0);
    reg_write_ok(REG_PITCH, pitch);
    reg_write_ok(REG_GAIN_P, gain_p);
    reg_write_ok(REG_GAIN_V, gain_v);
    reg_write_ok(REG_GAIN_D, gain_d);
    reg_write_ok(REG_GAIN_PITCH, gain_pitch);
    reg_write_ok(REG_MAX_AGE, max_age);
    settle_settings();
  endtask

  task automatic start_stage(real line_time_ns, real wobble);
    stage_lines_per_ns = 1.0 / line_time_ns;
    stage_wobble = wobble;
    stage_start = $realtime;
    ifm_running = 1'b1;
    repeat (20)
      @(posedge clk_ifm);
  endtask

  function automatic real line_time(int line_pixels);
    return (real'(line_pixels) * (1.0 + real'(pix_idle_percent) / 100.0) + real'(line_gap) + 1.0) * PIX_PERIOD;
  endfunction

  // wait until the east port has been quiet for a while
  task automatic drain(int quiet_cycles, int limit_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
      if (out_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
    if (waited >= limit_cycles)
      fail("the east port did not go quiet");
  endtask

  // analysis after the run
  longint started_edge[$];
  longint started_key[$];
  int started_out[$];
  longint near_edge[$];
  longint near_key[$];
  longint done_edge[$];
  longint done_key[$];
  int compared_lines = 0;
  int flagged_lines = 0;
  int expected_lines = 0;
  int skipped_lines = 0;
  int unchecked_lines = 0;
  longint worst_line_cycles = -1;
  bit measure_cycles = 1'b0;
  bit stop_run = 1'b0;

  function automatic longint line_key(int frame, int index);
    return longint'(frame) * 8192 + longint'(index);
  endfunction

  function automatic longint edge_after(realtime t);
    longint found;
    found = stamp_edge(core_edges, t);
    return found < 0 ? longint'(core_edges.size()) + 1000000 : found;
  endfunction

  // the largest key whose event happened at or before the edge
  function automatic longint key_at(ref longint edges[$], ref longint keys[$], longint at);
    int low;
    int high;
    int middle;
    low = 0;
    high = edges.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (edges[middle] <= at)
        low = middle + 1;
      else
        high = middle;
    end
    return low == 0 ? -1 : keys[low - 1];
  endfunction

  function automatic answer_t present_of(input_line line);
    frame_record frame;
    frame = frames[line.frame];
    if (!line.counted || frame.accepted == ANSWER_NO || line.dropped)
      return ANSWER_NO;
    if (frame.accepted == ANSWER_MAYBE || line.dropped_maybe || line.first_lost_maybe || !line.drop_known)
      return ANSWER_MAYBE;
    return ANSWER_YES;
  endfunction

  function automatic answer_t damaged_of(input_line line);
    if (line.pixels_written < line.line_pixels || line.lost)
      return ANSWER_YES;
    if (line.lost_maybe)
      return ANSWER_MAYBE;
    return ANSWER_NO;
  endfunction

  // The bank of a line is free once no output line can need it: the east port has
  // finished the last line that reads it, or has started a later one. Output lines
  // up to index - TAP_FIRST read it, and the last of them that can be produced counts.
  function automatic bit certainly_freed(input_line line, longint at);
    frame_record frame;
    int release_index;
    frame = frames[line.frame];
    if (frame.abandon_edge >= 0 && frame.abandon_edge <= at)
      return 1'b1;
    release_index = line.index - TAP_FIRST < frame.frame_lines ? line.index - TAP_FIRST : frame.frame_lines - 1;
    while (release_index > line.index &&
           (!frame.lines[release_index].counted || frame.lines[release_index].dropped))
      release_index--;
    if (key_at(done_edge, done_key, at) >= line_key(frame.number, release_index))
      return 1'b1;
    return key_at(started_edge, started_key, at) > line_key(frame.number, release_index);
  endfunction

  // The east port has not yet reached the last 20 pixels of the last output line that
  // certainly reads the line, so its bank is still in use.
  function automatic bit certainly_held(input_line line, longint at);
    frame_record frame;
    int last_reader;
    frame = frames[line.frame];
    // a frame that was given up holds no bank from then on
    if (frame.abandon_edge >= 0 && frame.abandon_edge <= at)
      return 1'b0;
    last_reader = line.index;
    for (int reader = line.index + 1; reader <= line.index - TAP_FIRST && reader < frame.frame_lines; reader++)
      if (frame.lines[reader].drop_known && present_of(frame.lines[reader]) == ANSWER_YES)
        last_reader = reader;
    return key_at(near_edge, near_key, at) < line_key(line.frame, last_reader);
  endfunction

  // the number of events at or before the edge
  function automatic int events_at(ref longint edges[$], longint at);
    int low;
    int high;
    int middle;
    low = 0;
    high = edges.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (edges[middle] <= at)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // The read side has left the frame by the edge: a line of a later frame has begun,
  // or the frame's last line so far has ended and the east port's next line starts
  // a frame. The caller allows for the cycles that skipping the rest takes, which a
  // core stop in the meantime can put off.
  function automatic bit read_side_past(int number, longint at);
    int position;
    int next;
    output_line last;
    position = events_at(started_edge, at);
    if (position == 0)
      return 1'b0;
    if (started_key[position - 1] > line_key(number, 8191))
      return 1'b1;
    last = out_lines[started_out[position - 1]];
    if (last.frame != number || !last.complete || last.last_edge > at)
      return 1'b0;
    foreach (stops[w])
      if (edge_after(stops[w].close_early) <= last.last_edge + longint'(frames[number].frame_lines) + SLACK &&
          (stops[w].open_late == 0.0 || edge_after(stops[w].open_late) >= last.first_edge))
        return 1'b0;
    next = started_out[position - 1] + 1;
    return next >= out_lines.size() || out_lines[next].frame_start;
  endfunction

  // The read side is still on the frame or an older one: the east port's line at the
  // edge is of such a frame, the next line goes on with that frame, and the east port
  // has not yet reached the last 20 pixels of the line, so the predictor cannot have
  // taken the next one.
  function automatic bit read_side_behind(int number, longint at);
    int position;
    int next;
    output_line last;
    position = events_at(started_edge, at);
    if (position == 0)
      return 1'b0;
    last = out_lines[started_out[position - 1]];
    next = started_out[position - 1] + 1;
    if (last.frame > number || next >= out_lines.size() || out_lines[next].frame_start)
      return 1'b0;
    return last.near_end_edge < 0 || last.near_end_edge > at;
  endfunction

  // The core counts the frames that it begins and refuses a frame start while the read
  // side is still on the third newest of them, so that no frame is three ahead. A
  // refused frame loses every line, and so does a frame whose every pixel was dropped
  // in a core stop, which the core never sees. Frames whose start may not reach the
  // core, or whose read side position is in doubt, are counted as maybe begun.
  int begun_epoch = -1;
  int begun_sure[$];
  int begun_all[$];

  function automatic void decide_begin(frame_record frame);
    input_line first;
    bit past;
    bit behind;
    bit reaches;
    bit never;
    int oldest;
    if (frame.epoch != begun_epoch) begin
      begun_epoch = frame.epoch;
      begun_sure.delete();
      begun_all.delete();
    end
    first = frame.lines[0];
    past = 1'b1;
    if (begun_all.size() >= 3) begin
      oldest = begun_all[begun_all.size() - 3];
      past = read_side_past(oldest, first.alloc_early - SLACK - longint'(frames[oldest].frame_lines) - 4);
    end
    behind = 1'b0;
    if (begun_sure.size() >= 3 && first.counted && !first.first_lost_maybe && !first.lost) begin
      oldest = begun_sure[begun_sure.size() - 3];
      behind = read_side_behind(oldest, first.alloc_late + SLACK);
    end
    reaches = 1'b0;
    never = 1'b1;
    foreach (frame.lines[l]) begin
      if (frame.lines[l].counted && !frame.lines[l].lost && !frame.lines[l].lost_maybe && !frame.lines[l].first_lost_maybe)
        reaches = 1'b1;
      if (frame.lines[l].pixels_dropped < frame.lines[l].pixels_written)
        never = 1'b0;
    end
    if (verbose)
      note($sformatf("frame %0d start: read side past %0d, behind %0d, a line reaches the core %0d, none does %0d, begun %0d of %0d sure",
                     frame.number, past, behind, reaches, never, begun_sure.size(), begun_all.size()));
    if ((behind && !past) || never) begin
      foreach (frame.lines[l])
        frame.lines[l].dropped = 1'b1;
      return;
    end
    if (!past)
      foreach (frame.lines[l])
        frame.lines[l].dropped_maybe = 1'b1;
    if (past && reaches && frame.accepted == ANSWER_YES)
      begun_sure.push_back(frame.number);
    begun_all.push_back(frame.number);
  endfunction

  function automatic void decide_drop(input_line line, ref input_line earlier[$]);
    int possible;
    int certain;
    frame_record frame;
    frame = frames[line.frame];
    possible = 0;
    certain = 0;
    foreach (earlier[i]) begin
      input_line other;
      other = earlier[i];
      if (frames[other.frame].epoch != frame.epoch || present_of(other) == ANSWER_NO)
        continue;
      if (!certainly_freed(other, line.alloc_early - SLACK))
        possible++;
      // A frame cut short by RUN falling has no output lines left to hold its banks.
      if (present_of(other) == ANSWER_YES && !frames[other.frame].lenient && other.alloc_late < line.alloc_early &&
          certainly_held(other, line.alloc_late))
        certain++;
    end
    if (verbose)
      note($sformatf("bank use at f%0d k%0d: %0d possible, %0d certain", line.frame, line.index, possible, certain));
    if (certain >= BANKS)
      line.dropped = 1'b1;
    else if (possible >= BANKS)
      line.dropped_maybe = 1'b1;
    line.drop_known = 1'b1;
  endfunction

  // pixels lost while the core was stopped or the pixel side was reset
  function automatic void find_losses();
    foreach (stops[w]) begin
      stop_window window;
      realtime possible_from;
      realtime possible_to;
      longint open_late_edge;
      int possible;
      int certain;
      window = stops[w];
      if (verbose)
        note($sformatf("stop %0d: close %0d..%0d open %0d..%0d", w, edge_after(window.close_early),
                       edge_after(window.close_late), edge_after(window.open_early), edge_after(window.open_late)));
      possible_from = window.close_early - 10.0 * core_period;
      possible_to = window.open_late == 0.0 ? 1.0e18 : window.open_late + 10.0 * PIX_PERIOD;
      open_late_edge = window.open_late == 0.0 ? longint'(core_edges.size()) + 1000000 : edge_after(window.open_late);
      possible = 0;
      certain = 0;
      foreach (frames[f]) begin
        foreach (frames[f].lines[l]) begin
          input_line line;
          line = frames[f].lines[l];
          if (!line.counted)
            continue;
          if (line.alloc_early >= edge_after(window.close_early) - 20 && line.alloc_early <= open_late_edge + 20)
            line.alloc_late = open_late_edge + longint'(PIX_FIFO_DEPTH) + longint'(INTAKE_LATENCY) + 4 > line.alloc_late ?
                              open_late_edge + longint'(PIX_FIFO_DEPTH) + longint'(INTAKE_LATENCY) + 4 : line.alloc_late;
          for (int c = 0; c < line.line_pixels; c++) begin
            if (!line.write_seen[c])
              continue;
            if (line.write_time[c] >= possible_from && line.write_time[c] <= possible_to) begin
              possible++;
              if (possible > PIX_FIFO_DEPTH - 6) begin
                line.lost_maybe = 1'b1;
                if (c == 0)
                  line.first_lost_maybe = 1'b1;
              end
            end
            if (window.close_late > 0.0 && window.open_early > 0.0 &&
                line.write_time[c] >= window.close_late && line.write_time[c] <= window.open_early) begin
              certain++;
              if (certain > PIX_FIFO_DEPTH + 2) begin
                line.lost = 1'b1;
                line.pixels_dropped++;
              end
            end
          end
        end
      end
    end
    // After clk_pix restarts, the pixel side sees the drained FIFO three of its edges
    // late, so a pause that began with the FIFO possibly full may drop what follows.
    foreach (pix_pause_start[p]) begin
      bit full_maybe;
      realtime resumed;
      full_maybe = 1'b0;
      foreach (stops[w])
        if (pix_pause_start[p] >= stops[w].close_early - 10.0 * core_period &&
            (stops[w].open_late == 0.0 || pix_pause_start[p] <= stops[w].open_late + 10.0 * PIX_PERIOD))
          full_maybe = 1'b1;
      if (!full_maybe || p >= pix_pause_end.size())
        continue;
      resumed = pix_pause_end[p];
      foreach (frames[f]) begin
        foreach (frames[f].lines[l]) begin
          input_line line;
          line = frames[f].lines[l];
          for (int c = 0; c < line.line_pixels; c++) begin
            if (line.write_seen[c] && line.write_time[c] > resumed && line.write_time[c] <= resumed + 5.0 * PIX_PERIOD) begin
              line.lost_maybe = 1'b1;
              if (c == 0)
                line.first_lost_maybe = 1'b1;
            end
          end
        end
      end
    end

    foreach (pix_reset_times[r]) begin
      foreach (frames[f]) begin
        foreach (frames[f].lines[l]) begin
          input_line line;
          line = frames[f].lines[l];
          for (int c = 0; c < line.line_pixels; c++) begin
            if (line.write_seen[c] && line.write_time[c] < pix_reset_times[r] &&
                line.write_time[c] >= pix_reset_times[r] - 100.0) begin
              line.lost_maybe = 1'b1;
              if (c == 0)
                line.first_lost_maybe = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  function automatic bit possible_output(int f, int index, longint at);
    frame_record frame;
    frame = frames[f];
    if (frame.accepted == ANSWER_NO || index >= frame.frame_lines || !frame.lines[index].counted ||
        frame.lines[index].dropped)
      return 1'b0;
    return !(frame.abandon_late_edge >= 0 && at > frame.abandon_late_edge);
  endfunction

  // Every line that the model can check, from this frame start to the next, equals
  // the frame's lines.
  function automatic bit run_matches(int first, int f);
    frame_record frame;
    frame = frames[f];
    for (int i = first; i < out_lines.size() && (i == first || !out_lines[i].frame_start); i++) begin
      output_line line;
      input_line input_k;
      logic [15:0] expected[];
      logic [15:0] image[];
      logic [31:0] table_copy[];
      line = out_lines[i];
      if (int'(line.index) >= frame.frame_lines || !frame.lines[line.index].counted)
        return 1'b0;
      input_k = frame.lines[line.index];
      if (line.interrupted || !line.complete || !input_k.result_valid || input_k.result_unsure ||
          line.pixels.size() != frame.line_pixels)
        continue;
      expected = new[frame.line_pixels];
      image = frame.pixels;
      table_copy = frame.coef_words;
      resample_line(frame.line_pixels, frame.frame_lines, int'(line.index), input_k.result, image, table_copy, expected);
      foreach (expected[n])
        if (line.pixels[n] !== expected[n])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // Each output line is paired with a frame by its index and out_frame_start, in the
  // east port's order and up to an edge, so that a frame start looks only at lines
  // whose bank use before it has been decided.
  int pair_next = 0;
  int pair_current = -1;
  int pair_last_index = -1;

  function automatic void pair_lines(longint horizon);
    int current;
    int last_index;
    current = pair_current;
    last_index = pair_last_index;
    for (int i = pair_next; i < out_lines.size() && out_lines[i].first_edge <= horizon; i++) begin
      output_line line;
      int chosen;
      pair_next = i + 1;
      line = out_lines[i];
      chosen = -1;
      if (line.frame_start || current < 0) begin
        if (!line.frame_start)
          fail($sformatf("the first output line (index %0d) has no out_frame_start", line.index));
        for (int f = current + 1; f < frames.size() && chosen < 0; f++)
          if (possible_output(f, int'(line.index), line.first_edge))
            chosen = f;

        // Where the first candidate may have been dropped, the model's pixels tell
        // which frame the east port shows.
        if (chosen >= 0 && frames[chosen].lines[line.index].dropped_maybe && !run_matches(i, chosen))
          for (int f = chosen + 1; f < frames.size(); f++)
            if (possible_output(f, int'(line.index), line.first_edge) && run_matches(i, f)) begin
              chosen = f;
              break;
            end
      end else begin
        if (int'(line.index) <= last_index)
          fail($sformatf("output line %0d follows line %0d in one frame", line.index, last_index));
        else if (possible_output(current, int'(line.index), line.first_edge))
          chosen = current;
      end
      if (chosen < 0) begin
        fail($sformatf("output line %0d (first pixel at edge %0d) matches no line that was sent",
                       line.index, line.first_edge));
        continue;
      end
      line.frame = chosen;
      line.key = line_key(chosen, int'(line.index));
      current = chosen;
      last_index = int'(line.index);
      started_edge.push_back(line.first_edge);
      started_key.push_back(line.key);
      started_out.push_back(i);
      if (line.near_end_edge >= 0) begin
        near_edge.push_back(line.near_end_edge);
        near_key.push_back(line.key);
      end
      if (line.complete) begin
        done_edge.push_back(line.last_edge);
        done_key.push_back(line.key);
      end
    end
    pair_current = current;
    pair_last_index = last_index;
  endfunction

  function automatic void check_line(output_line line, longint previous_last);
    frame_record frame;
    input_line input_k;
    int line_pixels;
    bit must;
    bit maybe;
    bit lenient;
    logic [15:0] expected[];
    logic [15:0] image[];
    logic [31:0] table_copy[];
    int mismatches;
    frame = frames[line.frame];
    line_pixels = frame.line_pixels;
    input_k = frame.lines[line.index];
    lenient = frame.lenient && (line.last_edge >= frame.lenient_edge || line.cut);

    if (present_of(input_k) == ANSWER_NO && !lenient)
      fail($sformatf("frame %0d line %0d was produced although its input line was lost", frame.number, line.index));
    if (line.complete && line.pixels.size() != line_pixels && !lenient)
      fail($sformatf("frame %0d line %0d has %0d pixels", frame.number, line.index, line.pixels.size()));
    if (line.cut && !lenient && !(frame.abandon_edge >= 0 && frame.abandon_edge <= line.last_edge + 2))
      fail($sformatf("frame %0d line %0d ended without out_line_end", frame.number, line.index));

    // flagging rule both ways
    must = 1'b0;
    maybe = lenient;
    for (int t = 0; t < TAPS; t++) begin
      int source_index;
      answer_t present;
      answer_t damaged;
      source_index = int'(line.index) + t + TAP_FIRST;
      source_index = source_index < 0 ? 0 : source_index > frame.frame_lines - 1 ? frame.frame_lines - 1 : source_index;
      present = present_of(frame.lines[source_index]);
      damaged = damaged_of(frame.lines[source_index]);
      if (present == ANSWER_NO || (present != ANSWER_NO && damaged == ANSWER_YES))
        must = 1'b1;
      else if (present == ANSWER_MAYBE || damaged == ANSWER_MAYBE)
        maybe = 1'b1;
    end
    if (input_k.result_unsure)
      maybe = 1'b1;
    else if (!input_k.result_valid || input_k.result.stale)
      must = 1'b1;
    if (verbose) begin
      string window;
      window = "";
      for (int t = 0; t < TAPS; t++) begin
        int w;
        input_line wl;
        w = int'(line.index) + t + TAP_FIRST;
        w = w < 0 ? 0 : w > frame.frame_lines - 1 ? frame.frame_lines - 1 : w;
        wl = frame.lines[w];
        window = {window, $sformatf(" [%0d p%0d d%0d w%0d a%0d..%0d%s%s]", w, present_of(wl), damaged_of(wl),
                  wl.pixels_written, wl.alloc_early, wl.alloc_late, wl.dropped ? " drop" : wl.dropped_maybe ? " drop?" : "",
                  wl.lost ? " lost" : wl.lost_maybe ? " lost?" : "")};
      end
      note($sformatf("out f%0d k%0d flag %0d must %0d maybe %0d stale %0d unsure %0d x0 %h pitch %h phase %h edges %0d..%0d%s",
                     frame.number, line.index, line.interrupted, must, maybe, input_k.result.stale,
                     input_k.result_unsure, input_k.result.x0, input_k.result.pitch, input_k.result.phase,
                     line.first_edge, line.last_edge, window));
    end
    if (must && !line.interrupted && !lenient)
      fail($sformatf("frame %0d line %0d depends on lost information but is not flagged", frame.number, line.index));
    if (!must && !maybe && line.interrupted)
      fail($sformatf("frame %0d line %0d is flagged although nothing it needs was lost", frame.number, line.index));

    if (line.interrupted) begin
      flagged_lines++;
      return;
    end
    if (input_k.result_unsure || !input_k.result_valid || lenient) begin
      unchecked_lines++;
      return;
    end

    // pixels against the model
    expected = new[line_pixels];
    image = frame.pixels;
    table_copy = frame.coef_words;
    resample_line(line_pixels, frame.frame_lines, int'(line.index), input_k.result, image, table_copy, expected);
    mismatches = 0;
    foreach (line.pixels[n]) begin
      if (n < line_pixels && line.pixels[n] !== expected[n]) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("frame %0d line %0d pixel %0d is %h, expected %h (x0 %h pitch %h phase %h)",
                         frame.number, line.index, n, line.pixels[n], expected[n],
                         input_k.result.x0, input_k.result.pitch, input_k.result.phase));
      end
    end
    if (mismatches > 3)
      fail($sformatf("frame %0d line %0d has %0d wrong pixels", frame.number, line.index, mismatches));
    if (mismatches == 0 && line.complete) begin
      compared_lines++;
      line.compared = 1'b1;
    end

    // line time: from the later of the previous line's end and the last needed input
    if (measure_cycles && line.complete) begin
      input_line last_input;
      longint written;
      longint from;
      realtime last_time;
      int last_index;
      last_index = int'(line.index) + 2;
      if (last_index > frame.frame_lines - 1)
        last_index = frame.frame_lines - 1;
      last_input = frame.lines[last_index];
      last_time = last_input.write_time[line_pixels - 1];
      written = edge_after(last_time) + longint'(INTAKE_LATENCY);
      from = previous_last > written ? previous_last : written;
      if (line.last_edge - from > worst_line_cycles)
        worst_line_cycles = line.last_edge - from;
    end
  endfunction

  function automatic void analyse();
    input_line order[$];
    int produced_mark[longint];
    longint previous_last;

    // allocation windows
    foreach (frames[f]) begin
      foreach (frames[f].lines[l]) begin
        input_line line;
        line = frames[f].lines[l];
        if (!line.counted)
          continue;
        line.alloc_early = edge_after(line.write_time[0]);
        line.alloc_late = line.alloc_early + longint'(INTAKE_LATENCY) + 2;
      end
    end
    find_losses();
    if (verbose) begin
      foreach (out_lines[i])
        note($sformatf("east line %0d: index %0d start %0d flag %0d pixels %0d edges %0d..%0d%s", i,
                       out_lines[i].index, out_lines[i].frame_start, out_lines[i].interrupted,
                       out_lines[i].pixels.size(), out_lines[i].first_edge, out_lines[i].last_edge,
                       out_lines[i].cut ? " cut" : ""));
      foreach (frames[f])
        note($sformatf("frame %0d: accepted %0d epoch %0d lines %0d abandon %0d lenient %0d start %0d", f,
                       frames[f].accepted, frames[f].epoch, frames[f].lines_sent, frames[f].abandon_edge,
                       frames[f].lenient, frames[f].start_edge));
    end

    // frame starts and bank use, in the order the lines were allocated, with the
    // east port paired up to each decision
    foreach (frames[f]) begin
      if (frames[f].accepted == ANSWER_NO)
        continue;
      if (frames[f].lines[0].counted) begin
        pair_lines(frames[f].lines[0].alloc_late + SLACK);
        decide_begin(frames[f]);
      end
      foreach (frames[f].lines[l]) begin
        input_line line;
        line = frames[f].lines[l];
        if (!line.counted)
          continue;
        pair_lines(line.alloc_late + SLACK);
        decide_drop(line, order);
        order.push_back(line);
        if (order.size() > 4 * BANKS)
          void'(order.pop_front());
      end
    end
    pair_lines(longint'(core_edges.size()) + 1000000);

    // every output line
    previous_last = -1;
    foreach (out_lines[i]) begin
      if (out_lines[i].frame < 0)
        continue;
      produced_mark[out_lines[i].key] = 1;
      check_line(out_lines[i], previous_last);
      previous_last = out_lines[i].last_edge;
    end

    // gaps only where lines were lost
    foreach (frames[f]) begin
      frame_record frame;
      frame = frames[f];
      if (frame.accepted == ANSWER_NO)
        continue;
      for (int k = 0; k < frame.frame_lines; k++) begin
        input_line line;
        line = frame.lines[k];
        if (!line.counted)
          continue;
        if (produced_mark.exists(line_key(f, k))) begin
          expected_lines++;
          continue;
        end
        if (frame.abandon_edge >= 0 || frame.lenient)
          continue;
        expected_lines++;
        skipped_lines++;
        if (present_of(line) == ANSWER_YES)
          fail($sformatf("frame %0d line %0d was never produced although its input arrived whole", f, k));
      end
    end
  endfunction

  // closing checks and verdict
  task automatic check_counters();
    logic [31:0] value;
    reg_read_ok(REG_LINES_DONE, value);
    if (value != 32'(done_in_epoch))
      fail($sformatf("LINES_DONE is %0d, the east port finished %0d lines", value, done_in_epoch));
    reg_read_ok(REG_LINES_FLAGGED, value);
    if (value != 32'(flagged_in_epoch))
      fail($sformatf("LINES_FLAGGED is %0d, the east port saw %0d flagged lines", value, flagged_in_epoch));
    reg_read_ok(REG_LAST_LINE, value);
    if (done_in_epoch > 0 && value[12:0] != last_in_epoch)
      fail($sformatf("LAST_LINE is %h, expected %h", value, last_in_epoch));
    reg_read_ok(REG_DELAY_ESTIMATE, value);
    if (verbose)
      note($sformatf("DELAY_ESTIMATE %h, velocity %h %h", value, filter_state.vel_x, filter_state.vel_y));
    if (!model_unsure && value != filter_state.delay)
      fail($sformatf("DELAY_ESTIMATE is %h, the model holds %h", value, filter_state.delay));
  endtask

  // frames that must come out whole, every line unflagged and equal to the model
  frame_record whole_frames[$];

  function automatic void check_whole_frames();
    foreach (whole_frames[w]) begin
      int compared;
      compared = 0;
      foreach (out_lines[i])
        if (out_lines[i].frame == whole_frames[w].number && out_lines[i].compared)
          compared++;
      if (compared != whole_frames[w].frame_lines)
        fail($sformatf("frame %0d gave %0d of its %0d lines unflagged and equal to the model",
                       whole_frames[w].number, compared, whole_frames[w].frame_lines));
    end
  endfunction

  task automatic finish_run();
    analyse();
    check_whole_frames();
    $display("bench lines: %0d expected, %0d compared bit for bit, %0d flagged, %0d skipped, %0d unchecked",
             expected_lines, compared_lines, flagged_lines, skipped_lines, unchecked_lines);
    if (measure_cycles)
      $display("FIGURE line_cycles %0d", worst_line_cycles);
    if (stop_run)
      stop_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // tests
  // common bring-up for runs with traffic
  task automatic bring_up(int line_pixels, int frame_lines, logic [31:0] x0, logic [31:0] pitch,
                          logic [31:0] gain_p, logic [31:0] gain_v, logic [31:0] gain_d,
                          logic [31:0] gain_pitch, logic [31:0] max_age, bit rough, real wobble);
    configure(line_pixels, frame_lines, x0, pitch, gain_p, gain_v, gain_d, gain_pitch, max_age);
    if (rough)
      rough_table(source, table_words);
    else
      interpolation_table(table_words);
    load_table();
    set_run(1'b1);
    start_stage(line_time(line_pixels), wobble);
  endtask

  // frames back to back until told to stop
  bit traffic_stop = 1'b0;
  int traffic_frames = 0;

  task automatic traffic(int line_pixels, int frame_lines, int frame_gap, int most_frames);
    frame_record frame;
    traffic_frames = 0;
    @(posedge clk_pix);
    while (!traffic_stop && traffic_frames < most_frames) begin
      frame = new_frame(line_pixels, frame_lines);
      send_frame(frame);
      traffic_frames++;
      pix_wait(frame_gap);
    end
  endtask

  // the closing checks of a run: nothing stalled, counters agree
  task automatic closing_checks();
    logic [31:0] status;
    drain(4000, 400000);
    read_status(status);
    if (status[0] || status[5])
      fail($sformatf("STATUS is %h at the end of the run", status));
    check_counters();
  endtask

  // core stop with out_ready low at the request
  stop_window held_window = null;

  task automatic core_stop_begin();
    logic [31:0] status;
    held_window = new();
    ready_forced_low = 1'b1;
    @(posedge clk_reg);
    held_window.close_early = $realtime;
    reg_write_ok(REG_CONTROL, {30'd0, 1'b1, shadow[REG_CONTROL][0]});
    reg_expect_refusal(1'b0, REG_LINES_DONE, '0, 1'b1);

    // The line in progress holds the stop while the east side takes nothing.
    repeat (20)
      @(posedge clk_reg);
    if (out_open != null && out_open.pixels.size() < int'(core_settings.line_pixels) - 40) begin
      read_status(status);
      if (status[0])
        fail("STATUS.STOPPED rose before the line in progress had finished");
    end
    ready_forced_low = 1'b0;
    wait_status(32'h1, 32'h1, 400, "STOPPED after the stop request");
    held_window.close_late = $realtime;
    reg_expect_refusal(1'b0, REG_LINES_DONE, '0, 1'b1);
    reg_expect_refusal(1'b1, REG_COEF_DATA, 32'h1234_5678, 1'b1);
  endtask

  task automatic core_stop_end();
    logic [31:0] value;
    @(posedge clk_reg);
    held_window.open_early = $realtime;
    reg_write_ok(REG_CONTROL, {30'd0, 1'b0, shadow[REG_CONTROL][0]});
    wait_status(32'h1, 32'h0, 400, "STOPPED low after the restart");
    held_window.open_late = $realtime;
    reg_read_ok(REG_LINES_DONE, value);
    stops.push_back(held_window);
  endtask

  task automatic core_stop(realtime hold);
    core_stop_begin();
    #(hold);
    core_stop_end();
  endtask

  // workload: long lines, frames that end, out_ready high
  task automatic test_workload();
    pix_idle_percent = 0;
    line_gap = 40;
    initial_reset(6);

    // The stage crosses bit 27 of Y within the first line, so a stuck sample bit
    // shows as a jump rather than as an offset that the filter cancels.
    reg_write_ok(REG_Y_ORIGIN, 32'h07ff_c000);
    bring_up(1024, 6, 32'h0000_4000, 32'h3f_e000, 32'h20_0000, 32'd2000, 32'h4_0000, 32'h1000,
             32'd8192, 1'b0, 2.0);
    measure_cycles = 1'b1;
    traffic(1024, 6, 300, 2);
    closing_checks();
  endtask

  // stop and restart of clk_pix, clk_ifm and clk_core, ten times each
  realtime stops_began = 0.0;

  // every stop as it happened, in time order per clock
  localparam int STOP_PIX = 0;
  localparam int STOP_IFM = 1;
  localparam int STOP_CORE = 2;

  typedef struct {
    int clock;
    realtime began;
    realtime ended;
  } stop_record_t;

  stop_record_t stop_records[$];
  string stop_clock_names[3] = '{"clk_pix", "clk_ifm", "clk_core"};

  // wait for slot i of a stop schedule, with some random lateness
  task automatic stop_slot(realtime first, realtime spacing, int slot);
    realtime at;
    at = stops_began + first + spacing * real'(slot) + real'(source.between(0, 15000));
    if (at > $realtime)
      #(at - $realtime);
  endtask

  function automatic void stop_done(int clock, realtime began, realtime ended);
    stop_record_t record;
    record.clock = clock;
    record.began = began;
    record.ended = ended;
    stop_records.push_back(record);
  endfunction

  // handshake waits at the ports, over the whole run
  bit reg_watch_open = 1'b0;
  bit reg_watch_core = 1'b0;
  int reg_watch_cycles = 0;
  int longest_reg_ack = 0;
  int longest_core_ack = 0;
  int core_refusals = 0;
  int ready_wait = 0;
  int longest_ready_wait = 0;
  bit east_in_line = 1'b0;
  int east_line_gap = 0;
  int longest_east_gap = 0;

  always @(posedge clk_reg) begin : reg_wait_watch
    if (reg_in_reset) begin
      reg_watch_open = 1'b0;
    end else if (reg_watch_open) begin
      reg_watch_cycles++;
      if (reg_ack === 1'b1) begin
        reg_watch_open = 1'b0;
        if (reg_watch_core && reg_watch_cycles > longest_core_ack)
          longest_core_ack = reg_watch_cycles;
        if (!reg_watch_core && reg_watch_cycles > longest_reg_ack)
          longest_reg_ack = reg_watch_cycles;
        if (reg_watch_core && reg_error === 1'b1)
          core_refusals++;
      end
    end else if (reg_req === 1'b1) begin
      reg_watch_open = 1'b1;
      reg_watch_core = is_core_register(reg_addr, reg_write === 1'b1);
      reg_watch_cycles = 0;
    end
  end

  // A gap counts the cycles with out_valid low between two pixels of one line.
  always @(posedge clk_core) begin : east_wait_watch
    if (out_valid === 1'b1 && out_ready !== 1'b1)
      ready_wait++;
    else
      ready_wait = 0;
    if (ready_wait > longest_ready_wait)
      longest_ready_wait = ready_wait;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_line_start === 1'b1)
        east_in_line = 1'b1;
      else if (east_in_line && east_line_gap > longest_east_gap)
        longest_east_gap = east_line_gap;
      east_line_gap = 0;
      if (out_line_end === 1'b1)
        east_in_line = 1'b0;
    end else if (east_in_line && out_valid !== 1'b1) begin
      east_line_gap++;
    end
    if (core_in_reset) begin
      east_in_line = 1'b0;
      east_line_gap = 0;
    end
  end

  task automatic stop_pixels(realtime first, realtime spacing);
    for (int i = 0; i < 10; i++) begin
      realtime began;
      stop_slot(first, spacing, i);
      began = $realtime;
      pix_clock_holds++;
      #(real'(source.between(200, 6000)));
      pix_clock_holds--;
      stop_done(STOP_PIX, began, $realtime);
    end
  endtask

  task automatic stop_interferometer(realtime first, realtime spacing, realtime stale_hold);
    for (int i = 0; i < 10; i++) begin
      realtime began;
      stop_slot(first, spacing, i);
      began = $realtime;
      ifm_clock_holds++;
      if (i == 3 || i == 7)
        #(stale_hold);
      else
        #(real'(source.between(300, 9000)));
      ifm_clock_holds--;
      stop_done(STOP_IFM, began, $realtime);
    end
  endtask

  task automatic stop_core(realtime first, realtime spacing);
    for (int i = 0; i < 10; i++) begin
      stop_slot(first, spacing, i);
      if (i == 5) begin
        core_stop_line_end();
      end else if (i == 2 || i == 8) begin
        // long enough for the pixel FIFO to overflow
        core_stop(real'(source.between(3000, 5000)));
      end else begin
        pix_clock_holds++;
        core_stop(real'(source.between(200, 4000)));
        pix_clock_holds--;
      end
      stop_done(STOP_CORE, stops[stops.size() - 1].close_early, stops[stops.size() - 1].open_late);
    end
  endtask

  // The FIFO overflows on the last pixels of a line and the core restarts before the
  // next line starts, so that line's first entry carries the gap of the line before.
  task automatic core_stop_line_end();
    int line_pixels;
    line_pixels = int'(core_settings.line_pixels);
    while (!(pix_column_active == line_pixels - 40 && pix_line_active >= 0 &&
             pix_line_active < int'(core_settings.frame_lines) - 2))
      @(posedge clk_pix);
    pix_clock_holds++;
    core_stop_begin();
    pix_clock_holds--;
    while (pix_column_active != line_pixels - 1)
      @(posedge clk_pix);
    repeat (4)
      @(posedge clk_pix);
    pix_clock_holds++;
    core_stop_end();
    #(20.0 * PIX_PERIOD);
    pix_clock_holds--;
  endtask

  task automatic test_stop_restart();
    pix_idle_percent = 8;
    line_gap = 24;
    initial_reset(5);
    bring_up(256, 12, 32'hfff0_0000, 32'h40_1000, 32'h40_0000, 32'd1500, 32'h2_0000, 32'h800,
             32'd1500, 1'b0, 3.0);
    stops_began = $realtime;
    fork
      traffic(256, 12, 40, 1000);
      begin
        fork
          stop_pixels(8000.0, 52000.0);
          stop_interferometer(9000.0, 52000.0, 26000.0);
          stop_core(10000.0, 52000.0);
        join
        traffic_stop = 1'b1;
      end
    join
    stop_run = 1'b1;
    closing_checks();

    // let the port watch see the last acknowledge
    repeat (2)
      @(posedge clk_reg);
  endtask

  // summary of a stop run: when the stops fell, what each flagged line lost and why,
  // the longest handshake waits, and pixels or lines repeated or lost
  function automatic int stop_during(int clock, realtime began, realtime ended, realtime margin);
    foreach (stop_records[i])
      if (stop_records[i].clock == clock && stop_records[i].began <= ended + margin &&
          stop_records[i].ended + margin >= began)
        return i;
    return -1;
  endfunction

  function automatic string stop_name(int record);
    int number;
    if (record < 0)
      return "no stop near it";
    number = 1;
    for (int i = 0; i < record; i++)
      if (stop_records[i].clock == stop_records[record].clock)
        number++;
    return $sformatf("%s stop %0d", stop_clock_names[stop_records[record].clock], number);
  endfunction

  // what an input line lost, or "" when it arrived whole
  function automatic string input_loss(input_line line);
    frame_record frame;
    frame = frames[line.frame];
    if (!line.counted)
      return "was not counted";
    if (line.dropped)
      return "was dropped with no bank free";
    if (line.dropped_maybe)
      return "may have been dropped with no bank free";
    if (frame.accepted != ANSWER_YES)
      return "is in a frame whose start may be lost";
    if (line.lost || line.pixels_written < line.line_pixels)
      return "lost pixels";
    if (line.lost_maybe || line.first_lost_maybe)
      return "may have lost pixels";
    if (!line.drop_known)
      return "has no known bank";
    return "";
  endfunction

  // The cause is the core or pixel stop that overlaps the input line, widened by two
  // line times, since a dropped line follows the backlog of an earlier stop.
  function automatic string input_cause(input_line line, string loss);
    realtime began;
    realtime ended;
    realtime margin;
    int record;
    began = line.line_start_time;
    ended = began;
    for (int c = line.line_pixels - 1; c >= 0 && ended == began; c--)
      if (line.write_seen[c])
        ended = line.write_time[c];
    margin = 2.0 * line_time(line.line_pixels);
    record = stop_during(STOP_CORE, began, ended, margin);
    if (record < 0)
      record = stop_during(STOP_PIX, began, ended, margin);
    return $sformatf("input line %0d %s (%s)", line.index, loss, stop_name(record));
  endfunction

  function automatic string flag_cause(output_line line);
    frame_record frame;
    input_line input_k;
    realtime age;
    string loss;
    frame = frames[line.frame];
    input_k = frame.lines[line.index];
    age = real'(core_settings.max_age) * core_period;
    if (input_k.result_valid && input_k.result.stale)
      return $sformatf("filter result stale (%s)",
                       stop_name(stop_during(STOP_IFM, input_k.line_start_time - age, input_k.line_start_time, 0.0)));
    if (!input_k.result_valid)
      return input_cause(input_k, "has no filter result");
    for (int t = 0; t < TAPS; t++) begin
      input_line tap;
      tap = frame.lines[clamp_index(int'(line.index) + t + TAP_FIRST, frame.frame_lines - 1)];
      loss = input_loss(tap);
      if (loss != "")
        return input_cause(tap, loss);
    end
    if (input_k.result_unsure)
      return "filter result uncertain in the model";
    return "no cause found";
  endfunction

  function automatic void stop_summary();
    longint first_edge;
    longint last_edge;
    int counts[3];
    string causes[$];
    string lines_of[string];
    int seen_key[longint];
    int repeated_pixels;
    int lost_pixels;
    int repeated_lines;
    int cut_lines;
    longint longest_close;
    longint longest_open;
    longint longest_resume;
    string skipped;

    // when the stops fell
    first_edge = -1;
    last_edge = -1;
    counts = '{0, 0, 0};
    foreach (stop_records[i]) begin
      if (first_edge < 0 || edge_after(stop_records[i].began) < first_edge)
        first_edge = edge_after(stop_records[i].began);
      if (edge_after(stop_records[i].ended) > last_edge)
        last_edge = edge_after(stop_records[i].ended);
      counts[stop_records[i].clock]++;
    end
    $display("bench summary: stop_restart, seed %0d", seed);
    for (int clock = 0; clock < 3; clock++) begin
      string list;
      list = "";
      foreach (stop_records[i])
        if (stop_records[i].clock == clock)
          list = {list, $sformatf(" %0d+%0d", edge_after(stop_records[i].began) - first_edge,
                                  edge_after(stop_records[i].ended) - edge_after(stop_records[i].began))};
      $display("  %-8s %0d stops, start+length in core cycles:%s", stop_clock_names[clock], counts[clock], list);
      if (counts[clock] != 10)
        fail($sformatf("%s was stopped %0d times, not 10", stop_clock_names[clock], counts[clock]));
    end
    $display("  all stops within %0d core cycles (limit 50000); clk_pix paused %0d times in all, with its holds inside core stops",
             last_edge - first_edge, pix_pause_start.size());
    if (last_edge - first_edge > 50000)
      fail($sformatf("the stops took %0d core cycles, more than 50,000", last_edge - first_edge));

    // lines compared and flagged
    $display("  lines: %0d expected, %0d compared bit for bit, %0d flagged, %0d skipped, %0d unflagged but not compared",
             expected_lines, compared_lines, flagged_lines, skipped_lines, unchecked_lines);
    foreach (out_lines[i]) begin
      string cause;
      if (out_lines[i].frame < 0 || !out_lines[i].interrupted)
        continue;
      cause = flag_cause(out_lines[i]);
      if (!lines_of.exists(cause)) begin
        causes.push_back(cause);
        lines_of[cause] = "";
      end
      lines_of[cause] = {lines_of[cause], $sformatf(" %0d.%0d", out_lines[i].frame, out_lines[i].index)};
    end
    foreach (causes[i])
      $display("  flagged (frame.line)%s: %s", lines_of[causes[i]], causes[i]);

    // lines never produced
    skipped = "";
    foreach (frames[f]) begin
      if (frames[f].accepted == ANSWER_NO || frames[f].abandon_edge >= 0 || frames[f].lenient)
        continue;
      for (int k = 0; k < frames[f].frame_lines; k++) begin
        bit produced;
        produced = 1'b0;
        foreach (out_lines[i])
          if (out_lines[i].frame == f && int'(out_lines[i].index) == k)
            produced = 1'b1;
        if (frames[f].lines[k].counted && !produced)
          skipped = {skipped, $sformatf(" %0d.%0d: %s;", f, k,
                                        input_cause(frames[f].lines[k], input_loss(frames[f].lines[k])))};
      end
    end
    if (skipped != "")
      $display("  skipped (frame.line):%s", skipped);

    // pixels and lines repeated or lost at the east port
    repeated_pixels = 0;
    lost_pixels = 0;
    repeated_lines = 0;
    cut_lines = 0;
    foreach (out_lines[i]) begin
      int line_pixels;
      if (out_lines[i].frame < 0)
        continue;
      line_pixels = frames[out_lines[i].frame].line_pixels;
      if (out_lines[i].pixels.size() > line_pixels)
        repeated_pixels += out_lines[i].pixels.size() - line_pixels;
      if (out_lines[i].complete && out_lines[i].pixels.size() < line_pixels)
        lost_pixels += line_pixels - out_lines[i].pixels.size();
      if (out_lines[i].cut)
        cut_lines++;
      if (seen_key.exists(out_lines[i].key))
        repeated_lines++;
      seen_key[out_lines[i].key] = 1;
    end
    $display("  east port: %0d pixels beyond a line's length, %0d pixels short in finished lines, %0d lines repeated, %0d lines cut",
             repeated_pixels, lost_pixels, repeated_lines, cut_lines);
    if (repeated_pixels > 0 || repeated_lines > 0)
      fail($sformatf("%0d pixels and %0d lines were repeated at the east port", repeated_pixels, repeated_lines));

    // handshake waits
    longest_close = 0;
    longest_open = 0;
    longest_resume = 0;
    foreach (stops[w]) begin
      longint opened;
      longint resumed;
      opened = edge_after(stops[w].open_early);
      resumed = -1;
      foreach (out_lines[i])
        if (resumed < 0 && out_lines[i].first_edge >= opened)
          resumed = out_lines[i].first_edge;
      if (resumed < 0)
        fail($sformatf("no output line began after core stop %0d", w + 1));
      else if (resumed - opened > longest_resume)
        longest_resume = resumed - opened;
      if (edge_after(stops[w].close_late) - edge_after(stops[w].close_early) > longest_close)
        longest_close = edge_after(stops[w].close_late) - edge_after(stops[w].close_early);
      if (edge_after(stops[w].open_late) - edge_after(stops[w].open_early) > longest_open)
        longest_open = edge_after(stops[w].open_late) - edge_after(stops[w].open_early);
    end
    $display("  reg_ack after at most %0d clk_reg cycles for port registers, %0d for core registers (%0d ended with reg_error)",
             longest_reg_ack, longest_core_ack, core_refusals);
    $display("  STOP write to STOPPED read back, out_ready low at first: at most %0d core cycles; restart write to STOPPED low: %0d; restart write to the next out_line_start: %0d",
             longest_close, longest_open, longest_resume);
    $display("  out_valid held under out_ready low: at most %0d cycles; out_valid low inside a line: at most %0d cycles",
             longest_ready_wait, longest_east_gap);
    $display("  open at the end: register request %0d, output line %0d", reg_watch_open, out_open != null);
    if (reg_watch_open || out_open != null)
      fail("a register request or an output line was still open at the end of the run");

    // A stop run that compares too little proves nothing.
    if (3 * compared_lines < 2 * expected_lines)
      fail("fewer than two thirds of the lines were compared bit for bit");
  endfunction

  // long core stops that lose line starts and a frame's last lines
  localparam int LONG_PIXELS = 256;
  localparam int LONG_LINES = 100;
  localparam int LONG_FLYBACK = 100;
  localparam int LONG_FRAME_GAP = 2400;

  // An output line costs at most its pixels plus the 76 cycles that the line-time
  // limit allows over a 1,024-pixel line.
  function automatic longint line_cost(int line_pixels);
    return longint'(line_pixels) + 76;
  endfunction

  // the east port has finished this line, among out_lines from first on
  task automatic wait_east_line_end(int first, int index);
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge clk_core);
      for (int i = first; i < out_lines.size(); i++)
        if (int'(out_lines[i].index) == index && out_lines[i].complete)
          found = 1'b1;
    end
  endtask

  // A longer flyback ahead of the line lets output line k - 3 finish early in line k.
  // The stop asked for then closes the gate at once, in the middle of line k, since
  // output line k - 2 needs line k whole.
  task automatic long_stop_begin(frame_record frame, int line, int first_east, output stop_window window);
    int usual_gap;
    usual_gap = line_gap;
    wait_for_pixel(frame, line - 1, 0);
    line_gap = LONG_FLYBACK;
    wait_for_pixel(frame, line, 0);
    line_gap = usual_gap;
    wait_east_line_end(first_east, line - 3);
    core_stop_begin();
    window = held_window;
  endtask

  // a tap of the output line reads a line of the range
  function automatic bit needs_range(int index, int frame_lines, int first, int last);
    for (int t = 0; t < TAPS; t++) begin
      int source_index;
      source_index = clamp_index(index + t + TAP_FIRST, frame_lines - 1);
      if (source_index >= first && source_index <= last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The east port must show exactly the lines of the frame outside the missing
  // range, in order, flagged exactly when a tap reads the damaged range, and the
  // frame's last line must end within the cost of the lines that wait for its end.
  function automatic void check_long_frame(int number, int missing_first, int missing_last,
                                           int damaged_first, int damaged_last,
                                           longint end_from, int waiting_lines);
    frame_record frame;
    output_line lines[$];
    int expected[$];
    int seen;
    int flagged;
    longint end_edge;
    longint limit;
    longint next_edge;
    frame = frames[number];

    // lines of the number-th frame that the east port began
    seen = -1;
    foreach (out_lines[i]) begin
      if (out_lines[i].frame_start)
        seen++;
      if (seen == number)
        lines.push_back(out_lines[i]);
    end
    for (int k = 0; k < frame.frame_lines; k++)
      if (k < missing_first || k > missing_last)
        expected.push_back(k);
    if (lines.size() == 0) begin
      fail($sformatf("long_stop frame %0d: the east port began no such frame", number));
      return;
    end

    // index sequence, flags and line lengths
    if (lines.size() != expected.size())
      fail($sformatf("long_stop frame %0d: %0d lines out, expected %0d (%0d lost)", number, lines.size(),
                     expected.size(), frame.frame_lines - expected.size()));
    flagged = 0;
    foreach (lines[i]) begin
      bit flag;
      if (i >= expected.size())
        break;
      if (int'(lines[i].index) != expected[i]) begin
        fail($sformatf("long_stop frame %0d: output line %0d has index %0d, expected %0d", number, i,
                       lines[i].index, expected[i]));
        continue;
      end
      flag = needs_range(expected[i], frame.frame_lines, damaged_first, damaged_last);
      if (lines[i].interrupted != flag)
        fail($sformatf("long_stop frame %0d line %0d: out_interrupted %0d, expected %0d", number,
                       expected[i], lines[i].interrupted, flag));
      if (!lines[i].complete || lines[i].pixels.size() != frame.line_pixels)
        fail($sformatf("long_stop frame %0d line %0d: %0d pixels, expected %0d%s", number, expected[i],
                       lines[i].pixels.size(), frame.line_pixels, lines[i].complete ? "" : ", no out_line_end"));
      if (lines[i].interrupted)
        flagged++;
      if (i > 0 && missing_first <= missing_last && expected[i - 1] == missing_first - 1)
        note($sformatf("long_stop frame %0d: line %0d follows line %0d", number, lines[i].index,
                       lines[i - 1].index));
    end

    // frame end
    end_edge = lines[lines.size() - 1].last_edge;
    limit = end_from + longint'(waiting_lines) * line_cost(frame.line_pixels) + 64;
    if (end_edge > limit)
      fail($sformatf("long_stop frame %0d: the last line ended at edge %0d, %0d cycles after edge %0d, limit %0d",
                     number, end_edge, end_edge - end_from, end_from, limit - end_from));
    if (number + 1 < frames.size()) begin
      next_edge = edge_after(frames[number + 1].lines[0].write_time[0]);
      if (end_edge >= next_edge)
        fail($sformatf("long_stop frame %0d: the last line ended only after the next frame began", number));
    end
    note($sformatf("long_stop frame %0d: %0d lines out, %0d lost, %0d flagged, last line %0d ended %0d cycles after edge %0d",
                   number, lines.size(), frame.frame_lines - lines.size(), flagged,
                   lines[lines.size() - 1].index, end_edge - end_from, end_from));
  endfunction

  // After a restart the east port starts a line within one line cost.
  function automatic void check_resume(stop_window window, string what);
    longint opened;
    longint first;
    opened = edge_after(window.open_early);
    first = -1;
    foreach (out_lines[i])
      if (first < 0 && out_lines[i].first_edge >= opened)
        first = out_lines[i].first_edge;
    if (first < 0 || first - opened > line_cost(LONG_PIXELS))
      fail($sformatf("long_stop: no output line within %0d cycles of the restart %s", line_cost(LONG_PIXELS), what));
  endfunction

  // The core stops in line 97 and restarts two line times after the frame's last
  // pixel, so the frame's end is lost to the full FIFO. With hold_pix, clk_pix stops
  // at the frame's end and runs again only 1,500 periods after the restart.
  task automatic long_stop_closing(bit hold_pix, output stop_window window);
    frame_record frame;
    int first_east;
    frame = new_frame(LONG_PIXELS, LONG_LINES);
    first_east = out_lines.size();
    fork
      send_frame(frame);
      begin
        long_stop_begin(frame, 97, first_east, window);
        while (pix_frame_active == frame.number)
          @(posedge clk_pix);
        if (hold_pix) begin
          pix_clock_holds++;
          #(2.0 * real'(LONG_PIXELS + line_gap) * PIX_PERIOD);
          core_stop_end();
          #(1500.0 * PIX_PERIOD);
          pix_clock_holds--;
        end else begin
          pix_wait(2 * (LONG_PIXELS + line_gap));
          core_stop_end();
        end
      end
    join
  endtask

  task automatic test_long_stop();
    frame_record frame;
    stop_window middle;
    stop_window closing;
    stop_window quiet;
    longint end_from;
    logic [31:0] status;
    int first_east;
    pix_idle_percent = 3;
    line_gap = 24;
    initial_reset(5);
    bring_up(LONG_PIXELS, LONG_LINES, 32'hfff0_0000, 32'h40_1000, 32'h40_0000, 32'd1500, 32'h2_0000, 32'h800,
             32'd1500, 1'b0, 3.0);
    @(posedge clk_pix);

    // stop in the middle of line 20, restart in the middle of line 23
    frame = new_frame(LONG_PIXELS, LONG_LINES);
    first_east = out_lines.size();
    fork
      send_frame(frame);
      begin
        long_stop_begin(frame, 20, first_east, middle);
        wait_for_pixel(frame, 23, LONG_PIXELS / 2);
        core_stop_end();
      end
    join
    pix_wait(LONG_FRAME_GAP);

    // stop in the middle of line 97, restart after the frame's last pixel
    long_stop_closing(1'b0, closing);
    pix_wait(LONG_FRAME_GAP);

    // the same, with clk_pix stopped from the frame's end until well after the restart
    long_stop_closing(1'b1, quiet);
    pix_wait(LONG_FRAME_GAP);

    // the next frame, whole
    normal_frame(LONG_PIXELS, LONG_LINES);
    closing_checks();
    read_status(status);
    if (status[6:0] != 7'd0)
      fail($sformatf("long_stop: STATUS is %h after the run", status));

    // where the stops fell
    if (middle.close_early <= frames[0].lines[20].write_time[0] ||
        middle.close_late >= frames[0].lines[20].write_time[LONG_PIXELS - PIX_FIFO_DEPTH - 8] ||
        middle.open_early <= frames[0].lines[23].write_time[0] ||
        middle.open_late >= frames[0].lines[23].write_time[LONG_PIXELS - 40])
      fail("long_stop: the first stop did not close within line 20 and open within line 23");
    if (closing.close_early <= frames[1].lines[97].write_time[0] ||
        closing.close_late >= frames[1].lines[97].write_time[LONG_PIXELS - PIX_FIFO_DEPTH - 8] ||
        closing.open_early <= frames[1].lines[LONG_LINES - 1].write_time[LONG_PIXELS - 1])
      fail("long_stop: the second stop did not close within line 97 and open after the frame");
    if (quiet.close_early <= frames[2].lines[97].write_time[0] ||
        quiet.close_late >= frames[2].lines[97].write_time[LONG_PIXELS - PIX_FIFO_DEPTH - 8] ||
        quiet.open_early <= frames[2].lines[LONG_LINES - 1].write_time[LONG_PIXELS - 1])
      fail("long_stop: the third stop did not close within line 97 and open after the frame");

    // lines 21 and 22 are missing, 20 and 23 damaged
    end_from = edge_after(frames[0].lines[LONG_LINES - 1].write_time[LONG_PIXELS - 1]) + longint'(INTAKE_LATENCY);
    check_long_frame(0, 21, 22, 20, 23, end_from, 3);
    check_resume(middle, "within line 23");

    // lines 98 and 99 are missing, 97 damaged, and the frame ends from the restart
    end_from = edge_after(closing.open_early);
    check_long_frame(1, 98, 99, 97, 99, end_from, 3);
    check_resume(closing, "after the frame");

    // the same with clk_pix stopped, so the core learns of the end without it
    end_from = edge_after(quiet.open_early);
    check_long_frame(2, 98, 99, 97, 99, end_from, 3);
    check_resume(quiet, "with clk_pix stopped");

    // the next frame, with nothing missing
    end_from = edge_after(frames[3].lines[LONG_LINES - 1].write_time[LONG_PIXELS - 1]) + longint'(INTAKE_LATENCY);
    check_long_frame(3, 1, 0, 1, 0, end_from, 3);
  endtask

  // back-pressure: random out_ready and long stalls that drop lines
  task automatic test_backpressure();
    frame_record frame;
    pix_idle_percent = 10;
    line_gap = 24;
    initial_reset(5);
    bring_up(256, 10, 32'h0002_8000, 32'h3c_0000, 32'h30_0000, 32'd0, 32'd0, 32'd0,
             32'd8192, 1'b0, 1.5);
    ready_percent = 85;
    fork
      traffic(256, 10, 40, 4);
      begin
        // a short stall that loses nothing
        wait (traffic_frames == 1);
        #(real'(source.between(2000, 8000)));
        ready_forced_low = 1'b1;
        #(line_time(256) * 1.3);
        ready_forced_low = 1'b0;
        ready_percent = 100;

        // a stall long enough to run out of banks
        wait (traffic_frames == 2);
        #(line_time(256) * 1.5);
        ready_forced_low = 1'b1;
        #(line_time(256) * 6.5);
        ready_forced_low = 1'b0;
        wait (traffic_frames == 3);
        ready_percent = 92;
      end
    join
    ready_percent = 100;
    scene_bank_full(256);
    closing_checks();
  endtask

  // geometry extremes, one frame each
  task automatic geometry_frame(int line_pixels, int frame_lines, real x0_pixels, logic [31:0] pitch,
                                bit jumps, bit rough, real x_offset);
    frame_record frame;
    set_run(1'b0);
    configure(line_pixels, frame_lines, 32'(longint'(x0_pixels * 1048576.0)), pitch, 32'h7f_ffff,
              32'd0, 32'd0, 32'd0, 32'd8192);
    if (rough) begin
      rough_table(source, table_words);
      load_table();
    end
    set_run(1'b1);
    stage_jumps = jumps;
    ifm_override = x_offset != 0.0;
    ifm_override_x = shadow[REG_X_ORIGIN] + 32'(longint'(x_offset * 65536.0));
    ifm_override_y = shadow[REG_Y_ORIGIN] + 32'h8000;
    start_stage(line_time(line_pixels), 0.0);
    @(posedge clk_pix);
    frame = new_frame(line_pixels, frame_lines);
    send_frame(frame);
    pix_wait(40);
    drain(3000, 200000);
    ifm_override = 1'b0;
    stage_jumps = 1'b0;
  endtask

  task automatic test_geometry();
    pix_idle_percent = 3;
    line_gap = 20;
    initial_reset(4);
    bring_up(256, 6, 32'd0, 32'h40_0000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192, 1'b0, 0.0);
    geometry_frame(256, 6, -5.3, 32'h20_0000, 1'b0, 1'b0, 0.0);
    geometry_frame(256, 6, 250.6, 32'h60_0000, 1'b0, 1'b0, 0.0);
    geometry_frame(256, 6, 0.0, 32'h40_0000, 1'b1, 1'b0, 0.0);
    geometry_frame(128, 4, 0.37, 32'h3f_f000, 1'b1, 1'b0, 0.0);
    geometry_frame(256, 5, 3.0, 32'h60_0000, 1'b0, 1'b0, 600.0);
    geometry_frame(256, 5, -1.7, 32'h31_4000, 1'b1, 1'b1, 0.0);
    geometry_frame(1024, 4, 1021.2, 32'h5f_ffff, 1'b1, 1'b0, 0.0);
    scene_long_lines();
    closing_checks();
  endtask

  // register map, reset values, loads and where accesses meet
  task automatic expect_value(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    reg_read_ok(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads %h, expected %h", address, value, expected));
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [7:0] unmapped[8] = '{8'h0f, 8'h12, 8'h13, 8'h1f, 8'h24, 8'h40, 8'h80, 8'hff};
    logic [7:0] writable[12] = '{REG_LINE_PIXELS, REG_FRAME_LINES, REG_X0, REG_PITCH, REG_GAIN_P, REG_GAIN_V,
                                 REG_GAIN_D, REG_GAIN_PITCH, REG_X_ORIGIN, REG_Y_ORIGIN, REG_MAX_AGE,
                                 REG_COEF_INDEX};
    int acks;
    frame_record frame;

    initial_reset(4);
    wait_status(32'h22, 32'h0, 100, "the first settings set");

    // reset values
    expect_value(REG_ID, ID_VALUE);
    expect_value(REG_CONTROL, 32'd0);
    expect_value(REG_SOFT_RESET, 32'd0);
    expect_value(REG_STATUS, 32'd0);
    expect_value(REG_LINE_PIXELS, 32'd1024);
    expect_value(REG_FRAME_LINES, 32'd64);
    expect_value(REG_X0, 32'd0);
    expect_value(REG_PITCH, 32'h40_0000);
    expect_value(REG_GAIN_P, 32'h10_0000);
    expect_value(REG_GAIN_V, 32'd0);
    expect_value(REG_GAIN_D, 32'd0);
    expect_value(REG_GAIN_PITCH, 32'd0);
    expect_value(REG_X_ORIGIN, 32'd0);
    expect_value(REG_Y_ORIGIN, 32'd0);
    expect_value(REG_MAX_AGE, 32'd8192);
    expect_value(REG_COEF_INDEX, 32'd0);
    expect_value(REG_LINES_DONE, 32'd0);
    expect_value(REG_LINES_FLAGGED, 32'd0);
    expect_value(REG_DELAY_ESTIMATE, 32'd0);
    expect_value(REG_LAST_LINE, 32'd0);

    // fields: all ones and a pattern, read back through the field masks
    foreach (writable[i]) begin
      reg_write_ok(writable[i], 32'hffff_ffff);
      expect_value(writable[i], shadow[writable[i]]);
      reg_write_ok(writable[i], 32'ha5c3_5a3c);
      expect_value(writable[i], shadow[writable[i]]);
    end
    reset_shadow();
    foreach (writable[i])
      reg_write_ok(writable[i], shadow[writable[i]]);

    // read-only registers, COEF_DATA reads and unmapped addresses are refused at once
    reg_expect_refusal(1'b1, REG_ID, 32'h0, 1'b1);
    reg_expect_refusal(1'b1, REG_LINES_DONE, 32'h5, 1'b1);
    reg_expect_refusal(1'b1, REG_LINES_FLAGGED, 32'h5, 1'b1);
    reg_expect_refusal(1'b1, REG_DELAY_ESTIMATE, 32'h5, 1'b1);
    reg_expect_refusal(1'b1, REG_LAST_LINE, 32'h5, 1'b1);
    reg_expect_refusal(1'b0, REG_COEF_DATA, 32'h0, 1'b1);
    foreach (unmapped[i]) begin
      reg_expect_refusal(1'b0, unmapped[i], 32'h0, 1'b1);
      reg_expect_refusal(1'b1, unmapped[i], 32'hffff_ffff, 1'b1);
    end
    expect_value(REG_ID, ID_VALUE);
    expect_value(REG_CONTROL, 32'd0);
    expect_value(REG_LINES_DONE, 32'd0);

    // a coefficient load, and COEF_INDEX counting its phase round
    rough_table(source, table_words);
    load_table();
    expect_value(REG_COEF_INDEX, 32'(COEF_RAMS - 1) << 8);
    reg_write_ok(REG_COEF_INDEX, 32'h0000_01fe);
    reg_write_ok(REG_COEF_DATA, table_words[PHASES + 254]);
    reg_write_ok(REG_COEF_DATA, table_words[PHASES + 255]);
    expect_value(REG_COEF_INDEX, 32'h0000_0100);

    // geometry for the closing frame, written while a set is still in flight
    reg_write_ok(REG_LINE_PIXELS, 32'd128);
    reg_write_ok(REG_FRAME_LINES, 32'd5);
    reg_write_ok(REG_X0, 32'hffd8_0000);
    reg_write_ok(REG_PITCH, 32'h46_6666);
    reg_write_ok(REG_GAIN_P, 32'h7f_ffff);
    settle_settings();

    // loads are refused while RUN is 1, and while the core still holds RUN = 1
    set_run(1'b1);
    reg_write_ok(REG_COEF_INDEX, 32'h0000_0005);
    reg_expect_refusal(1'b1, REG_COEF_DATA, 32'hdead_beef, 1'b1);
    expect_value(REG_COEF_INDEX, 32'h0000_0005);
    reg_write_ok(REG_CONTROL, 32'h0);
    reg_expect_refusal(1'b1, REG_COEF_DATA, 32'hdead_beef, 1'b1);
    settle_settings();
    expect_value(REG_COEF_INDEX, 32'h0000_0005);
    reg_write_ok(REG_COEF_DATA, table_words[5]);
    expect_value(REG_COEF_INDEX, 32'h0000_0006);

    // a stop written while a settings set is in flight
    reg_write_ok(REG_Y_ORIGIN, 32'h0000_4000);
    reg_write_ok(REG_CONTROL, 32'h2);
    reg_expect_refusal(1'b0, REG_LINES_DONE, '0, 1'b1);

    // a coefficient load right behind the stop is refused and never done later
    reg_expect_refusal(1'b1, REG_COEF_DATA, 32'h1234_5678, 1'b1);
    expect_value(REG_COEF_INDEX, 32'h0000_0006);
    wait_status(32'h23, 32'h1, 200, "STOPPED with the settings set delivered");
    reg_expect_refusal(1'b0, REG_DELAY_ESTIMATE, '0, 1'b1);

    // After STOP = 0 the port refuses core accesses until STOPPED has fallen.
    reg_write_ok(REG_CONTROL, 32'h0);
    reg_expect_refusal(1'b0, REG_LINES_DONE, '0, 1'b1);
    wait_status(32'h1, 32'h0, 200, "STOPPED low after the restart");
    expect_value(REG_LINES_DONE, 32'd0);

    // STOP = 1 then STOP = 0 before the core answers: the last value wins
    reg_write_ok(REG_CONTROL, 32'h2);
    reg_write_ok(REG_CONTROL, 32'h0);
    wait_status(32'h21, 32'h0, 200, "STOPPED low after a cancelled stop");
    repeat (30)
      @(posedge clk_reg);
    read_status(status);
    if (status[0])
      fail("STOPPED rose after STOP was written back to 0");
    expect_value(REG_LINES_DONE, 32'd0);
    reg_write_ok(REG_CONTROL, 32'h2);
    reg_write_ok(REG_CONTROL, 32'h0);
    reg_write_ok(REG_CONTROL, 32'h2);
    wait_status(32'h1, 32'h1, 200, "STOPPED after the last STOP = 1");
    reg_write_ok(REG_CONTROL, 32'h0);
    wait_status(32'h1, 32'h0, 200, "STOPPED low again");

    // two requests without waiting: the second is ignored and sets OVERRUN
    #(INPUT_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_LINES_DONE;
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_addr = REG_ID;
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_req = 1'b0;
    acks = 0;
    repeat (24) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acks++;
        if (reg_error === 1'b1 || reg_rdata !== 32'd0)
          fail($sformatf("the first of two requests answered %b %h", reg_error, reg_rdata));
      end
    end
    if (acks != 1)
      fail($sformatf("two overlapping requests got %0d answers, expected 1", acks));
    if (!overrun_seen)
      fail("the bench did not see the overlapping request");
    read_status(status);
    if (!status[6])
      fail("STATUS.OVERRUN is not set after an overlapping request");
    reg_write_ok(REG_STATUS, 32'h0000_007f);
    expect_value(REG_STATUS, 32'd0);

    // soft resets show in STATUS, and core accesses are refused while CORE is set
    reg_write_ok(REG_SOFT_RESET, 32'h1);
    core_reset_begins(1'b1);
    core_soft_window = 1'b1;
    reg_expect_refusal(1'b0, REG_LINES_DONE, '0, 1'b1);
    wait_status(32'h2, 32'h2, 50, "STATUS.CORE_RESET");
    xfer_window = 1'b1;
    xfer_window_edges = 1000000;
    pix_reset_begins();
    ifm_in_reset = 1'b1;
    ifm_realign_from = $realtime;
    ifm_realign_until = 1.0e18;
    reg_write_ok(REG_SOFT_RESET, 32'hf);
    reg_expect_refusal(1'b0, REG_LINES_DONE, '0, 1'b1);
    wait_status(32'h1e, 32'h1e, 50, "all reset bits of STATUS");
    reg_write_ok(REG_SOFT_RESET, 32'h0);
    core_in_reset = 1'b0;
    wait_status(32'h3e, 32'h0, 100, "the domains out of reset and the settings resent");
    xfer_window_edges = 5;
    pix_in_reset = 1'b0;
    pix_realign_until = $realtime + 30.0 * PIX_PERIOD;
    ifm_in_reset = 1'b0;
    ifm_realign_until = $realtime + 30.0 * IFM_PERIOD;
    settle_settings();
    core_soft_window = 1'b0;
    expect_value(REG_LINES_DONE, 32'd0);

    // one frame with the rough table and the settings above
    set_run(1'b1);
    start_stage(line_time(128), 1.0);
    @(posedge clk_pix);
    frame = new_frame(128, 5);
    send_frame(frame);
    pix_wait(40);

    // a held output line against a settings set and coefficient loads
    scene_settings_hold();
    scene_run_clear();
    closing_checks();
  endtask

  // reset scenes, each in the middle of a frame of traffic

  // the pixel side, then a frame start in the first cycle after the reset ends
  task automatic scene_pix_reset(int line_pixels, int frame_lines, int cycles);
    frame_record cut_frame;
    frame_record next_frame;
    cut_frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(cut_frame);
    join_none
    wait_for_pixel(cut_frame, frame_lines / 2, line_pixels / 3);
    pix_abort = 1'b1;
    pulse_pin_offering("pix", cycles);
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_abort = 1'b0;
    next_frame = new_frame(line_pixels, frame_lines);
    send_frame(next_frame);
    pix_wait(40);
  endtask

  // the interferometer side; samples offered during the reset must be ignored and
  // the one offered in the first cycle after it must be taken
  task automatic scene_ifm_reset(int line_pixels, int frame_lines, int cycles);
    frame_record frame;
    frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_for_pixel(frame, 1, line_pixels / 2);
    ifm_quiet = 1'b1;
    repeat (3)
      @(posedge clk_ifm);
    #(IFM_PERIOD * 0.3);
    assert_pin("ifm");
    ifm_override = 1'b1;
    ifm_override_x = shadow[REG_X_ORIGIN] + 32'h0064_0000;
    ifm_override_y = shadow[REG_Y_ORIGIN] + 32'h0123_4567;
    ifm_quiet = 1'b0;
    repeat (cycles)
      @(posedge clk_ifm);
    #(IFM_PERIOD * 0.3);
    release_pin("ifm");
    @(posedge clk_ifm);
    #(IFM_PERIOD * 0.3);
    ifm_override_x = shadow[REG_X_ORIGIN] + 32'h0003_4000;
    ifm_override_y = stage_y($realtime) + 32'h0000_5000;
    ifm_valid_percent = 100;
    @(posedge clk_ifm);
    #(IFM_PERIOD * 0.3);
    ifm_quiet = 1'b1;
    ifm_valid_percent = 95;

    // the next line start must take the single sample
    wait_for_pixel(frame, 3, 2);
    repeat (8)
      @(posedge clk_ifm);
    ifm_override = 1'b0;
    ifm_quiet = 1'b0;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_wait(40);
  endtask

  // the core, with a core access in the first clk_reg cycle after the reset ends
  task automatic scene_core_reset(int line_pixels, int frame_lines, int cycles, bit pixels_stopped);
    frame_record frame;
    logic [31:0] value;
    bit refused;
    int latency;
    frame = new_frame(line_pixels, frame_lines);
    if (pixels_stopped) begin
      pix_clock_holds++;
      pulse_pin("core", cycles);
    end else begin
      @(posedge clk_pix);
      fork
        send_frame(frame);
      join_none
      wait_for_pixel(frame, frame_lines / 2, line_pixels / 2);
      pulse_pin("core", cycles);
    end
    @(posedge clk_reg);
    reg_access(1'b0, REG_LINES_DONE, '0, value, refused, latency);
    if (!refused && value != 32'd0)
      fail($sformatf("LINES_DONE reads %0d just after a core reset", value));
    if (refused && latency != 1)
      fail($sformatf("a core access after the core reset was refused after %0d cycles", latency));
    settle_settings();
    if (pixels_stopped) begin
      pix_clock_holds--;
      @(posedge clk_pix);
      send_frame(frame);
    end else begin
      while (pix_frame_active >= 0)
        @(posedge clk_pix);
    end
    pix_wait(40);
  endtask

  // the register port; its settings return to reset values and RUN falls
  task automatic scene_reg_reset(int line_pixels, int frame_lines, int cycles);
    frame_record frame;
    logic [31:0] saved[256];
    logic [31:0] value;
    bit refused;
    int latency;
    frame = new_frame(line_pixels, frame_lines);
    saved = shadow;
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_for_pixel(frame, frame_lines / 2, 40);
    frame.lenient = 1'b1;
    frame.lenient_edge = edge_count;
    model_unsure = 1'b1;

    // a core read still open when the port enters reset is abandoned without an answer
    @(posedge clk_reg);
    fork
      reg_access(1'b0, REG_LINES_DONE, '0, value, refused, latency);
      begin
        @(posedge clk_reg);
        reg_abort = 1'b1;
        pulse_pin_offering("reg", cycles);
      end
    join
    reg_abort = 1'b0;
    reg_read_ok(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after the register reset", value));

    // The reset settings cannot be acknowledged yet, so a load is refused. Their
    // RUN = 0 gives up the frame, so no later line of it may start.
    reg_expect_refusal(1'b1, REG_COEF_DATA, coef_words[0], 1'b0);
    expect_value(REG_CONTROL, 32'd0);
    expect_value(REG_LINE_PIXELS, 32'd1024);
    settle_settings();
    frame.abandon_edge = edge_count;
    frame.abandon_late_edge = edge_count;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    @(posedge clk_reg);
    configure(int'(saved[REG_LINE_PIXELS]), int'(saved[REG_FRAME_LINES]), saved[REG_X0], saved[REG_PITCH],
              saved[REG_GAIN_P], saved[REG_GAIN_V], saved[REG_GAIN_D], saved[REG_GAIN_PITCH],
              saved[REG_MAX_AGE]);
    reg_write_ok(REG_X_ORIGIN, saved[REG_X_ORIGIN]);
    reg_write_ok(REG_Y_ORIGIN, saved[REG_Y_ORIGIN]);
    set_run(1'b1);
    model_unsure = 1'b0;
    pix_wait(40);
  endtask

  task automatic scene_xfer_reset(int cycles);
    pulse_pin("xfer", cycles);
    repeat (10)
      @(posedge clk_xfer);
  endtask

  // Soft resets through SOFT_RESET. The bits stay set for hold + 1 clk_reg cycles,
  // and a core access while CORE is set needs hold to be 3 or more.
  task automatic soft_pulse(logic [3:0] bits, int hold);
    int idle;
    reg_write_ok(REG_SOFT_RESET, {28'd0, bits});
    idle = hold - 1;
    if ((bits & 4'h1) != 0 && hold >= 3) begin
      reg_expect_refusal(1'b0, REG_LINES_DONE, '0, 1'b1);
      idle = hold - 3;
    end
    repeat (idle)
      @(posedge clk_reg);
    reg_write_ok(REG_SOFT_RESET, 32'd0);
  endtask

  task automatic scene_soft_resets(int line_pixels, int frame_lines, int pix_hold, int ifm_hold, int core_hold);
    frame_record frame;
    frame_record next_frame;

    // pixel side, mid-line
    frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_for_pixel(frame, 2, line_pixels / 2);
    pix_abort = 1'b1;
    @(posedge clk_reg);
    pix_reset_begins();
    soft_pulse(4'h2, pix_hold);
    wait_status(32'h4, 32'h0, 50, "STATUS.PIX_RESET low");
    pix_in_reset = 1'b0;
    pix_realign_until = $realtime + 30.0 * PIX_PERIOD;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_abort = 1'b0;
    next_frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(next_frame);
    join_none

    // interferometer side, with no sample in flight
    wait_for_pixel(next_frame, 1, 10);
    ifm_quiet = 1'b1;
    repeat (3)
      @(posedge clk_ifm);
    @(posedge clk_reg);
    ifm_in_reset = 1'b1;
    ifm_realign_from = $realtime;
    ifm_realign_until = 1.0e18;
    ifm_held = 1'b0;
    soft_pulse(4'h4, ifm_hold);
    wait_status(32'h8, 32'h0, 50, "STATUS.IFM_RESET low");
    repeat (2)
      @(posedge clk_ifm);
    ifm_in_reset = 1'b0;
    ifm_realign_until = $realtime + 30.0 * IFM_PERIOD;
    ifm_quiet = 1'b0;

    // pass-through
    xfer_window = 1'b1;
    xfer_window_edges = 1000000;
    soft_pulse(4'h8, 2);
    wait_status(32'h10, 32'h0, 50, "STATUS.XFER_RESET low");
    xfer_window_edges = 5;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_wait(40);

    // core, mid-line
    frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_for_pixel(frame, frame_lines / 2, line_pixels / 2);
    @(posedge clk_reg);
    core_reset_begins(1'b1);
    core_soft_window = 1'b1;
    soft_pulse(4'h1, core_hold);
    settle_settings();
    core_in_reset = 1'b0;
    core_release_edge = edge_count;
    repeat (10)
      @(posedge clk_core);
    core_soft_window = 1'b0;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_wait(40);
  endtask

  task automatic normal_frame(int line_pixels, int frame_lines);
    frame_record frame;
    frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    send_frame(frame);
    pix_wait(40);
  endtask

  // pixel and interferometer resets while the core is stopped
  task automatic scene_resets_while_stopped(int line_pixels, int frame_lines);
    frame_record frame;
    frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_for_pixel(frame, 2, line_pixels / 2);
    pix_clock_holds++;
    core_stop_begin();
    pix_abort = 1'b1;
    pix_clock_holds--;
    pulse_pin("pix", 5);
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_abort = 1'b0;
    ifm_quiet = 1'b1;
    repeat (3)
      @(posedge clk_ifm);
    pulse_pin("ifm", 5);
    ifm_quiet = 1'b0;
    repeat (4)
      @(posedge clk_ifm);
    core_stop_end();
    normal_frame(line_pixels, frame_lines);
  endtask

  // every domain alone in mid-traffic, by pin and by SOFT_RESET
  task automatic test_resets();
    pix_idle_percent = 5;
    line_gap = 24;
    initial_reset(5);
    bring_up(256, 8, 32'h0001_0000, 32'h3f_0000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192, 1'b0, 1.0);
    normal_frame(256, 8);
    scene_pix_reset(256, 8, 5);
    scene_ifm_reset(256, 8, 5);
    scene_core_reset(256, 8, 6, 1'b0);
    scene_core_reset(256, 8, 6, 1'b1);
    scene_resets_while_stopped(256, 8);
    scene_reg_reset(256, 8, 5);
    scene_xfer_reset(5);
    scene_soft_resets(256, 8, 3, 6, 3);
    normal_frame(256, 8);
    closing_checks();
  endtask

  // one domain alone, for the four-state script
  task automatic test_reset_alone();
    pix_idle_percent = 5;
    line_gap = 20;
    initial_reset(4);
    bring_up(128, 4, 32'd0, 32'h40_0000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192, 1'b0, 1.0);
    normal_frame(128, 4);
    case (domain_name)
      "core": scene_core_reset(128, 4, 4, 1'b0);
      "pix": scene_pix_reset(128, 4, 4);
      "ifm": scene_ifm_reset(128, 4, 4);
      "reg": scene_reg_reset(128, 4, 4);
      "xfer": scene_xfer_reset(4);
      default: fail($sformatf("no domain %s", domain_name));
    endcase
    normal_frame(128, 4);
    closing_checks();
  endtask

  // minimum-length resets from a random start, together and alone
  task automatic test_reset_short();
    logic [31:0] saved[256];
    pix_idle_percent = 5;
    line_gap = 20;
    initial_reset(4);
    bring_up(128, 5, 32'h0000_8000, 32'h41_0000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192, 1'b0, 1.0);
    normal_frame(128, 5);
    scene_pix_reset(128, 5, 4);
    scene_ifm_reset(128, 5, 4);
    scene_core_reset(128, 5, 4, 1'b0);
    scene_xfer_reset(4);
    scene_reg_reset(128, 5, 4);
    scene_soft_resets(128, 5, 1, 4, 1);
    scene_soft_resets(128, 5, 1, 4, 3);

    // all pins together at their minimum length
    saved = shadow;
    drain(2000, 100000);
    fork
      pulse_pin("core", 4);
      pulse_pin("pix", 4);
      pulse_pin("ifm", 4);
      pulse_pin("reg", 4);
      pulse_pin("xfer", 4);
    join
    @(posedge clk_reg);
    settle_settings();
    configure(int'(saved[REG_LINE_PIXELS]), int'(saved[REG_FRAME_LINES]), saved[REG_X0], saved[REG_PITCH],
              saved[REG_GAIN_P], saved[REG_GAIN_V], saved[REG_GAIN_D], saved[REG_GAIN_PITCH],
              saved[REG_MAX_AGE]);
    set_run(1'b1);
    normal_frame(128, 5);
    closing_checks();
  endtask

  // rst_core_n in each core cycle of a register transfer, after odd and even counts,
  // SOFT_RESET.CORE ahead of a load, as an overrun and after a settings set, then the
  // reg, pix, ifm and xfer resets, by pin and SOFT_RESET, swept across their own
  // crossings
  task automatic test_reset_transfer();
    logic [31:0] value;
    logic [31:0] read_data;
    bit refused;
    int latency;
    int kind;
    realtime answered;
    realtime asserted;
    int refusals;
    refusals = 0;
    pix_idle_percent = 5;
    line_gap = 20;
    initial_reset(4);
    configure(128, 4, 32'h0000_4000, 32'h40_8000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192);
    interpolation_table(table_words);
    load_table();

    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1)
        reg_read_ok(REG_LINES_DONE, value);
      for (int offset = 0; offset < 44; offset++) begin
        kind = offset % 3;
        if (kind == 1)
          reg_write_ok(REG_COEF_INDEX, 32'(offset));
        @(posedge clk_reg);
        fork
          begin
            case (kind)
              0: reg_access(1'b0, REG_LINES_DONE, '0, read_data, refused, latency);
              1: reg_access(1'b1, REG_COEF_DATA, table_words[offset], read_data, refused, latency);
              default: reg_access(1'b1, REG_X0, 32'h0000_4000 + 32'(offset), read_data, refused, latency);
            endcase
            answered = $realtime;
          end
          begin
            @(posedge clk_reg);
            repeat (offset)
              @(posedge clk_core);
            #(core_period * 0.3);
            assert_pin("core");
            asserted = $realtime;
            repeat (4)
              @(posedge clk_core);
            #(core_period * 0.3);
            release_pin("core");
          end
        join
        if (refused)
          refusals++;
        if (kind == 2) begin
          if (refused)
            fail("a settings write was refused during a core reset");
          else
            shadow_write(REG_X0, 32'h0000_4000 + 32'(offset));
        end
        // A core access still open three clk_reg cycles after the core entered reset
        // must end with reg_error.
        if (kind != 2 && !refused && answered - asserted > 3.0 * REG_PERIOD)
          fail($sformatf("a core access open across a core reset (offset %0d) ended without reg_error", offset));
        if (kind == 0 && !refused && read_data != 32'd0)
          fail($sformatf("LINES_DONE read %0d across a core reset", read_data));
        if (latency > 12)
          fail($sformatf("an access across a core reset was answered after %0d cycles", latency));
        while (core_in_reset)
          @(posedge clk_reg);
        settle_settings();

        // the next access is answered once, with fresh data
        expect_value(REG_LINES_DONE, 32'd0);
        if (kind == 1) begin
          reg_write_ok(REG_COEF_INDEX, 32'(offset));
          reg_write_ok(REG_COEF_DATA, table_words[offset]);
        end
      end
    end

    note($sformatf("%0d of %0d accesses across a core reset ended with reg_error", refusals, 2 * 44));

    // SOFT_RESET.CORE, then a load 0 to 6 clk_reg cycles after the bit clears
    for (int offset = 0; offset < 7; offset++)
      sweep_core_soft(offset);

    // SOFT_RESET.CORE written 1 to 4 cycles into a core read and into a load
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 1; offset < 5; offset++)
        sweep_core_soft_overrun(kind, offset);
    table_whole_frame();

    // rst_reg_n across the same transfers
    for (int sweep_kind = 0; sweep_kind < 3; sweep_kind++)
      for (int offset = 0; offset < 10; offset++)
        sweep_reg_reset(sweep_kind, offset);

    start_stage(line_time(128), 1.0);
    sweep_core_soft_settings_all();

    // RUN cleared during SOFT_RESET.CORE, then a frame start 10 to 190 ns after it
    for (int offset = 0; offset < 10; offset++)
      for (int extra = 0; extra < 2; extra++)
        sweep_core_soft_run_clear(offset, extra[0]);

    reg_write_ok(REG_X0, 32'h0000_4000);
    set_run(1'b1);
    start_stage(line_time(128), 1.0);
    normal_frame(128, 4);

    // rst_pix_n across one pixel's crossing, which ends three core edges after the
    // pointer changes at the next clk_pix edge
    for (int offset = 0; offset < 6; offset++)
      sweep_pix_reset(128, 4, offset);

    // SOFT_RESET.PIX set 0 to 70 ns after a pixel's clk_pix edge, in 10 ns steps
    for (int offset = 0; offset < 7; offset++)
      sweep_pix_soft(128, 4, offset);

    // rst_ifm_n across one sample's crossing, from its clk_ifm edge to three core
    // edges past the pointer change
    for (int offset = 0; offset < 9; offset++)
      sweep_ifm_reset(128, 4, offset, 1'b0);

    // SOFT_RESET.IFM set 0 to 120 ns after a sample's clk_ifm edge, in 10 ns steps
    for (int offset = 0; offset < 12; offset++)
      sweep_ifm_reset(128, 4, offset, 1'b1);
    scene_ifm_kept(128, 4);

    // the last pixel of a frame withheld, then a pixel reset
    scene_pix_last_pixel(128, 4, 1'b0);
    scene_pix_last_pixel(128, 4, 1'b1);
    scene_pix_reset_idle(128, 4);

    sweep_pix_frame_starts();

    scene_xfer_sweeps(128, 4);
    normal_frame(128, 4);
    closing_checks();
  endtask

  // SOFT_RESET.CORE for its minimum of two clk_reg cycles, then a coefficient load
  // that changes a word, the given number of cycles after the bit clears. While the
  // port confirms the core reset the load must end with reg_error at once and write
  // nothing, and otherwise it must be written. The check frame shows which.
  task automatic sweep_core_soft(int offset);
    logic [31:0] read_data;
    bit refused;
    int latency;
    reg_write_ok(REG_COEF_INDEX, 32'(64 + offset));
    @(posedge clk_reg);
    core_reset_begins(1'b1);
    core_soft_window = 1'b1;
    reg_write_ok(REG_SOFT_RESET, 32'h1);
    reg_write_ok(REG_SOFT_RESET, 32'h0);
    repeat (offset)
      @(posedge clk_reg);
    reg_access(1'b1, REG_COEF_DATA, table_words[65 + offset], read_data, refused, latency);
    if (refused && latency != 1)
      fail($sformatf("a load %0d cycles after a core soft reset was refused after %0d cycles", offset, latency));
    if (!refused)
      shadow_write(REG_COEF_DATA, table_words[65 + offset]);
    settle_settings();
    core_in_reset = 1'b0;
    core_release_edge = edge_count;
    repeat (10)
      @(posedge clk_core);
    core_soft_window = 1'b0;
    note($sformatf("load %0d clk_reg cycles after a core soft reset %0s", offset, refused ? "refused" : "taken"));
  endtask

  // Each load cut by a core reset rewrote its word's own value, so whether it landed
  // or not, the table must match the bench's copy. The check frame is sent before
  // any later load can repair a stray write. At pitch 1 + 1/256 every 256-pixel line
  // reads each horizontal phase once.
  task automatic table_whole_frame();
    configure(256, 4, 32'd0, 32'h40_4000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192);
    set_run(1'b1);
    start_stage(line_time(256), 1.0);
    normal_frame(256, 4);
    drain(2000, 100000);
    set_run(1'b0);
    configure(128, 4, 32'h0000_4000, 32'h40_8000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192);
  endtask

  // rst_reg_n for the minimum four cycles, asserted in each clk_reg cycle of a core
  // read, a coefficient load and a settings set, while the transfer crosses to the core
  task automatic sweep_reg_reset(int kind, int offset);
    logic [31:0] read_data;
    logic [31:0] value;
    bit refused;
    int latency;
    logic [31:0] saved[256];
    saved = shadow;
    if (kind == 1)
      reg_write_ok(REG_COEF_INDEX, 32'(offset));
    @(posedge clk_reg);
    fork
      case (kind)
        0: reg_access(1'b0, REG_LINES_DONE, '0, read_data, refused, latency);
        1: reg_access(1'b1, REG_COEF_DATA, ~table_words[offset], read_data, refused, latency);
        default: reg_access(1'b1, REG_X0, 32'h0000_4000 + 32'(offset), read_data, refused, latency);
      endcase
      begin
        @(posedge clk_reg);
        repeat (offset)
          @(posedge clk_reg);
        #(REG_PERIOD * 0.3);
        reg_abort = 1'b1;
        assert_pin("reg");
        repeat (4)
          @(posedge clk_reg);
        #(REG_PERIOD * 0.3);
        release_pin("reg");
        repeat (2)
          @(posedge clk_reg);
      end
    join
    reg_abort = 1'b0;

    // first cycle after the reset, then the core answers again with fresh data
    reg_read_ok(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after a register reset (offset %0d)", value, offset));
    settle_settings();
    expect_value(REG_LINES_DONE, 32'(done_in_epoch));
    configure(int'(saved[REG_LINE_PIXELS]), int'(saved[REG_FRAME_LINES]), saved[REG_X0], saved[REG_PITCH],
              saved[REG_GAIN_P], saved[REG_GAIN_V], saved[REG_GAIN_D], saved[REG_GAIN_PITCH],
              saved[REG_MAX_AGE]);

    // The interrupted load may or may not have landed, so only its own word is put
    // back. A load replayed after the reset would corrupt the frames that follow.
    if (kind == 1) begin
      reg_write_ok(REG_COEF_INDEX, 32'(offset));
      reg_write_ok(REG_COEF_DATA, table_words[offset]);
    end
  endtask

  // rst_pix_n for four cycles, asserted the given number of core periods after a pixel
  // edge in mid-line, then a frame start in the first cycle after the reset
  task automatic sweep_pix_reset(int line_pixels, int frame_lines, int offset);
    frame_record cut_frame;
    frame_record next_frame;
    cut_frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(cut_frame);
    join_none
    wait_for_pixel(cut_frame, 1, line_pixels / 3);
    #(real'(offset) * core_period + 0.5);
    pix_abort = 1'b1;
    assert_pin("pix");
    repeat (4)
      @(posedge clk_pix);
    #(PIX_PERIOD * 0.3);
    release_pin("pix");
    repeat (2)
      @(posedge clk_pix);
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_abort = 1'b0;
    next_frame = new_frame(line_pixels, frame_lines);
    send_frame(next_frame);
    pix_wait(40);
  endtask

  // SOFT_RESET.PIX for its minimum of two clk_reg cycles, set 10 * offset to
  // 10 * offset + 10 ns after a clk_pix edge in mid-line, then a frame start in the
  // first cycle after the reset
  task automatic sweep_pix_soft(int line_pixels, int frame_lines, int offset);
    frame_record cut_frame;
    frame_record next_frame;
    realtime pixel_edge;
    realtime set_edge;
    int tries;
    cut_frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(cut_frame);
    join_none
    wait_for_pixel(cut_frame, 1, line_pixels / 3);

    // The pixel edge is three clk_pix edges ahead, at a clk_reg phase that puts the
    // set edge in its 10 ns step.
    tries = 0;
    do begin
      @(posedge clk_pix);
      pixel_edge = $realtime + 3.0 * PIX_PERIOD;
      set_edge = reg_edge_after(pixel_edge) + real'(offset / 4) * REG_PERIOD;
      tries++;
    end while (tries < 64 && int'($floor((set_edge - pixel_edge) / 10.0)) != offset);
    if (tries >= 64)
      fail($sformatf("no clk_reg phase for pixel soft reset offset %0d", offset));
    fork
      soft_sweep_pulse("pix", 2, set_edge);
    join_none
    wait (pix_in_reset);
    wait (!pix_in_reset);
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_abort = 1'b0;
    next_frame = new_frame(line_pixels, frame_lines);
    send_frame(next_frame);
    pix_wait(40);
  endtask

  function automatic realtime reg_edge_after(realtime t);
    return last_rise[3] + $ceil((t - last_rise[3]) / REG_PERIOD) * REG_PERIOD;
  endfunction

  // SOFT_RESET.PIX or IFM set at the given clk_reg edge for the given clk_reg cycles,
  // with the bench's view of the domain following the bit
  task automatic soft_sweep_pulse(string domain, int cycles, realtime set_edge);
    while ($realtime < set_edge - REG_PERIOD - 1.0)
      @(posedge clk_reg);
    fork
      begin
        reg_write_ok(REG_SOFT_RESET, domain == "pix" ? 32'h2 : 32'h4);
        repeat (cycles - 2)
          @(posedge clk_reg);
        reg_write_ok(REG_SOFT_RESET, 32'h0);
      end
      begin
        @(posedge clk_reg);
        if (domain == "pix") begin
          pix_abort = 1'b1;
          pix_reset_begins();
        end else begin
          ifm_reset_begins();
        end
        repeat (cycles)
          @(posedge clk_reg);
        if (domain == "pix") begin
          pix_release_edges = 0;
          pix_realign_until = $realtime + 30.0 * PIX_PERIOD;
        end else begin
          ifm_reset_ends();
        end
      end
    join
  endtask

  // rst_ifm_n for four cycles, asserted the given number of core edges after the
  // clk_ifm edge that takes a sample, or SOFT_RESET.IFM set 10 * offset to
  // 10 * offset + 10 ns after it. Samples are offered during the reset, and the one
  // offered in the first cycle after it must be taken by the next line start.
  task automatic sweep_ifm_reset(int line_pixels, int frame_lines, int offset, bit by_register);
    frame_record frame;
    realtime sample_edge;
    realtime set_edge;
    int tries;
    frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_for_pixel(frame, 1, line_pixels / 3);

    // The sample edge is two clk_ifm edges ahead. The soft sweep waits for the
    // clk_reg phase that puts the set edge in its 10 ns step.
    ifm_quiet = 1'b1;
    ifm_valid_percent = 100;
    tries = 0;
    do begin
      @(posedge clk_ifm);
      #(IFM_PERIOD * 0.3);
      sample_edge = last_rise[2] + 2.0 * IFM_PERIOD;
      set_edge = reg_edge_after(sample_edge) + real'(offset / 4) * REG_PERIOD;
      tries++;
    end while (by_register && tries < 8 && int'($floor((set_edge - sample_edge) / 10.0)) != offset);
    if (by_register && tries >= 8)
      fail($sformatf("no clk_reg phase for soft reset offset %0d", offset));
    if (by_register)
      fork
        soft_sweep_pulse("ifm", 5, set_edge);
      join_none
    ifm_quiet = 1'b0;
    @(posedge clk_ifm);
    #(IFM_PERIOD * 0.3);
    ifm_quiet = 1'b1;
    @(posedge clk_ifm);

    // the reset, with samples offered throughout
    if (by_register) begin
      wait (ifm_in_reset);
    end else begin
      repeat (offset)
        @(posedge clk_core);
      #(core_period * 0.3);
      assert_pin("ifm");
    end
    ifm_override = 1'b1;
    ifm_override_x = shadow[REG_X_ORIGIN] + 32'h0050_0000 + 32'(offset);
    ifm_override_y = shadow[REG_Y_ORIGIN] + 32'h0234_5678;
    ifm_quiet = 1'b0;
    if (by_register) begin
      wait (ifm_release_edges >= 0);
    end else begin
      repeat (4)
        @(posedge clk_ifm);
      #(IFM_PERIOD * 0.3);
      release_pin("ifm");
    end

    // one sample in the first cycle after the reset
    @(posedge clk_ifm);
    #(IFM_PERIOD * 0.3);
    ifm_override_x = shadow[REG_X_ORIGIN] + 32'h0002_8000 + 32'(offset << 12);
    ifm_override_y = stage_y($realtime) + 32'h0000_3000;
    @(posedge clk_ifm);
    #(IFM_PERIOD * 0.3);
    ifm_quiet = 1'b1;
    ifm_valid_percent = 95;

    wait_for_pixel(frame, 3, 2);
    repeat (8)
      @(posedge clk_ifm);
    ifm_override = 1'b0;
    ifm_quiet = 1'b0;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_wait(40);
  endtask

  // CONTROL.RUN = 1 sent as a settings set, then SOFT_RESET.CORE for two clk_reg
  // cycles, set the given number of cycles after the write's answer. The port must
  // send the set again after the reset, so the next frame is produced whole with the
  // X0 written before it.
  int settings_reset_offsets[int];

  task automatic sweep_core_soft_settings(int offset);
    longint sent_edge;
    int first;
    reg_write_ok(REG_X0, 32'h0000_4000 + 32'(offset << 13));
    settle_settings();
    @(posedge clk_reg);
    reg_write_ok(REG_CONTROL, 32'h1);
    sent_edge = edge_count;
    repeat (offset)
      @(posedge clk_reg);
    core_reset_begins(1'b1);
    core_soft_window = 1'b1;
    reg_write_ok(REG_SOFT_RESET, 32'h1);
    settings_reset_offsets[int'(edge_count - sent_edge)] = 1;
    reg_write_ok(REG_SOFT_RESET, 32'h0);
    settle_settings();
    core_in_reset = 1'b0;
    core_release_edge = edge_count;
    repeat (10)
      @(posedge clk_core);
    core_soft_window = 1'b0;
    first = out_lines.size();
    normal_frame(128, 4);
    drain(200, 20000);
    if (out_lines.size() - first != 4)
      fail($sformatf("%0d output lines of the frame after SOFT_RESET.CORE met a settings set (offset %0d), expected 4",
                     out_lines.size() - first, offset));
    set_run(1'b0);
  endtask

  // 0 to 6 clk_reg cycles, twice, at whatever core phases the runs reach
  task automatic sweep_core_soft_settings_all();
    string offsets;
    for (int round = 0; round < 2; round++)
      for (int offset = 0; offset < 7; offset++)
        sweep_core_soft_settings(offset);
    offsets = "";
    foreach (settings_reset_offsets[edges])
      offsets = {offsets, $sformatf(" %0d", edges)};
    note($sformatf("SOFT_RESET.CORE written%s core cycles after a settings set", offsets));
  endtask

  // RUN = 0 written while SOFT_RESET.CORE holds the core, after a set with RUN = 1,
  // and a frame start offered 10 + 20 * offset ns after the bit clears. The core
  // holds RUN = 0 from the reset on, so the frame must be discarded. The extra set
  // flips the port's settings toggle, so both of its levels meet the reset.
  task automatic sweep_core_soft_run_clear(int offset, bit extra_set);
    frame_record frame;
    realtime clear_edge;
    set_run(1'b1);
    if (extra_set) begin
      reg_write_ok(REG_MAX_AGE, shadow[REG_MAX_AGE]);
      settle_settings();
    end
    frame = new_frame(128, 4);
    if (verbose)
      note($sformatf("core soft reset clearing RUN, offset %0d, frame %0d", offset, frame.number));
    @(posedge clk_reg);
    core_reset_begins(1'b1);
    core_soft_window = 1'b1;
    reg_write_ok(REG_SOFT_RESET, 32'h1);
    reg_write_ok(REG_CONTROL, 32'h0);
    clear_edge = $realtime + REG_PERIOD;
    fork
      reg_write_ok(REG_SOFT_RESET, 32'h0);
      begin
        #(clear_edge + 10.0 + 20.0 * real'(offset) - PIX_PERIOD - $realtime);
        @(posedge clk_pix);
        send_frame_part(frame, 0, 16);
      end
    join
    settle_settings();
    core_in_reset = 1'b0;
    core_release_edge = edge_count;
    repeat (10)
      @(posedge clk_core);
    core_soft_window = 1'b0;
    frame.accepted = ANSWER_NO;
  endtask

  // SOFT_RESET.CORE written while a core read or load is still open is an overrun.
  // It is ignored, the access is answered as usual and STATUS.OVERRUN is set.
  task automatic sweep_core_soft_overrun(int kind, int offset);
    logic [31:0] read_data;
    logic [31:0] status;
    bit refused;
    int latency;
    if (kind == 1)
      reg_write_ok(REG_COEF_INDEX, 32'(offset));
    @(posedge clk_reg);
    fork
      if (kind == 0)
        reg_access(1'b0, REG_LINES_DONE, '0, read_data, refused, latency);
      else
        reg_access(1'b1, REG_COEF_DATA, table_words[offset], read_data, refused, latency);
      begin
        @(posedge clk_reg);
        repeat (offset - 1)
          @(posedge clk_reg);
        #(INPUT_DELAY + 0.5);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_SOFT_RESET;
        reg_wdata = 32'h1;
        @(posedge clk_reg);
        #(INPUT_DELAY);
        reg_req = 1'b0;
      end
    join
    if (latency <= offset)
      fail($sformatf("the core access was answered after %0d cycles, before the overrun at %0d", latency, offset));
    if (refused)
      fail($sformatf("a core access with SOFT_RESET.CORE written %0d cycles into it was refused", offset));
    else if (kind == 1)
      shadow_write(REG_COEF_DATA, table_words[offset]);
    if (kind == 0 && !refused && read_data != 32'(done_in_epoch))
      fail($sformatf("LINES_DONE read %0d with an overrun, expected %0d", read_data, done_in_epoch));
    expect_value(REG_SOFT_RESET, 32'h0);
    read_status(status);
    if (!status[6] || status[1])
      fail($sformatf("STATUS is %h after SOFT_RESET.CORE as an overrun, expected OVERRUN alone", status));
    reg_write_ok(REG_STATUS, 32'h40);
    read_status(status);
    if (status[6])
      fail("STATUS.OVERRUN did not clear");
    expect_value(REG_LINES_DONE, 32'(done_in_epoch));
  endtask

  // a frame up to, but not including, one pixel
  task automatic send_frame_part(frame_record frame, int stop_line, int stop_column);
    pix_frame_active = frame.number;
    for (int line = 0; line <= stop_line; line++) begin
      if (line > 0)
        pix_wait(line_gap);
      pix_line_active = line;
      for (int column = 0; column < (line == stop_line ? stop_column : frame.line_pixels); column++) begin
        #(INPUT_DELAY);
        pix_column_active = column;
        pix_valid = 1'b1;
        pix_line_start = column == 0;
        pix_frame_start = column == 0 && line == 0;
        pix_data = frame.pixels[line * frame.line_pixels + column];
        drive_line = frame.lines[line];
        drive_column = column;
        drive_frame_start = column == 0 && line == 0;
        if (column == 0)
          frame.lines_sent = line + 1;
        @(posedge clk_pix);
      end
    end
    pix_idle();
    pix_line_active = -1;
    pix_column_active = -1;
    pix_frame_active = -1;
  endtask

  // A frame that lacks only its last pixel when rst_pix_n falls, well after the
  // other pixels have crossed. The last line is cut, so it is damaged and every
  // output line that reads it is flagged.
  task automatic scene_pix_last_pixel(int line_pixels, int frame_lines, bit by_register);
    frame_record cut_frame;
    cut_frame = new_frame(line_pixels, frame_lines);
    if (verbose)
      note($sformatf("pixel reset before the last pixel of frame %0d", cut_frame.number));
    @(posedge clk_pix);
    send_frame_part(cut_frame, frame_lines - 1, line_pixels - 1);
    pix_wait(8);
    if (by_register) begin
      soft_sweep_pulse("pix", 2, reg_edge_after($realtime + 50.0));
      wait (!pix_in_reset);
      pix_abort = 1'b0;
    end else begin
      pulse_pin("pix", 4);
    end
    normal_frame(line_pixels, frame_lines);
  endtask

  // rst_pix_n for four cycles, asserted from one core period before the clk_pix edge
  // that samples a frame start to seven after it, across the crossing of its pointer
  // and line-start toggle, or SOFT_RESET.PIX set 10 * offset to 10 * offset + 10 ns
  // after that edge. A frame start follows in the first cycle after the reset.
  int cut_frame_outcomes[int];

  task automatic sweep_pix_frame_start(int line_pixels, int frame_lines, int offset, bit by_register);
    frame_record cut_frame;
    frame_record next_frame;
    realtime start_edge;
    realtime set_edge;
    int tries;
    int first;
    int starts;
    first = out_lines.size();
    cut_frame = new_frame(line_pixels, frame_lines);
    if (verbose)
      note($sformatf("pixel reset across the start of frame %0d, offset %0d, soft %0d", cut_frame.number, offset,
                     by_register));
    tries = 0;
    do begin
      @(posedge clk_pix);
      start_edge = $realtime + 4.0 * PIX_PERIOD;
      set_edge = reg_edge_after(start_edge + 10.0 * real'(offset));
      tries++;
    end while (by_register && tries < 64 && set_edge - start_edge >= 10.0 * real'(offset + 1));
    if (by_register && tries >= 64)
      fail($sformatf("no clk_reg phase for frame-start soft reset offset %0d", offset));
    if (by_register)
      fork
        soft_sweep_pulse("pix", 2, set_edge);
      join_none
    repeat (3)
      @(posedge clk_pix);
    fork
      send_frame(cut_frame);
    join_none
    if (by_register) begin
      wait (pix_in_reset);
      wait (!pix_in_reset);
    end else begin
      #(PIX_PERIOD + real'(offset) * core_period + 0.5);
      pix_abort = 1'b1;
      assert_pin("pix");
      repeat (4)
        @(posedge clk_pix);
      #(PIX_PERIOD * 0.3);
      release_pin("pix");
      repeat (2)
        @(posedge clk_pix);
    end
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_abort = 1'b0;
    next_frame = new_frame(line_pixels, frame_lines);
    send_frame(next_frame);
    pix_wait(40);

    // Whether the cut frame's start crossed before the realignment is free. If the
    // east port shows one frame start, the cut frame was dropped whole.
    drain(200, 20000);
    starts = 0;
    for (int i = first; i < out_lines.size(); i++)
      if (out_lines[i].frame_start)
        starts++;
    if (starts == 1)
      cut_frame.accepted = ANSWER_NO;
    cut_frame_outcomes[starts]++;
  endtask

  // rst_pix_n in line 2 of a frame, and then clk_pix stops. The reset ends the frame,
  // so its lines 0 to 2 must leave the east port, flagged, within the line time limit
  // of each while clk_pix stays stopped.
  task automatic scene_pix_reset_idle(int line_pixels, int frame_lines);
    frame_record cut_frame;
    int first;
    int waited;
    drain(200, 20000);
    first = out_lines.size();
    cut_frame = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(cut_frame);
    join_none
    wait_for_pixel(cut_frame, 2, line_pixels / 2);
    pix_abort = 1'b1;
    pulse_pin("pix", 4);
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_abort = 1'b0;
    pix_clock_holds++;
    waited = 0;
    while (out_lines.size() - first < 3 && waited < 3 * 1100 + 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (out_lines.size() - first != 3)
      fail($sformatf("%0d output lines of a frame cut by a pixel reset left while clk_pix was stopped, expected 3",
                     out_lines.size() - first));
    else
      note($sformatf("a frame cut by a pixel reset left the east port %0d cycles after the reset", waited));
    pix_clock_holds--;
    normal_frame(line_pixels, frame_lines);
  endtask

  // rst_pix_n and SOFT_RESET.PIX across the crossing of a frame start
  task automatic sweep_pix_frame_starts();
    for (int by_register = 0; by_register < 2; by_register++)
      for (int offset = -1; offset < 8; offset++)
        sweep_pix_frame_start(128, 4, offset, by_register[0]);
    note($sformatf("pixel resets across a frame start: %0d cut frames dropped whole, %0d produced",
                   cut_frame_outcomes.exists(1) ? cut_frame_outcomes[1] : 0,
                   cut_frame_outcomes.exists(2) ? cut_frame_outcomes[2] : 0));
  endtask

  // rst_ifm_n or SOFT_RESET.IFM in each line but the last, with no sample in flight
  // and none offered until the next line start, which must take the newest sample
  // from before the reset
  task automatic scene_ifm_kept(int line_pixels, int frame_lines);
    frame_record frame;
    frame = new_frame(line_pixels, frame_lines);
    if (verbose)
      note($sformatf("interferometer resets keeping the newest sample, frame %0d", frame.number));
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    for (int line = 0; line < frame_lines - 1; line++) begin
      wait_for_pixel(frame, line, line_pixels / 4);
      ifm_quiet = 1'b1;
      repeat (3)
        @(posedge clk_ifm);
      if (line % 2 == 0) begin
        pulse_pin("ifm", 4);
      end else begin
        soft_sweep_pulse("ifm", 5, reg_edge_after($realtime + 50.0));
        wait (!ifm_in_reset);
      end
      wait_for_pixel(frame, line + 1, 2);
      repeat (4)
        @(posedge clk_ifm);
      ifm_quiet = 1'b0;
    end
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    pix_wait(40);
  endtask

  // Exact pass-through check around xfer resets. A stage captures at an edge only
  // once the synchronized reset has been high since the edge before, and the control
  // bits read 0 until both stages have captured again. Data is never reset.
  bit xfer_exact = 1'b0;
  bit xfer_reset_level = 1'b0;
  int xfer_free_edges = 2;
  int xfer_captures = 2;
  int xfer_exact_edges = 0;
  logic [135:0] xfer_exact_history[2] = '{'0, '0};

  always @(posedge clk_xfer) begin : xfer_exact_check
    if (xfer_exact) begin
      xfer_exact_edges++;
      if (xfer_out_data !== xfer_exact_history[1][127:0])
        fail($sformatf("xfer_out_data is %h around an xfer reset, expected %h", xfer_out_data,
                       xfer_exact_history[1][127:0]));
      if (xfer_out_ctrl !== (xfer_captures >= 2 ? xfer_exact_history[1][135:128] : 8'd0))
        fail($sformatf("xfer_out_ctrl is %h around an xfer reset, expected %h after %0d captures", xfer_out_ctrl,
                       xfer_captures >= 2 ? xfer_exact_history[1][135:128] : 8'd0, xfer_captures));
    end
    xfer_exact_history[1] = xfer_exact_history[0];
    xfer_exact_history[0] = {xfer_in_ctrl, xfer_in_data};
    if (xfer_reset_level) begin
      xfer_free_edges = 0;
      xfer_captures = 0;
    end else begin
      xfer_captures = xfer_free_edges < 2 ? 0 : xfer_captures < 2 ? xfer_captures + 1 : 2;
      if (xfer_free_edges < 2)
        xfer_free_edges++;
    end
  end

  function automatic void xfer_reset_enters();
    xfer_reset_level = 1'b1;
    xfer_captures = 0;
  endfunction

  // rst_xfer_n held across exactly four clk_xfer edges, asserted and released
  // 0.5 + offset ns after an edge
  task automatic sweep_xfer_reset(int offset);
    @(posedge clk_xfer);
    #(0.5 + real'(offset));
    assert_pin("xfer");
    xfer_reset_enters();
    repeat (4)
      @(posedge clk_xfer);
    #(0.5 + real'(offset));
    release_pin("xfer");
    xfer_reset_level = 1'b0;
    repeat (6)
      @(posedge clk_xfer);
  endtask

  // SOFT_RESET.XFER for the given clk_reg cycles. Every clk_reg edge falls 1 ns
  // before a clk_xfer edge in this bench, so the soft reset has one phase.
  task automatic sweep_xfer_soft(int hold);
    @(posedge clk_reg);
    fork
      begin
        reg_write_ok(REG_SOFT_RESET, 32'h8);
        repeat (hold - 2)
          @(posedge clk_reg);
        reg_write_ok(REG_SOFT_RESET, 32'h0);
      end
      begin
        @(posedge clk_reg);
        xfer_reset_enters();
        xfer_window = 1'b1;
        xfer_window_edges = 1000000;
        repeat (hold)
          @(posedge clk_reg);
        xfer_reset_level = 1'b0;
        xfer_window_edges = 6;
      end
    join
    wait_status(32'h10, 32'h0, 50, "STATUS.XFER_RESET low");
    repeat (6)
      @(posedge clk_xfer);
  endtask

  // the xfer sweeps while a frame passes through the rest of the block
  task automatic scene_xfer_sweeps(int line_pixels, int frame_lines);
    @(posedge clk_xfer);
    xfer_exact = 1'b1;
    fork
      normal_frame(line_pixels, frame_lines);
      begin
        for (int offset = 0; offset < 10; offset++)
          sweep_xfer_reset(offset);
        sweep_xfer_soft(2);
        sweep_xfer_soft(3);
      end
    join
    xfer_exact = 1'b0;
    note($sformatf("pass-through checked exactly at %0d clk_xfer edges around 12 xfer resets", xfer_exact_edges));
  endtask

  // directed scenes: surplus pixels, a held output line, every bank taken, RUN cleared
  task automatic set_geometry(int line_pixels, int frame_lines);
    drain(2000, 100000);
    set_run(1'b0);
    reg_write_ok(REG_LINE_PIXELS, 32'(line_pixels));
    reg_write_ok(REG_FRAME_LINES, 32'(frame_lines));
    set_run(1'b1);
  endtask

  task automatic wait_offer();
    int waited;
    waited = 0;
    while (out_valid !== 1'b1 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (out_valid !== 1'b1)
      fail("no output line was offered");
  endtask

  // Valid pixels past a line's end and ahead of the next line start are ignored,
  // after the frame's last line too, and every line still counts as whole.
  task automatic scene_long_lines();
    drain(2000, 100000);
    set_run(1'b0);
    configure(128, 6, 32'h0008_0000, 32'h40_0000, shadow[REG_GAIN_P], shadow[REG_GAIN_V], shadow[REG_GAIN_D],
              shadow[REG_GAIN_PITCH], shadow[REG_MAX_AGE]);
    set_run(1'b1);
    surplus_most = 24;
    normal_frame(128, 6);
    surplus_most = 0;
  endtask

  // Only a set that clears RUN waits for the output line in progress. MAX_AGE
  // written again with its own value sends a set that keeps RUN = 1, and the core
  // must take it while the east port still holds the frame's first line.
  task automatic scene_settings_hold();
    frame_record frame;
    logic [31:0] status;
    int lines_before;
    int polls;
    set_geometry(128, 4);
    lines_before = out_lines.size();
    ready_forced_low = 1'b1;
    frame = new_frame(128, 4);
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_offer();

    @(posedge clk_reg);
    reg_write_ok(REG_MAX_AGE, shadow[REG_MAX_AGE]);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[5] && polls < 100);
    if (status[5])
      fail("a settings set that keeps RUN = 1 waited behind the held output line");
    if (out_lines.size() != lines_before || out_open != null)
      fail("a pixel was taken while out_ready was low");

    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    ready_forced_low = 1'b0;
    pix_wait(40);
    drain(2000, 100000);
  endtask

  // The east port is held until a ten-line frame has been sent, so its first output
  // line never finishes and every line stays needed. Six lines take the six banks,
  // the other four are dropped, and the lines that need a dropped one are flagged.
  task automatic scene_bank_full(int line_pixels);
    frame_record frame;
    int first;
    set_geometry(line_pixels, 10);
    first = out_lines.size();
    ready_forced_low = 1'b1;
    frame = new_frame(line_pixels, 10);
    @(posedge clk_pix);
    send_frame(frame);
    pix_wait(200);
    if (out_valid !== 1'b1)
      fail("no output line was offered while the frame was sent");
    ready_forced_low = 1'b0;
    drain(2000, 100000);

    if (out_lines.size() - first != BANKS)
      fail($sformatf("%0d output lines with every bank taken, expected %0d", out_lines.size() - first, BANKS));
    for (int i = first; i < out_lines.size() && i < first + BANKS; i++) begin
      int last_needed;
      bit flag;
      last_needed = i - first + TAPS - 1 + TAP_FIRST;
      flag = last_needed >= BANKS;
      if (int'(out_lines[i].index) != i - first || !out_lines[i].complete || out_lines[i].interrupted != flag)
        fail($sformatf("output line %0d of %0d with every bank taken has index %0d, flag %0d, expected %0d, %0d",
                       i - first, BANKS, out_lines[i].index, out_lines[i].interrupted, i - first, flag));
    end
  endtask

  // RUN = 0 written while the east port holds the frame's first output line. The
  // core keeps RUN = 1 until that line has left the predictor, so every load in the
  // meantime ends with reg_error at once and writes nothing. Once the line is out,
  // a load is taken again, and no later line of the frame starts.
  task automatic scene_run_clear();
    frame_record frame;
    int first;
    set_geometry(128, 4);
    first = out_lines.size();
    ready_forced_low = 1'b1;
    frame = new_frame(128, 4);
    @(posedge clk_pix);
    fork
      send_frame(frame);
    join_none
    wait_offer();
    if (out_line_start !== 1'b1 || out_line_index !== 12'd0)
      fail("the first pixel offered is not pixel 0 of output line 0");

    @(posedge clk_reg);
    reg_write_ok(REG_CONTROL, 32'h0);
    reg_write_ok(REG_COEF_INDEX, 32'h0);
    for (int probe = 0; probe < 24; probe++) begin
      reg_expect_refusal(1'b1, REG_COEF_DATA, 32'h1234_5678, 1'b1);
      repeat (probe % 7)
        @(posedge clk_reg);
    end
    expect_value(REG_COEF_INDEX, 32'h0);
    expect_value(REG_LINES_DONE, 32'(done_in_epoch));
    while (pix_frame_active >= 0)
      @(posedge clk_pix);

    // The set with RUN = 0 is acknowledged once line 0 has left the predictor.
    ready_forced_low = 1'b0;
    settle_settings();
    frame.abandon_edge = edge_count;
    frame.abandon_late_edge = edge_count;
    reg_write_ok(REG_COEF_DATA, table_words[0]);
    expect_value(REG_COEF_INDEX, 32'h1);
    drain(2000, 100000);
    if (out_lines.size() != first + 1 || out_lines[out_lines.size() - 1].index != 12'd0)
      fail($sformatf("%0d output lines after RUN = 0 behind line 0, expected line 0 alone", out_lines.size() - first));
  endtask

  // Frames cut by RUN = 0, by a reg reset and by RUN = 0 inside a core stop, each
  // followed by new geometry and a whole frame. Once the core has acknowledged
  // RUN = 0, the cut frame must give no further line, and the next frame must come
  // out whole, unflagged and equal to the model.

  // the east port begins output line index
  task automatic wait_output_line(int index, string what);
    int waited;
    waited = 0;
    while (!(out_open != null && int'(out_open.index) == index) && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 40000)
      fail($sformatf("output line %0d never began %s", index, what));
  endtask

  // The core acknowledges RUN = 0 once the lines that have started have left the
  // predictor. That is at most two lines, each within the line time limit.
  task automatic wait_run_cleared(realtime since, string what);
    logic [31:0] status;
    realtime limit;
    limit = 2.0 * 1100.0 * core_period + 20.0 * REG_PERIOD;
    do
      read_status(status);
    while (status[5] && $realtime - since < limit);
    if (status[5])
      fail($sformatf("RUN = 0 %s was not acknowledged within %0.0f ns", what, limit));
    else
      note($sformatf("RUN = 0 %s acknowledged after %0.0f ns", what, $realtime - since));
    settle_settings();
  endtask

  task automatic clear_run_bounded(string what);
    realtime written;
    reg_write_ok(REG_CONTROL, {30'd0, shadow[REG_CONTROL][1], 1'b0});
    written = $realtime;
    wait_run_cleared(written, what);
  endtask

  // one frame with RUN = 1 and the geometry already written, then RUN = 0 again
  task automatic whole_frame(int line_pixels, int frame_lines, string what);
    frame_record frame;
    int first;
    int whole;
    first = out_lines.size();
    frame = new_frame(line_pixels, frame_lines);
    whole_frames.push_back(frame);
    @(posedge clk_pix);
    send_frame(frame);
    pix_wait(40);
    drain(3000, 200000);
    whole = 0;
    for (int i = first; i < out_lines.size(); i++)
      if (int'(out_lines[i].index) == i - first && out_lines[i].complete && !out_lines[i].interrupted &&
          out_lines[i].pixels.size() == line_pixels)
        whole++;
    if (whole != frame_lines || out_lines.size() - first != frame_lines)
      fail($sformatf("the %0d x %0d frame %s gave %0d lines, %0d of them whole and unflagged",
                     line_pixels, frame_lines, what, out_lines.size() - first, whole));
    clear_run_bounded($sformatf("after the %0d x %0d frame", line_pixels, frame_lines));
  endtask

  // RUN = 0 during output line cut_line, the rest of the frame sent, then the new
  // geometry and RUN = 1
  task automatic scene_cut_by_run(int line_pixels, int frame_lines, int cut_line, int next_pixels,
                                  int next_lines);
    frame_record cut;
    set_geometry(line_pixels, frame_lines);
    cut = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(cut);
    join_none
    wait_output_line(cut_line, "before RUN = 0");
    @(posedge clk_reg);
    model_unsure = 1'b1;
    clear_run_bounded($sformatf("during output line %0d", cut_line));
    cut.abandon_edge = edge_count;
    cut.abandon_late_edge = edge_count;
    model_unsure = 1'b0;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    reg_write_ok(REG_LINE_PIXELS, 32'(next_pixels));
    reg_write_ok(REG_FRAME_LINES, 32'(next_lines));
    set_run(1'b1);
    whole_frame(next_pixels, next_lines, $sformatf("after a %0d x %0d frame cut by RUN = 0",
                                                   line_pixels, frame_lines));
  endtask

  // rst_reg_n for four clk_reg cycles, delay core cycles into output line 1. The
  // port then sends the reset settings with RUN = 0, and the settings are written
  // again once the cut frame has ended at the pins.
  task automatic scene_cut_by_reg_reset(int line_pixels, int frame_lines, int delay);
    frame_record cut;
    logic [31:0] saved[256];
    realtime asserted;
    set_geometry(line_pixels, frame_lines);
    saved = shadow;
    cut = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(cut);
    join_none
    wait_output_line(1, "before the reg reset");
    repeat (delay)
      @(posedge clk_core);
    model_unsure = 1'b1;
    asserted = $realtime;
    pulse_pin("reg", 4);
    wait_run_cleared(asserted, $sformatf("from the reg reset %0d cycles into output line 1", delay));
    cut.abandon_edge = edge_count;
    cut.abandon_late_edge = edge_count;
    model_unsure = 1'b0;
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    @(posedge clk_reg);
    configure(int'(saved[REG_LINE_PIXELS]), int'(saved[REG_FRAME_LINES]), saved[REG_X0], saved[REG_PITCH],
              saved[REG_GAIN_P], saved[REG_GAIN_V], saved[REG_GAIN_D], saved[REG_GAIN_PITCH],
              saved[REG_MAX_AGE]);
    reg_write_ok(REG_X_ORIGIN, saved[REG_X_ORIGIN]);
    reg_write_ok(REG_Y_ORIGIN, saved[REG_Y_ORIGIN]);
    set_run(1'b1);
    whole_frame(line_pixels, frame_lines, $sformatf("after a reg reset %0d cycles into output line 1", delay));
  endtask

  // RUN = 0, a new LINE_PIXELS and RUN = 1 while the core clock is stopped in the
  // middle of a frame, so the gated logic meets RUN = 0 only after the restart
  task automatic scene_cut_in_stop(int line_pixels, int frame_lines, int next_pixels);
    frame_record cut;
    set_geometry(line_pixels, frame_lines);
    cut = new_frame(line_pixels, frame_lines);
    @(posedge clk_pix);
    fork
      send_frame(cut);
    join_none
    wait_output_line(2, "before the stop");
    core_stop_begin();
    model_unsure = 1'b1;
    clear_run_bounded("inside a core stop");
    cut.abandon_edge = edge_count;
    cut.abandon_late_edge = edge_count;
    reg_write_ok(REG_LINE_PIXELS, 32'(next_pixels));
    set_run(1'b1);
    model_unsure = 1'b0;
    core_stop_end();
    while (pix_frame_active >= 0)
      @(posedge clk_pix);
    whole_frame(next_pixels, frame_lines, $sformatf("after RUN = 0 inside a core stop during a %0d x %0d frame",
                                                    line_pixels, frame_lines));
  endtask

  task automatic cut_frame_scenes();
    pix_idle_percent = 3;
    line_gap = 24;

    // X0 of 45 pixels takes each line's last taps past the last column, where a
    // wrong column limit shows.
    bring_up(420, 8, 32'h02d0_0000, 32'h40_0000, 32'h20_0000, 32'd0, 32'd0, 32'd0, 32'd8192, 1'b0, 1.0);
    scene_cut_by_run(420, 8, 4, 270, 8);
    scene_cut_by_run(256, 8, 2, 156, 8);

    // longer lines and a shorter frame, which no line of the cut frame may take
    scene_cut_by_run(256, 8, 3, 300, 5);
    for (int phase = 0; phase < 6; phase++)
      scene_cut_by_reg_reset(256, 6, phase * 45);
    scene_cut_in_stop(256, 8, 156);
  endtask

  task automatic test_cut_frame();
    initial_reset(4);
    cut_frame_scenes();
    closing_checks();
  endtask

  // Frame f whole, frame f + 1 cut short, then frame f + 2 whole. The read side is
  // still on frame f when frame f + 2 begins, and frame f + 2 must keep its lines
  // while banks are free, so all of them leave the east port unflagged.
  task automatic short_frame_scene(int kind);
    frame_record whole;
    frame_record cut;
    frame_record next;
    int first;
    drain(2000, 100000);
    first = out_lines.size();
    whole = new_frame(256, 8);
    @(posedge clk_pix);
    send_frame(whole);
    cut = new_frame(256, 8);
    case (kind)
      // 120 pixels, and the next frame 256 cycles after the line start
      0: begin
        send_frame_part(cut, 0, 120);
        pix_wait(135);
      end
      // line 0 whole and half of line 1
      1: begin
        send_frame_part(cut, 1, 128);
        pix_wait(127);
      end
      // rst_pix_n for four cycles in line 0 or line 1
      default: begin
        fork
          send_frame(cut);
        join_none
        wait_for_pixel(cut, kind - 2, 100);
        pix_abort = 1'b1;
        pulse_pin("pix", 4);
        while (pix_frame_active >= 0)
          @(posedge clk_pix);
        pix_abort = 1'b0;
        pix_wait(32);
      end
    endcase
    next = new_frame(256, 8);
    send_frame(next);
    pix_wait(40);
    drain(2000, 100000);

    if (out_lines.size() - first < 8) begin
      fail($sformatf("short frame %0d: %0d output lines, frame %0d's eight are not all there", kind,
                     out_lines.size() - first, next.number));
      return;
    end
    for (int k = 0; k < 8; k++) begin
      output_line line;
      line = out_lines[out_lines.size() - 8 + k];
      if (int'(line.index) != k || line.frame_start != (k == 0) || line.interrupted || !line.complete)
        fail($sformatf("short frame %0d: line %0d of frame %0d came out as index %0d, start %0d, flag %0d%s", kind, k,
                       next.number, line.index, line.frame_start, line.interrupted, line.complete ? "" : ", cut"));
    end
  endtask

  // Seven frames back to back. The east port stalls from the first pixel of the second
  // frame's line 0 for three and a half to four and a half frame times, long enough
  // for the intake to start four more frames.
  task automatic stall_frames(real frame_times);
    int starts;
    drain(2000, 100000);
    fork
      traffic(128, 8, 0, 7);
      begin
        starts = 0;
        while (starts < 2) begin
          @(posedge clk_core);
          if (out_valid === 1'b1 && out_ready === 1'b1 && out_frame_start === 1'b1)
            starts++;
        end
        // a frame time is eight lines of 128 pixels and the idle cycle after them
        ready_forced_low = 1'b1;
        #(frame_times * real'(8 * 128 + 1) * PIX_PERIOD);
        ready_forced_low = 1'b0;
      end
    join
    pix_wait(40);
  endtask

  // The core stops in line 0 of the first of five frames and restarts in line 2 of the
  // last. Each of the first four has one line, so the next frame start cuts it, every
  // frame start in the stop is lost to the full FIFO and no frame end is written. The
  // fifth frame's pixel tag then equals that of the last entry before the stop.
  task automatic scene_lost_starts();
    frame_record frame;
    frame_record cut[4];
    drain(2000, 100000);
    foreach (cut[i])
      cut[i] = new_frame(128, 8);
    frame = new_frame(128, 8);
    @(posedge clk_pix);
    fork
      begin
        foreach (cut[i])
          send_frame_part(cut[i], 1, 0);
        send_frame(frame);
      end
      begin
        wait_for_pixel(cut[0], 0, 30);
        core_stop_begin();
        wait_for_pixel(frame, 2, 10);
        core_stop_end();
      end
    join
    pix_wait(40);
  endtask

  // frames that reach the core while the read side is two or more frames behind,
  // after a short frame, an east stall or a core stop
  task automatic frames_ahead_scenes();
    real stalls[4] = '{3.5, 3.8, 4.15, 4.5};
    pix_idle_percent = 0;
    line_gap = 0;
    bring_up(256, 8, 32'h0001_8000, 32'h3f_8000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'd8192, 1'b0, 1.0);
    for (int kind = 0; kind < 4; kind++)
      short_frame_scene(kind);
    set_geometry(128, 8);
    foreach (stalls[i])
      stall_frames(stalls[i]);
    normal_frame(128, 8);
    scene_lost_starts();
    normal_frame(128, 8);
  endtask

  task automatic test_frames_ahead();
    initial_reset(5);
    frames_ahead_scenes();
    closing_checks();
  endtask

  function automatic bit same_pixels(ref logic [15:0] first[], ref logic [15:0] second[]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[n])
      if (first[n] !== second[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // Every line of the frame came out whole, unflagged and equal to the model with its
  // own filter result. A line resampled with the earlier frame's result for the same
  // index, or equal to the earlier frame's own line, is named. The earlier result
  // must give other pixels, or the case could not show it.
  task automatic check_own_results(string what, frame_record frame, frame_record earlier, int first);
    int count;
    count = out_lines.size() - first;
    if (count < frame.frame_lines) begin
      fail($sformatf("%s: %0d output lines, frame %0d's %0d are not all there", what, count, frame.number,
                     frame.frame_lines));
      return;
    end
    for (int k = 0; k < frame.frame_lines; k++) begin
      output_line line;
      input_line own;
      input_line old;
      logic [15:0] image[];
      logic [15:0] earlier_image[];
      logic [31:0] table_copy[];
      logic [15:0] seen[];
      logic [15:0] expected[];
      logic [15:0] stale_result[];
      logic [15:0] stale_line[];
      bit stale_known;
      line = out_lines[out_lines.size() - frame.frame_lines + k];
      own = frame.lines[k];
      if (int'(line.index) != k || line.frame_start != (k == 0) || line.interrupted || !line.complete ||
          line.pixels.size() != frame.line_pixels) begin
        fail($sformatf("%s: line %0d of frame %0d came out as index %0d, start %0d, flag %0d, %0d pixels%s", what,
                       k, frame.number, line.index, line.frame_start, line.interrupted, line.pixels.size(),
                       line.complete ? "" : ", cut"));
        continue;
      end
      if (!own.result_valid || own.result_unsure) begin
        fail($sformatf("%s: the model has no sure result for line %0d of frame %0d", what, k, frame.number));
        continue;
      end
      seen = new[frame.line_pixels];
      foreach (seen[n])
        seen[n] = line.pixels[n];
      image = frame.pixels;
      table_copy = frame.coef_words;
      expected = new[frame.line_pixels];
      resample_line(frame.line_pixels, frame.frame_lines, k, own.result, image, table_copy, expected);

      // the earlier frame's result with this frame's pixels, and its own line
      stale_known = earlier != null && earlier.lines[k].result_valid && !earlier.lines[k].result_unsure;
      if (stale_known) begin
        old = earlier.lines[k];
        stale_result = new[frame.line_pixels];
        resample_line(frame.line_pixels, frame.frame_lines, k, old.result, image, table_copy, stale_result);
        earlier_image = earlier.pixels;
        stale_line = new[frame.line_pixels];
        resample_line(frame.line_pixels, frame.frame_lines, k, old.result, earlier_image, table_copy, stale_line);
        if (same_pixels(stale_result, expected))
          fail($sformatf("%s: line %0d of frame %0d gives the same pixels with frame %0d's result", what, k,
                         frame.number, earlier.number));
      end

      if (!same_pixels(seen, expected)) begin
        if (stale_known && same_pixels(seen, stale_result))
          fail($sformatf("%s: line %0d of frame %0d was resampled with the result of frame %0d's line %0d (x0 %h, own %h)",
                         what, k, frame.number, earlier.number, k, old.result.x0, own.result.x0));
        else if (stale_known && same_pixels(seen, stale_line))
          fail($sformatf("%s: line %0d of frame %0d is line %0d of frame %0d", what, k, frame.number, k,
                         earlier.number));
        else
          fail($sformatf("%s: line %0d of frame %0d differs from the model", what, k, frame.number));
      end
    end
  endtask

  // Frame B has results for lines 0 and 1 when RUN = 0 reaches the core during its
  // line 1, and C to E arrive while RUN is 0, so F has B's frame tag.
  task automatic result_alias_run_gap();
    frame_record whole;
    frame_record cut;
    frame_record ignored;
    frame_record next;
    int first;
    whole = new_frame(256, 6);
    whole_frames.push_back(whole);
    @(posedge clk_pix);
    send_frame(whole);
    pix_wait(40);
    drain(2000, 100000);

    cut = new_frame(256, 6);
    @(posedge clk_pix);
    fork
      send_frame(cut);
    join_none
    wait_for_pixel(cut, 1, 20);
    model_unsure = 1'b1;
    clear_run_bounded("during line 1 of frame B");
    cut.abandon_edge = edge_count;
    cut.abandon_late_edge = edge_count;
    model_unsure = 1'b0;
    if (pix_frame_active != cut.number || pix_line_active > 1)
      fail("result alias, case A: RUN = 0 was not held before line 2 of frame B");
    while (pix_frame_active >= 0)
      @(posedge clk_pix);

    repeat (3) begin
      ignored = new_frame(256, 6);
      pix_wait(8);
      send_frame(ignored);
    end
    set_run(1'b1);

    first = out_lines.size();
    next = new_frame(256, 6);
    whole_frames.push_back(next);
    pix_wait(8);
    send_frame(next);
    pix_wait(40);
    drain(2000, 100000);
    check_own_results("result alias, case A", next, cut, first);
  endtask

  // Frame A has lines 0 and 1 and frames B to D line 0 alone. The next frame start
  // comes LINE_PIXELS cycles after each one's last line start and cuts that line one
  // pixel short, and E has A's frame tag.
  task automatic result_alias_cut_frames();
    frame_record cut[4];
    frame_record next;
    int first;
    drain(2000, 100000);
    first = out_lines.size();
    foreach (cut[i])
      cut[i] = new_frame(256, 6);
    next = new_frame(256, 6);
    whole_frames.push_back(next);
    @(posedge clk_pix);
    foreach (cut[i])
      send_frame_part(cut[i], i == 0 ? 1 : 0, 255);
    send_frame(next);
    pix_wait(40);
    drain(2000, 100000);
    check_own_results("result alias, case B", next, cut[0], first);
  endtask

  // The east port stalls in line 0 of frame f while f + 1 and f + 2 begin, and RUN = 0
  // reaches the core when the stall ends, so the read side moves from f to f + 2 at
  // once. The banks of f must then be freed, and the frames after RUN = 1 (f + 4 has
  // f's tag) must come out whole.
  task automatic result_alias_stalled_run();
    frame_record held;
    frame_record ahead[2];
    frame_record next[3];
    int first;
    drain(2000, 100000);
    held = new_frame(256, 6);
    foreach (ahead[i])
      ahead[i] = new_frame(256, 6);
    ready_forced_low = 1'b1;
    @(posedge clk_pix);
    fork
      begin
        send_frame(held);
        foreach (ahead[i]) begin
          pix_wait(8);
          send_frame(ahead[i]);
        end
      end
      wait_offer();
    join
    pix_wait(40);
    model_unsure = 1'b1;
    fork
      clear_run_bounded("behind a stalled line, two frames behind the intake");
      begin
        repeat (200)
          @(posedge clk_core);
        ready_forced_low = 1'b0;
      end
    join
    held.abandon_edge = edge_count;
    held.abandon_late_edge = edge_count;
    foreach (ahead[i]) begin
      ahead[i].abandon_edge = edge_count;
      ahead[i].abandon_late_edge = edge_count;
    end
    model_unsure = 1'b0;
    drain(2000, 100000);
    set_run(1'b1);

    foreach (next[i]) begin
      next[i] = new_frame(256, 6);
      whole_frames.push_back(next[i]);
    end
    @(posedge clk_pix);
    foreach (next[i]) begin
      first = out_lines.size();
      send_frame(next[i]);
      pix_wait(40);
      drain(2000, 100000);
      check_own_results("result alias, RUN = 0 two frames behind", next[i], held, first);
    end
  endtask

  // Filter results and banks left by an earlier frame with the same 2-bit tag, after
  // frames that RUN = 0 drops, after frames cut short and after RUN = 0 with the
  // intake two frames ahead
  task automatic result_alias_scenes();
    pix_idle_percent = 0;
    line_gap = 8;
    bring_up(256, 6, 32'h0001_8000, 32'h3f_8000, 32'h7f_ffff, 32'd0, 32'd0, 32'd0, 32'hff_ffff, 1'b0, 1.0);
    result_alias_run_gap();
    result_alias_cut_frames();
    result_alias_stalled_run();
  endtask

  task automatic test_result_alias();
    initial_reset(4);
    result_alias_scenes();
    closing_checks();
  endtask

  // Scans with new geometry written while clk_pix is stopped. Each scan ends with
  // eight idle clk_pix cycles and the clock stopped, the geometry and the other
  // settings are written in the bring-up order under RUN = 0, and the next scan's
  // first frame start comes with clk_pix's first rising edge after the restart.
  task automatic end_scan();
    pix_wait(7);
    pix_clock_holds++;
    drain(3000, 200000);
  endtask

  task automatic write_settings_stopped(int line_pixels, int frame_lines);
    set_run(1'b0);
    reg_write_ok(REG_LINE_PIXELS, 32'(line_pixels));
    reg_write_ok(REG_FRAME_LINES, 32'(frame_lines));
    reg_write_ok(REG_X0, shadow[REG_X0]);
    reg_write_ok(REG_PITCH, shadow[REG_PITCH]);
    reg_write_ok(REG_GAIN_P, shadow[REG_GAIN_P]);
    reg_write_ok(REG_GAIN_V, shadow[REG_GAIN_V]);
    reg_write_ok(REG_GAIN_D, shadow[REG_GAIN_D]);
    reg_write_ok(REG_GAIN_PITCH, shadow[REG_GAIN_PITCH]);
    reg_write_ok(REG_X_ORIGIN, shadow[REG_X_ORIGIN]);
    reg_write_ok(REG_Y_ORIGIN, shadow[REG_Y_ORIGIN]);
    reg_write_ok(REG_MAX_AGE, shadow[REG_MAX_AGE]);
    settle_settings();
    set_run(1'b1);
  endtask

  // two frames from the restart, both whole, unflagged and equal to the model
  task automatic restart_scan(int line_pixels, int frame_lines);
    frame_record first_frame;
    frame_record next_frame;
    int first;
    int number;
    bit taken[2][int];
    first = out_lines.size();
    first_frame = new_frame(line_pixels, frame_lines);
    next_frame = new_frame(line_pixels, frame_lines);
    whole_frames.push_back(first_frame);
    whole_frames.push_back(next_frame);
    fork
      begin
        send_frame(first_frame);
        pix_wait(line_gap);
        send_frame(next_frame);
      end
      begin
        #(PIX_PERIOD);
        pix_clock_holds--;
      end
    join
    end_scan();

    number = -1;
    for (int i = first; i < out_lines.size(); i++) begin
      output_line line;
      line = out_lines[i];
      if (line.frame_start)
        number++;
      if (number >= 0 && number < 2 && int'(line.index) < frame_lines && line.complete && !line.interrupted &&
          line.pixels.size() == line_pixels && !taken[number][int'(line.index)]) begin
        taken[number][int'(line.index)] = 1'b1;
      end else begin
        fail($sformatf("frame %0d of the %0d x %0d restart gave line %0d with flag %0d and %0d pixels%s",
                       number, line_pixels, frame_lines, line.index, line.interrupted, line.pixels.size(),
                       line.complete ? "" : ", cut"));
      end
    end
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < frame_lines; k++)
        if (!taken[f][k])
          fail($sformatf("frame %0d of the %0d x %0d restart has no whole line %0d", f, line_pixels, frame_lines, k));
  endtask

  task automatic geometry_restart_scenes();
    frame_record frame;
    pix_idle_percent = 0;
    line_gap = 24;
    bring_up(256, 6, 32'h0001_8000, 32'h40_0000, 32'h20_0000, 32'd0, 32'd0, 32'd0, 32'd8192, 1'b0, 1.0);
    frame = new_frame(256, 6);
    @(posedge clk_pix);
    send_frame(frame);
    end_scan();

    // longer lines, then back to 256
    write_settings_stopped(284, 6);
    restart_scan(284, 6);
    write_settings_stopped(256, 6);
    restart_scan(256, 6);

    // more lines, with LINE_PIXELS written again with its own value
    write_settings_stopped(256, 9);
    restart_scan(256, 9);
    pix_clock_holds--;
    pix_wait(8);
  endtask

  task automatic test_geometry_restart();
    initial_reset(4);
    geometry_restart_scenes();
    closing_checks();
  endtask

  // The scenes of the RTL repairs in one run, since the sign-off takes twelve runs
  // at most. Each group begins with its own settings under RUN = 0.
  task automatic test_repairs();
    initial_reset(4);
    cut_frame_scenes();
    drain(2000, 100000);
    set_run(1'b0);
    frames_ahead_scenes();
    drain(2000, 100000);
    set_run(1'b0);
    result_alias_scenes();
    drain(2000, 100000);
    set_run(1'b0);
    geometry_restart_scenes();
    closing_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stop_restart": test_stop_restart();
      "long_stop": test_long_stop();
      "backpressure": test_backpressure();
      "geometry": test_geometry();
      "registers": test_registers();
      "resets": test_resets();
      "reset_alone": test_reset_alone();
      "reset_short": test_reset_short();
      "reset_transfer": test_reset_transfer();
      "cut_frame": test_cut_frame();
      "frames_ahead": test_frames_ahead();
      "repairs": test_repairs();
      "result_alias": test_result_alias();
      "geometry_restart": test_geometry_restart();
      default: fail($sformatf("no test %s", test_name));
    endcase
  endtask

  initial begin : main
    reset_shadow();
    filter_state = filter_reset_state();
    coef_words = new[COEF_RAMS * PHASES];
    foreach (coef_words[i])
      coef_words[i] = 'x;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("domain=%s", domain_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    source = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(domain_name.len()));
    note($sformatf("test %s, seed %0d", test_name, seed));

    run_test();
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    longint limit_ns;
    limit_ns = 5_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: the test did not finish in %0d ns", limit_ns));
    finish_run();
  end

endmodule
