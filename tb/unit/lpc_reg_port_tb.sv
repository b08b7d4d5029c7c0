// Unit testbench of the register port, wired to the core stop unit and the reset
// synchronizers as in the top, with a simple core model on the gated clock.
`timescale 1ns / 1ps

module lpc_reg_port_tb;
  import lpc_pkg::*;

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

  localparam int CORE_LIMIT = 12;

  // clocks, with edges of clk_reg and clk_core never coinciding
  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_ifm = 1'b0;
  logic clk_xfer = 1'b0;

  initial begin
    #5ps;
    forever #20ns clk_reg = !clk_reg;
  end

  initial begin
    #1ns;
    forever #6.060ns clk_core = !clk_core;
  end

  always #7.575ns clk_pix = !clk_pix;
  always #25ns clk_ifm = !clk_ifm;
  always #5ns clk_xfer = !clk_xfer;

  // pins
  logic rst_core_pin = 1'b0;
  logic rst_reg_pin = 1'b0;
  logic rst_pix_pin = 1'b0;
  logic rst_ifm_pin = 1'b0;
  logic rst_xfer_pin = 1'b0;
  logic scan_mode = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  // resets as the top makes them
  logic [3:0] soft_reset;
  logic       rst_core_n;
  logic       rst_reg_n;
  logic       rst_pix_n;
  logic       rst_ifm_n;
  logic       rst_xfer_n;

  lpc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_pin & ~soft_reset[0]),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_core_n)
  );

  lpc_reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_n     (rst_reg_pin),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_reg_n)
  );

  lpc_reset_sync u_reset_pix (
    .clk       (clk_pix),
    .rst_n     (rst_pix_pin & ~soft_reset[1]),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_pix_n)
  );

  lpc_reset_sync u_reset_ifm (
    .clk       (clk_ifm),
    .rst_n     (rst_ifm_pin & ~soft_reset[2]),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_ifm_n)
  );

  lpc_reset_sync u_reset_xfer (
    .clk       (clk_xfer),
    .rst_n     (rst_xfer_pin & ~soft_reset[3]),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_xfer_n)
  );

  // design
  settings_t   settings;
  logic [10:0] geometry_line_pixels;
  logic [11:0] geometry_frame_lines;
  logic        stop_request;
  logic        core_stopped;
  logic        stop_hold;
  logic        run_hold;
  logic        output_busy;
  logic        clk_gated;
  logic        coef_write;
  logic [9:0]  coef_index;
  logic [31:0] coef_data;
  logic [31:0] lines_done = '0;
  logic [31:0] lines_flagged = '0;
  logic [12:0] last_line = '0;
  logic [31:0] delay_estimate = '0;

  lpc_reg_port dut (
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .soft_reset        (soft_reset),
    .line_pixels       (geometry_line_pixels),
    .frame_lines       (geometry_frame_lines),
    .pix_in_reset      (~rst_pix_n),
    .ifm_in_reset      (~rst_ifm_n),
    .xfer_in_reset     (~rst_xfer_n),
    .clk_free          (clk_core),
    .rst_core_n        (rst_core_n),
    .settings          (settings),
    .stop_request      (stop_request),
    .core_stopped      (core_stopped),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_data         (coef_data),
    .lines_done        (lines_done),
    .lines_flagged     (lines_flagged),
    .last_line         (last_line),
    .delay_estimate    (delay_estimate),
    .output_busy       (output_busy),
    .run_hold          (run_hold),
    .scan_mode         (scan_mode)
  );

  lpc_core_stop u_core_stop (
    .clk_free    (clk_core),
    .rst_n       (rst_core_n),
    .scan_mode   (scan_mode),
    .stop_request(stop_request),
    .output_busy (output_busy),
    .stop_hold   (stop_hold),
    .stopped     (core_stopped),
    .clk_gated   (clk_gated)
  );

  // checking
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // core model: output lines on the gated clock, counted coefficient writes
  int  line_remaining = 0;
  int  line_chance = 30;
  int  line_length = 40;
  int  free_writes = 0;
  int  gated_writes = 0;
  bit  gated_seen = 1'b0;
  int  closed_cycles = 0;
  logic [9:0]  last_write_index;
  logic [31:0] last_write_data;

  assign output_busy = line_remaining != 0;

  always @(posedge clk_gated) begin
    gated_seen <= 1'b1;
    if (coef_write) begin
      gated_writes++;
      last_write_index = coef_index;
      last_write_data = coef_data;
    end
    if (!rst_core_n) begin
      line_remaining <= 0;
    end else if (line_remaining != 0) begin
      line_remaining <= line_remaining - 1;
    end else if (!stop_hold && !run_hold && settings.run && ($urandom_range(99) < line_chance)) begin
      line_remaining <= $urandom_range(line_length, 1);
    end
  end

  logic coef_write_last = 1'b0;

  // coefficient loads never meet an output line
  always @(posedge clk_core) begin
    if (rst_core_n && coef_write && output_busy) begin
      fail("coefficient load while an output line runs");
    end
  end

  always @(posedge clk_core) begin
    if (coef_write) begin
      free_writes++;
    end
    if (coef_write && coef_write_last) begin
      fail("coef_write longer than one cycle");
    end
    coef_write_last <= coef_write;
  end

  always @(negedge clk_core) begin
    if (!gated_seen && rst_core_n) begin
      closed_cycles++;
      if (line_remaining != 0) begin
        fail("root gate closed with an output line in flight");
      end
      if (!stop_hold) begin
        fail("root gate closed without stop_hold");
      end
    end
    gated_seen <= 1'b0;
  end

  // settings seen by the core are whole sets that the registers held, in order
  settings_t settings_history[$];
  int        history_position = 0;
  settings_t model;
  settings_t settings_last;
  bit        core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_seen = 1'b1;
    end
    if (settings !== settings_last) begin
      int found;
      found = -1;
      for (int i = history_position; i < settings_history.size(); i++) begin
        if (settings_history[i] === settings) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        history_position = found;
      end else if (!(core_reset_seen && settings === SETTINGS_RESET)) begin
        fail($sformatf("core settings are not a set the registers held: %h", settings));
      end
      settings_last = settings;
    end
  end

  task automatic model_changed();
    settings_history.push_back(model);
  endtask

  // The stop request must rise only while no handshake to the core is open.
  logic open_sampled = 1'b0;
  logic stop_request_sampled = 1'b0;

  always @(posedge clk_reg) begin
    if (stop_request && !stop_request_sampled && open_sampled) begin
      fail("stop request raised with a handshake open");
    end
    stop_request_sampled <= stop_request;
    open_sampled <= (dut.access_state != 2'd0) || dut.settings_busy || dut.settings_send;
  end

  // A toggle change that nothing waits for is a repeated or invented transfer.
  always @(posedge clk_reg) begin
    if (dut.answer_arrived && dut.access_state != 2'd2) begin
      fail("core answer arrived with no access in flight");
    end
    if (dut.settings_ack_arrived && !dut.settings_busy) begin
      fail("settings acknowledge arrived with no set in flight");
    end
  end

  // An access sent just before a reg reset may still reach the core after it.
  int since_reg_reset = 0;

  always @(posedge clk_core) begin
    since_reg_reset = rst_reg_n ? since_reg_reset + 1 : 0;
    if (dut.u_core.access_arrived && dut.access_state != 2'd2 && since_reg_reset > 12) begin
      fail("core took an access that the port had not sent");
    end
  end

  // every answer belongs to a request, and lasts one cycle
  bit outstanding = 1'b0;
  bit ack_last = 1'b0;

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      if (reg_ack && !outstanding) begin
        fail("reg_ack without a request");
      end
      if (reg_ack && ack_last) begin
        fail("reg_ack longer than one cycle");
      end
      if (!reg_ack && (reg_error || reg_rdata != 0)) begin
        fail("reg_error or reg_rdata set without reg_ack");
      end
      if (reg_ack && reg_error && reg_rdata != 0) begin
        fail("reg_rdata set with reg_error");
      end
    end
    ack_last <= reg_ack;
  end

  // Four-state check: once the first reset is over, nothing may go unknown.
  bit started = 1'b0;

  always @(posedge clk_core) begin
    if (started && ($isunknown(settings) || $isunknown(coef_write) || $isunknown(coef_index) ||
        $isunknown(coef_data) || $isunknown(stop_hold) || $isunknown(core_stopped) ||
        $isunknown(clk_gated) || $isunknown(rst_core_n))) begin
      fail("core side unknown");
    end
  end

  always @(posedge clk_reg) begin
    if (started && ($isunknown(reg_ack) || $isunknown(reg_error) || $isunknown(reg_rdata) ||
        $isunknown(soft_reset) || $isunknown(geometry_line_pixels) || $isunknown(geometry_frame_lines) ||
        $isunknown(stop_request) || $isunknown(rst_reg_n))) begin
      fail("reg side unknown");
    end
  end

  // The pixel side reads LINE_PIXELS and FRAME_LINES at its frame starts, so the
  // geometry outputs must show the registers at once, the reset values after a reg
  // reset and nothing else.
  task automatic check_pix_geometry(input string when);
    if (geometry_line_pixels !== model.line_pixels || geometry_frame_lines !== model.frame_lines) begin
      fail($sformatf("geometry to the pixel side is %0d x %0d %s, registers %0d x %0d", geometry_line_pixels,
                     geometry_frame_lines, when, model.line_pixels, model.frame_lines));
    end
  endtask

  // register access as the processor makes it
  bit          last_error;
  logic [31:0] last_rdata;
  int          last_cycles;
  bit          last_abandoned;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    #1ns;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_reg);
    outstanding = 1'b1;
    #1ns;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    last_cycles = 1;
    last_abandoned = 1'b0;
    while (!reg_ack) begin
      if (!rst_reg_pin || !rst_reg_n) begin
        last_abandoned = 1'b1;
        outstanding = 1'b0;
        return;
      end
      if (last_cycles > 40) begin
        fail($sformatf("no answer to address %h", address));
        outstanding = 1'b0;
        return;
      end
      @(posedge clk_reg);
      #1ns;
      last_cycles++;
    end
    last_error = reg_error;
    last_rdata = reg_rdata;
    @(posedge clk_reg);
    #1ns;
    outstanding = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  task automatic read_reg(input logic [7:0] address);
    access(1'b0, address, 32'd0);
  endtask

  function automatic bit is_core_register(input logic [7:0] address);
    return address inside {REG_LINES_DONE, REG_LINES_FLAGGED, REG_DELAY_ESTIMATE, REG_LAST_LINE};
  endfunction

  task automatic expect_local(input string what, input bit error_expected);
    if (last_cycles != 1) begin
      fail($sformatf("%s answered after %0d cycles", what, last_cycles));
    end
    if (last_error != error_expected) begin
      fail($sformatf("%s reg_error %0d", what, last_error));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    read_reg(address);
    if (is_core_register(address)) begin
      if (last_cycles > CORE_LIMIT) begin
        fail($sformatf("core read %h answered after %0d cycles", address, last_cycles));
      end
    end else begin
      expect_local($sformatf("read %h", address), 1'b0);
    end
    if (last_error || last_rdata !== value) begin
      fail($sformatf("read %h gave %h error %0d, expected %h", address, last_rdata, last_error,
                     value));
    end
  endtask

  // register model
  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      REG_CONTROL:     return {31'd0, model.run};
      REG_LINE_PIXELS: return {21'd0, model.line_pixels};
      REG_FRAME_LINES: return {20'd0, model.frame_lines};
      REG_X0:          return model.x0;
      REG_PITCH:       return {8'd0, model.pitch};
      REG_GAIN_P:      return {8'd0, model.gain_p};
      REG_GAIN_V:      return {8'd0, model.gain_v};
      REG_GAIN_D:      return {8'd0, model.gain_d};
      REG_GAIN_PITCH:  return {8'd0, model.gain_pitch};
      REG_X_ORIGIN:    return model.x_origin;
      REG_Y_ORIGIN:    return model.y_origin;
      REG_MAX_AGE:     return {8'd0, model.max_age};
      default:         return 32'd0;
    endcase
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_CONTROL:     model.run = data[0];
      REG_LINE_PIXELS: model.line_pixels = data[10:0];
      REG_FRAME_LINES: model.frame_lines = data[11:0];
      REG_X0:          model.x0 = data;
      REG_PITCH:       model.pitch = data[23:0];
      REG_GAIN_P:      model.gain_p = data[23:0];
      REG_GAIN_V:      model.gain_v = data[23:0];
      REG_GAIN_D:      model.gain_d = data[23:0];
      REG_GAIN_PITCH:  model.gain_pitch = data[23:0];
      REG_X_ORIGIN:    model.x_origin = data;
      REG_Y_ORIGIN:    model.y_origin = data;
      REG_MAX_AGE:     model.max_age = data[23:0];
      default: begin
      end
    endcase
    model_changed();
  endtask

  // writes a settings register and its model together
  task automatic write_setting(input logic [7:0] address, input logic [31:0] data);
    model_write(address, data);
    write_reg(address, data);
    expect_local($sformatf("write %h", address), 1'b0);
  endtask

  logic [7:0] setting_addresses[12] = '{
    REG_CONTROL, REG_LINE_PIXELS, REG_FRAME_LINES, REG_X0, REG_PITCH, REG_GAIN_P, REG_GAIN_V,
    REG_GAIN_D, REG_GAIN_PITCH, REG_X_ORIGIN, REG_Y_ORIGIN, REG_MAX_AGE
  };

  task automatic wait_status_clear(input logic [31:0] mask);
    for (int i = 0; i < 200; i++) begin
      read_reg(REG_STATUS);
      if ((last_rdata & mask) == 0 && !last_error) begin
        return;
      end
    end
    fail($sformatf("STATUS bits %h stay set", mask));
  endtask

  task automatic wait_status_set(input logic [31:0] mask);
    for (int i = 0; i < 2000; i++) begin
      read_reg(REG_STATUS);
      if ((last_rdata & mask) == mask) begin
        return;
      end
    end
    fail($sformatf("STATUS bits %h never set", mask));
  endtask

  task automatic check_core_settings();
    wait_status_clear(32'h22);
    if (settings !== model) begin
      fail($sformatf("core settings %h, registers %h", settings, model));
    end
  endtask

  // core values for reads
  task automatic new_core_values();
    lines_done = $urandom;
    lines_flagged = $urandom;
    last_line = 13'($urandom);
    delay_estimate = $urandom;
  endtask

  function automatic logic [31:0] core_value(input logic [7:0] address);
    case (address)
      REG_LINES_DONE:     return lines_done;
      REG_LINES_FLAGGED:  return lines_flagged;
      REG_DELAY_ESTIMATE: return delay_estimate;
      default:            return {19'd0, last_line};
    endcase
  endfunction

  logic [9:0] index_model = '0;

  // one coefficient load, which must land exactly once
  task automatic load_coefficient(input logic [31:0] data);
    int writes_before = gated_writes;
    write_reg(REG_COEF_DATA, data);
    if (last_error || last_cycles > CORE_LIMIT) begin
      fail($sformatf("COEF_DATA error %0d after %0d cycles", last_error, last_cycles));
    end
    repeat (2) @(posedge clk_core);
    if (gated_writes != writes_before + 1) begin
      fail($sformatf("COEF_DATA landed %0d times", gated_writes - writes_before));
    end else if (last_write_index !== index_model || last_write_data !== data) begin
      fail($sformatf("COEF_DATA wrote %h at %h, expected %h at %h", last_write_data,
                     last_write_index, data, index_model));
    end
    index_model[7:0] = index_model[7:0] + 8'd1;
  endtask

  task automatic expect_refused(input bit write, input logic [7:0] address, input string why);
    int writes_before = free_writes;
    access(write, address, $urandom);
    if (!last_error || last_cycles != 1) begin
      fail($sformatf("%s: access %h error %0d after %0d cycles", why, address, last_error,
                     last_cycles));
    end
    repeat (8) @(posedge clk_core);
    if (free_writes != writes_before) begin
      fail($sformatf("%s: refused load was written", why));
    end
  endtask

  // tests
  task automatic test_reset_values();
    logic [31:0] expected[logic [7:0]];
    $display("%0t test reset values", $time);
    expected[REG_ID] = ID_VALUE;
    expected[REG_CONTROL] = 0;
    expected[REG_SOFT_RESET] = 0;
    expected[REG_LINE_PIXELS] = 1024;
    expected[REG_FRAME_LINES] = 64;
    expected[REG_X0] = 0;
    expected[REG_PITCH] = 32'h40_0000;
    expected[REG_GAIN_P] = 32'h10_0000;
    expected[REG_GAIN_V] = 0;
    expected[REG_GAIN_D] = 0;
    expected[REG_GAIN_PITCH] = 0;
    expected[REG_X_ORIGIN] = 0;
    expected[REG_Y_ORIGIN] = 0;
    expected[REG_MAX_AGE] = 8192;
    expected[REG_COEF_INDEX] = 0;
    foreach (expected[address]) begin
      expect_read(address, expected[address]);
    end
    wait_status_clear(32'h7f);
    check_core_settings();
    check_pix_geometry("after the first reset");
  endtask

  task automatic test_read_write();
    $display("%0t test read and write", $time);
    for (int round = 0; round < 3; round++) begin
      foreach (setting_addresses[i]) begin
        logic [31:0] data = $urandom;
        if (setting_addresses[i] == REG_CONTROL) begin
          data = data & ~32'h3;
        end
        write_setting(setting_addresses[i], data);
      end
      foreach (setting_addresses[i]) begin
        expect_read(setting_addresses[i], model_read(setting_addresses[i]));
      end
      check_pix_geometry("after writes");
      begin
        logic [31:0] value = $urandom;
        write_reg(REG_COEF_INDEX, value);
        expect_local("write COEF_INDEX", 1'b0);
        index_model = value[9:0];
      end
      expect_read(REG_COEF_INDEX, {22'd0, index_model});
      check_core_settings();
    end
  endtask

  task automatic test_errors();
    logic [31:0] snapshot[$];
    $display("%0t test errors and unmapped addresses", $time);
    foreach (setting_addresses[i]) begin
      read_reg(setting_addresses[i]);
      snapshot.push_back(last_rdata);
    end
    write_reg(REG_ID, $urandom);
    expect_local("write ID", 1'b1);
    read_reg(REG_COEF_DATA);
    expect_local("read COEF_DATA", 1'b1);
    for (int address = 0; address < 256; address++) begin
      logic [7:0] a = 8'(address);
      bit mapped = (a <= 8'h0e) || a == 8'h10 || a == 8'h11 || (a >= 8'h20 && a <= 8'h23);
      if (!mapped) begin
        read_reg(a);
        expect_local($sformatf("read unmapped %h", a), 1'b1);
        write_reg(a, $urandom);
        expect_local($sformatf("write unmapped %h", a), 1'b1);
      end
    end
    for (int address = 8'h20; address <= 8'h23; address++) begin
      int writes_before = free_writes;
      write_reg(8'(address), $urandom);
      expect_local($sformatf("write read-only %h", address), 1'b1);
      repeat (8) @(posedge clk_core);
      if (free_writes != writes_before) begin
        fail("write to a read-only core register reached the core");
      end
    end
    foreach (setting_addresses[i]) begin
      read_reg(setting_addresses[i]);
      if (last_rdata !== snapshot[i]) begin
        fail($sformatf("register %h changed by a refused access", setting_addresses[i]));
      end
    end
    expect_read(REG_SOFT_RESET, 0);
  endtask

  task automatic test_overrun();
    $display("%0t test overrun", $time);
    expect_read(REG_STATUS, 0);
    // two requests back to back: the second is ignored
    model_write(REG_X0, 32'h1234_5678);
    @(posedge clk_reg);
    #1ns;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_X0;
    reg_wdata = 32'h1234_5678;
    @(posedge clk_reg);
    outstanding = 1'b1;
    #1ns;
    reg_addr = REG_X_ORIGIN;
    reg_wdata = 32'hdead_beef;
    @(posedge clk_reg);
    #1ns;
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    #1ns;
    outstanding = 1'b0;
    expect_read(REG_X0, 32'h1234_5678);
    expect_read(REG_X_ORIGIN, model.x_origin);
    read_reg(REG_STATUS);
    if (last_rdata[6] !== 1'b1) begin
      fail("OVERRUN not set");
    end
    write_reg(REG_STATUS, 32'hffff_ffbf);
    expect_local("write STATUS", 1'b0);
    read_reg(REG_STATUS);
    if (last_rdata[6] !== 1'b1) begin
      fail("OVERRUN cleared by writing 0");
    end
    write_reg(REG_STATUS, 32'h40);
    read_reg(REG_STATUS);
    if (last_rdata[6] !== 1'b0) begin
      fail("OVERRUN not cleared by writing 1");
    end
    // a request while a core read is in flight
    @(posedge clk_reg);
    #1ns;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_LINES_DONE;
    @(posedge clk_reg);
    outstanding = 1'b1;
    #1ns;
    reg_req = 1'b0;
    repeat (2) @(posedge clk_reg);
    #1ns;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_CONTROL;
    reg_wdata = 32'h2;
    @(posedge clk_reg);
    #1ns;
    reg_req = 1'b0;
    for (int i = 0; i < 20 && !reg_ack; i++) begin
      @(posedge clk_reg);
      #1ns;
    end
    if (!reg_ack || reg_rdata !== lines_done) begin
      fail("core read disturbed by an overrun request");
    end
    @(posedge clk_reg);
    #1ns;
    outstanding = 1'b0;
    expect_read(REG_CONTROL, 0);
    read_reg(REG_STATUS);
    if (last_rdata[6] !== 1'b1) begin
      fail("OVERRUN not set during a core access");
    end
    write_reg(REG_STATUS, 32'h40);
  endtask

  task automatic test_settings();
    $display("%0t test settings sets", $time);
    // writes back to back, many while a set is in flight
    for (int i = 0; i < 40; i++) begin
      int pick = $urandom_range(11, 1);
      write_setting(setting_addresses[pick], $urandom);
    end
    check_core_settings();
    write_setting(REG_CONTROL, 1);
    check_core_settings();
    write_setting(REG_CONTROL, 0);
    check_core_settings();
  endtask

  task automatic test_core_access();
    $display("%0t test core reads and coefficient loads", $time);
    for (int i = 0; i < 8; i++) begin
      new_core_values();
      expect_read(REG_LINES_DONE, lines_done);
      expect_read(REG_LINES_FLAGGED, lines_flagged);
      expect_read(REG_DELAY_ESTIMATE, delay_estimate);
      expect_read(REG_LAST_LINE, {19'd0, last_line});
    end
    index_model = 10'h2fd;
    write_reg(REG_COEF_INDEX, {22'd0, index_model});
    for (int i = 0; i < 6; i++) begin
      load_coefficient($urandom);
    end
    expect_read(REG_COEF_INDEX, {22'd0, index_model});
    // refused while RUN is 1, and until the core has dropped it
    write_setting(REG_CONTROL, 1);
    check_core_settings();
    expect_refused(1'b1, REG_COEF_DATA, "RUN = 1");
    write_setting(REG_CONTROL, 0);
    expect_refused(1'b1, REG_COEF_DATA, "core still holds RUN = 1");
    check_core_settings();
    load_coefficient($urandom);
    expect_read(REG_COEF_INDEX, {22'd0, index_model});
    // a load right after RUN falls waits until the line in progress is out
    line_chance = 100;
    line_length = 300;
    for (int round = 0; round < 4; round++) begin
      int tries = 0;
      write_setting(REG_CONTROL, 1);
      check_core_settings();
      repeat ($urandom_range(12, 2)) @(posedge clk_reg);
      write_setting(REG_CONTROL, 0);
      do begin
        write_reg(REG_COEF_DATA, $urandom);
        tries++;
      end while (last_error && tries < 200);
      if (last_error) begin
        fail("COEF_DATA still refused long after RUN fell");
      end
      index_model[7:0] = index_model[7:0] + 8'd1;
      check_core_settings();
    end
    line_chance = 30;
    line_length = 40;
  endtask

  task automatic test_stop();
    $display("%0t test clock stop", $time);
    line_chance = 60;
    line_length = 300;
    new_core_values();
    write_reg(REG_CONTROL, 32'h2);
    expect_refused(1'b0, REG_LINES_DONE, "STOP = 1");
    expect_refused(1'b1, REG_COEF_DATA, "STOP = 1");
    wait_status_set(32'h1);
    if (!stop_hold) begin
      fail("stopped without stop_hold");
    end
    begin
      int edges = closed_cycles;
      repeat (20) @(posedge clk_reg);
      if (closed_cycles - edges < 60) begin
        fail("gated clock still runs while stopped");
      end
    end
    expect_refused(1'b0, REG_LINES_DONE, "STOPPED");
    expect_refused(1'b1, REG_COEF_DATA, "STOPPED");
    write_setting(REG_X0, $urandom);
    check_core_settings();
    write_reg(REG_CONTROL, 32'h0);
    read_reg(REG_LINES_DONE);
    if (!last_error && last_rdata !== lines_done) begin
      fail("core read right after STOP = 0 gave wrong data");
    end
    wait_status_clear(32'h1);
    expect_read(REG_LINES_DONE, lines_done);
    load_coefficient($urandom);
    // short stop pulses: every accepted load must land on the gated clock
    line_length = 3;
    for (int i = 0; i < 40; i++) begin
      write_reg(REG_CONTROL, 32'h2);
      repeat ($urandom_range(3)) @(posedge clk_reg);
      write_reg(REG_CONTROL, 32'h0);
      for (int j = 0; j < 6; j++) begin
        int writes_before = gated_writes;
        write_reg(REG_COEF_DATA, $urandom);
        if (!last_error) begin
          index_model[7:0] = index_model[7:0] + 8'd1;
          repeat (2) @(posedge clk_core);
          if (gated_writes != writes_before + 1) begin
            fail("accepted load lost at a short stop");
          end
        end
      end
    end
    wait_status_clear(32'h1);
    expect_read(REG_COEF_INDEX, {22'd0, index_model});
    // STOP right after a settings write waits for the set's acknowledge
    for (int i = 0; i < 10; i++) begin
      write_setting(REG_GAIN_V, $urandom);
      write_reg(REG_CONTROL, 32'h2);
      wait_status_set(32'h1);
      write_reg(REG_CONTROL, 32'h0);
      wait_status_clear(32'h1);
    end
    check_core_settings();
    line_chance = 30;
    line_length = 40;
  endtask

  task automatic test_soft_reset();
    $display("%0t test soft reset", $time);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_reg(REG_SOFT_RESET, 32'h1 << bit_index);
      expect_read(REG_SOFT_RESET, 32'h1 << bit_index);
      wait_status_set(32'h2 << bit_index);
      if (bit_index == 0) begin
        expect_refused(1'b0, REG_LAST_LINE, "SOFT_RESET.CORE");
        expect_refused(1'b1, REG_COEF_DATA, "SOFT_RESET.CORE");
      end else begin
        expect_read(REG_LAST_LINE, {19'd0, last_line});
      end
      write_reg(REG_SOFT_RESET, 0);
      wait_status_clear(32'h1e);
      check_core_settings();
      check_pix_geometry($sformatf("after SOFT_RESET bit %0d", bit_index));
      expect_read(REG_DELAY_ESTIMATE, delay_estimate);
    end
    // pin resets show in STATUS too
    rst_pix_pin = 1'b0;
    rst_ifm_pin = 1'b0;
    rst_xfer_pin = 1'b0;
    wait_status_set(32'h1c);
    rst_pix_pin = 1'b1;
    rst_ifm_pin = 1'b1;
    rst_xfer_pin = 1'b1;
    wait_status_clear(32'h1c);
    check_pix_geometry("after the pin resets");
  endtask

  // A core reset pin pulse of the minimum length, started a number of core
  // cycles after the edge that drives a core access.
  task automatic core_reset_pulse(input int delay, input int length);
    repeat (delay) @(posedge clk_core);
    #2ns;
    rst_core_pin = 1'b0;
    if (length == 0) begin
      #3ns;
    end else begin
      repeat (length) @(posedge clk_core);
      #2ns;
    end
    rst_core_pin = 1'b1;
  endtask

  // the minimum length, one cycle, and a glitch shorter than a cycle
  int reset_lengths[3] = '{4, 1, 0};

  task automatic test_core_reset_sweep();
    int ok_count = 0;
    int error_count = 0;
    $display("%0t test core reset in each cycle of a transfer, resets of 4, 1 and 0 cycles",
             $time);
    line_chance = 0;
    for (int iteration = 0; iteration < 18; iteration++) begin
      int parity = iteration % 2;
      int kind = (iteration / 2) % 3;
      int length = reset_lengths[iteration / 6];
      for (int delay = 0; delay < 48; delay++) begin
        begin
          int writes_before;
          logic [31:0] data = $urandom;
          wait_status_clear(32'h22);
          if (dut.access_toggle != 1'(parity)) begin
            expect_read(REG_LINES_FLAGGED, lines_flagged);
          end
          if (kind == 2 && dut.settings_toggle != 1'(parity)) begin
            write_setting(REG_GAIN_D, $urandom);
            check_core_settings();
          end
          writes_before = free_writes;
          new_core_values();
          fork
            begin
              if (kind == 0) begin
                read_reg(REG_LINES_DONE);
              end else if (kind == 1) begin
                write_reg(REG_COEF_DATA, data);
              end else begin
                write_setting(REG_GAIN_PITCH, data);
              end
            end
            begin
              @(posedge clk_reg);
              core_reset_pulse(delay, length);
            end
          join
          // STATUS shows a core reset three reg cycles after it starts
          repeat (4) @(posedge clk_reg);
          if (last_cycles > CORE_LIMIT) begin
            fail($sformatf("answer after %0d cycles with a core reset", last_cycles));
          end
          if (kind == 0 && !last_error && last_rdata !== lines_done) begin
            fail("read across a core reset returned wrong data");
          end
          if (kind == 1) begin
            repeat (4) @(posedge clk_core);
            if (!last_error) begin
              index_model[7:0] = index_model[7:0] + 8'd1;
              if (free_writes != writes_before + 1) begin
                fail($sformatf("acknowledged load written %0d times", free_writes - writes_before));
              end
            end else if (free_writes > writes_before + 1) begin
              fail("refused load written more than once");
            end
          end
          if (last_error) begin
            error_count++;
          end else begin
            ok_count++;
          end
          // the port recovers, the core has the set, and nothing repeats
          writes_before = free_writes;
          check_core_settings();
          core_reset_seen = 1'b0;
          expect_read(REG_LINES_DONE, lines_done);
          load_coefficient(data);
          repeat (30) @(posedge clk_core);
          if (free_writes != writes_before + 1) begin
            fail($sformatf("core repeated or invented a load after reset: %0d writes",
                           free_writes - writes_before));
          end
        end
      end
    end
    expect_read(REG_COEF_INDEX, {22'd0, index_model});
    $display("%0t core reset sweep: %0d answered, %0d refused", $time, ok_count, error_count);
    if (ok_count == 0 || error_count == 0) begin
      fail("core reset sweep did not reach both outcomes");
    end
    line_chance = 30;
  endtask

  task automatic reg_reset_pulse(input int delay);
    repeat (delay) @(posedge clk_core);
    #2ns;
    rst_reg_pin = 1'b0;
    model = SETTINGS_RESET;
    model_changed();
    index_model = '0;
    repeat (4) @(posedge clk_reg);
    #2ns;
    rst_reg_pin = 1'b1;
  endtask

  // the first request after the synchronized reg reset is served
  task automatic first_cycle_request(input bit core_read, input bit core_in_reset);
    int cycles;
    wait (rst_reg_n === 1'b0);
    wait (rst_reg_n === 1'b1);
    #1ns;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = core_read ? REG_LAST_LINE : REG_PITCH;
    @(posedge clk_reg);
    outstanding = 1'b1;
    #1ns;
    reg_req = 1'b0;
    cycles = 1;
    while (!reg_ack && cycles < 40) begin
      @(posedge clk_reg);
      #1ns;
      cycles++;
    end
    if (!reg_ack) begin
      fail($sformatf("first request after reg reset not answered (core %0d)", core_read));
    end else if (reg_error && !(core_read && core_in_reset)) begin
      fail($sformatf("first request after reg reset refused (core %0d)", core_read));
    end else if (reg_error) begin
      if (cycles > CORE_LIMIT) begin
        fail("first core read after both resets refused late");
      end
    end else if (core_read && (reg_rdata !== {19'd0, last_line} || cycles > CORE_LIMIT)) begin
      fail($sformatf("first core read after reg reset gave %h after %0d cycles", reg_rdata,
                     cycles));
    end else if (!core_read && (reg_rdata !== 32'h40_0000 || cycles != 1)) begin
      fail("first read after reg reset gave the wrong PITCH");
    end
    @(posedge clk_reg);
    #1ns;
    outstanding = 1'b0;
  endtask

  task automatic test_reg_reset_sweep();
    int abandoned_count = 0;
    $display("%0t test reg reset in each cycle of a transfer", $time);
    core_reset_seen = 1'b0;
    line_chance = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 0; delay < 48; delay += 2) begin
          int writes_before;
          wait_status_clear(32'h22);
          if (dut.access_toggle != 1'(parity)) begin
            expect_read(REG_LINES_FLAGGED, lines_flagged);
          end
          write_setting(REG_X0, $urandom);
          write_setting(REG_CONTROL, 32'h0);
          writes_before = free_writes;
          new_core_values();
          fork
            begin
              if (kind == 0) begin
                read_reg(REG_LINES_DONE);
              end else begin
                write_reg(REG_COEF_DATA, $urandom);
              end
            end
            begin
              @(posedge clk_reg);
              reg_reset_pulse(delay);
            end
            first_cycle_request(delay % 4 == 2, 1'b0);
          join
          if (last_abandoned) begin
            abandoned_count++;
          end
          if (free_writes > writes_before + 1) begin
            fail("load repeated across a reg reset");
          end
          check_core_settings();
          check_pix_geometry("after a reg reset");
          expect_read(REG_COEF_INDEX, 0);
          expect_read(REG_CONTROL, 0);
          writes_before = free_writes;
          load_coefficient($urandom);
          expect_read(REG_LINES_DONE, lines_done);
          repeat (30) @(posedge clk_core);
          if (free_writes != writes_before + 1) begin
            fail("core repeated or invented a load after a reg reset");
          end
        end
      end
    end
    $display("%0t reg reset sweep: %0d accesses abandoned", $time, abandoned_count);
    if (abandoned_count == 0) begin
      fail("reg reset sweep abandoned no access");
    end
    line_chance = 30;
  endtask

  task automatic test_reg_reset_while_stopped();
    $display("%0t test reg reset while stopped", $time);
    write_reg(REG_CONTROL, 32'h2);
    wait_status_set(32'h1);
    fork
      reg_reset_pulse(0);
      first_cycle_request(1'b0, 1'b0);
    join
    wait_status_clear(32'h23);
    check_core_settings();
    expect_read(REG_LINES_DONE, lines_done);
  endtask

  // A settings write in the first clk_reg cycle after a reg reset is served,
  // and its set reaches the core through settings_sent, with the core running
  // and with it stopped.
  task automatic test_first_write();
    $display("%0t test settings write in the first cycle after the reg reset", $time);
    for (int stopped = 0; stopped < 2; stopped++) begin
      logic [31:0] data = $urandom;
      if (stopped == 1) begin
        write_reg(REG_CONTROL, 32'h2);
        wait_status_set(32'h1);
      end
      reg_reset_pulse(0);
      wait (rst_reg_n === 1'b1);
      #1ns;
      model_write(REG_X0, data);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = REG_X0;
      reg_wdata = data;
      @(posedge clk_reg);
      outstanding = 1'b1;
      #1ns;
      reg_req = 1'b0;
      reg_write = 1'b0;
      if (!reg_ack || reg_error) begin
        fail("settings write in the first cycle after the reg reset not answered at once");
      end
      @(posedge clk_reg);
      #1ns;
      outstanding = 1'b0;
      check_core_settings();
      if (dut.settings_sent !== model) begin
        fail($sformatf("held set %h after the first write, registers %h", dut.settings_sent, model));
      end
      expect_read(REG_X0, data);
      wait_status_clear(32'h1);
    end
  endtask

  task automatic test_both_resets();
    $display("%0t test both resets together", $time);
    for (int i = 0; i < 6; i++) begin
      fork
        reg_reset_pulse(i);
        core_reset_pulse(0, 4);
        first_cycle_request(i % 2 == 1, 1'b1);
      join
      check_core_settings();
      check_pix_geometry("after both resets");
      load_coefficient($urandom);
      expect_read(REG_LINES_DONE, lines_done);
    end
  endtask

  // main
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model = SETTINGS_RESET;
    settings_history.push_back(model);
    new_core_values();
    repeat (6) @(posedge clk_reg);
    rst_core_pin = 1'b1;
    rst_reg_pin = 1'b1;
    rst_pix_pin = 1'b1;
    rst_ifm_pin = 1'b1;
    rst_xfer_pin = 1'b1;
    wait (rst_reg_n === 1'b1 && rst_core_n === 1'b1);
    started = 1'b1;
    test_reset_values();
    test_read_write();
    test_errors();
    test_overrun();
    test_settings();
    test_core_access();
    test_stop();
    test_soft_reset();
    test_core_reset_sweep();
    test_reg_reset_sweep();
    test_reg_reset_while_stopped();
    test_first_write();
    test_both_resets();
    if (free_writes != gated_writes) begin
      fail($sformatf("%0d loads sent, %0d reached the gated clock", free_writes, gated_writes));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("unit testbench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $error("unit testbench timed out");
    $finish;
  end

endmodule
