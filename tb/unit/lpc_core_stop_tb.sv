// Unit testbench of the core clock stop: drain, close, open, reset, scan mode and RUN.
`timescale 1ns / 1ps

module lpc_core_stop_tb;

  logic clk_free = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic stop_request = 1'b0;
  logic run = 1'b1;
  logic core_run;
  logic stop_hold;
  logic stopped;
  logic clk_gated;

  always #6.060ns clk_free = !clk_free;

  // output lines on the gated clock, started only while stop_hold is low
  int line_remaining = 0;
  int line_chance = 20;
  int line_length = 60;
  logic output_busy;

  assign output_busy = line_remaining != 0;

  lpc_core_stop dut (
    .clk_free    (clk_free),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .stop_request(stop_request),
    .output_busy (output_busy),
    .run         (run),
    .core_run    (core_run),
    .stop_hold   (stop_hold),
    .stopped     (stopped),
    .clk_gated   (clk_gated)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // gated edges and the state that they see
  int   gated_edges = 0;
  bit   reopen_pending = 1'b0;
  bit   gated_seen = 1'b0;
  int   suppressed = 0;
  int   run_low_edges = 0;
  realtime rise_time;

  always @(posedge clk_gated) begin
    gated_edges++;
    if (rst_n && core_run !== 1'b1) begin
      run_low_edges++;
    end
    gated_seen <= 1'b1;
    rise_time = $realtime;
    if (stopped && stop_request && rst_n && !scan_mode) begin
      fail("gated edge while stopped");
    end
    if (reopen_pending && !stopped) begin
      fail("stopped fell before the gate opened");
    end
    reopen_pending = 1'b0;
    if (!rst_n) begin
      line_remaining <= 0;
    end else if (line_remaining != 0) begin
      line_remaining <= line_remaining - 1;
    end else if (!stop_hold && ($urandom_range(99) < line_chance)) begin
      line_remaining <= $urandom_range(line_length, 1);
    end
  end

  always @(negedge clk_gated) begin
    if ($realtime - rise_time < 6.0) begin
      fail("short high phase on the gated clock");
    end
  end

  always @(negedge clk_free) begin
    if (!gated_seen && rst_n) begin
      suppressed++;
      if (output_busy) begin
        fail("gate closed with an output line in flight");
      end
      if (!stop_hold) begin
        fail("gate closed without stop_hold");
      end
    end
    gated_seen <= 1'b0;
  end

  // stop_hold must cover the whole stop, and stopped must never come without it
  always @(posedge clk_free) begin
    if (rst_n && stopped && !stop_hold) begin
      fail("stopped without stop_hold");
    end
  end

  task automatic wait_stopped(input int limit);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_free);
      if (stopped) begin
        return;
      end
    end
    fail("never stopped");
  endtask

  task automatic release_stop();
    int edges;
    reopen_pending = 1'b1;
    stop_request = 1'b0;
    for (int i = 0; i < 10 && stopped; i++) begin
      @(posedge clk_free);
    end
    #1ns;
    if (stopped) begin
      fail("stopped stays after the request went away");
    end
    if (stop_hold) begin
      fail("stop_hold stays after stopped fell");
    end
    edges = gated_edges;
    repeat (4) @(posedge clk_free);
    #1ns;
    if (gated_edges - edges != 4) begin
      fail("gated clock not running after the stop");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(posedge clk_free);
    #2ns;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_free);
    if (gated_edges < 4 || stop_hold || stopped) begin
      fail("not running after reset");
    end

    // drain, close and open, with lines of random length in flight
    $display("%0t test stop sequence", $time);
    for (int i = 0; i < 40; i++) begin
      int hold_edge;
      int edges;
      repeat ($urandom_range(80)) @(posedge clk_free);
      #1ns;
      stop_request = 1'b1;
      hold_edge = 0;
      for (int j = 0; j < 5 && !stop_hold; j++) begin
        @(posedge clk_free);
        #1ns;
        hold_edge++;
      end
      if (!stop_hold) begin
        fail("stop_hold did not follow the request");
      end
      wait_stopped(line_length + 20);
      edges = gated_edges;
      repeat ($urandom_range(40, 5)) @(posedge clk_free);
      if (gated_edges != edges) begin
        fail("gated clock runs while stopped");
      end
      release_stop();
    end

    // a request withdrawn during the drain closes nothing
    $display("%0t test request withdrawn during drain", $time);
    line_chance = 100;
    line_length = 200;
    for (int i = 0; i < 20; i++) begin
      wait (output_busy);
      @(posedge clk_free);
      #1ns;
      stop_request = 1'b1;
      repeat ($urandom_range(12, 3)) @(posedge clk_free);
      #1ns;
      stop_request = 1'b0;
      repeat (4) @(posedge clk_free);
      #1ns;
      if (stopped || stop_hold) begin
        fail("withdrawn request left the core stopped or held");
      end
    end
    line_chance = 20;
    line_length = 60;

    // a core reset opens the gate, and a request still present stops again
    $display("%0t test core reset while stopped", $time);
    for (int i = 0; i < 6; i++) begin
      int edges;
      stop_request = 1'b1;
      wait_stopped(200);
      repeat (5) @(posedge clk_free);
      #2ns;
      rst_n = 1'b0;
      #1ns;
      if (stopped || stop_hold) begin
        fail("core reset left stopped or stop_hold");
      end
      edges = gated_edges;
      repeat (4) @(posedge clk_free);
      #2ns;
      if (gated_edges - edges != 4) begin
        fail("gate closed during core reset");
      end
      rst_n = 1'b1;
      if (i % 2 == 0) begin
        wait_stopped(200);
        release_stop();
      end else begin
        stop_request = 1'b0;
        repeat (8) @(posedge clk_free);
        if (stopped) begin
          fail("stopped again without a request");
        end
      end
    end

    // RUN = 0 with the gate open reaches every gated edge while it lasts, and
    // RUN = 0 inside a stop reaches exactly the first edge after the restart
    $display("%0t test RUN = 0 running and stopped", $time);
    if (run_low_edges != 0) begin
      fail($sformatf("the gated logic saw RUN = 0 at %0d edges while RUN was 1", run_low_edges));
    end
    for (int i = 0; i < 8; i++) begin
      int low_before;
      stop_request = 1'b0;
      line_chance = 0;
      wait (!output_busy && !stopped && !stop_hold);
      @(posedge clk_free);
      #1ns;
      low_before = run_low_edges;
      run = 1'b0;
      repeat (1 + i % 3) @(posedge clk_free);
      #1ns;
      run = 1'b1;
      repeat (2) @(posedge clk_free);
      if (run_low_edges - low_before != 1 + i % 3) begin
        fail($sformatf("RUN = 0 for %0d cycles with the gate open reached %0d gated edges", 1 + i % 3,
                       run_low_edges - low_before));
      end
      #1ns;
      stop_request = 1'b1;
      wait_stopped(200);
      repeat ($urandom_range(6, 1)) @(posedge clk_free);
      #1ns;
      low_before = run_low_edges;
      run = 1'b0;
      repeat (1 + i % 3) @(posedge clk_free);
      #1ns;
      run = 1'b1;
      repeat ($urandom_range(4, 1)) @(posedge clk_free);
      #1ns;
      release_stop();
      if (run_low_edges - low_before != 1) begin
        fail($sformatf("RUN = 0 inside a stop reached %0d gated edges after the restart, expected 1",
                       run_low_edges - low_before));
      end
    end
    line_chance = 20;

    // scan mode holds the gate open
    $display("%0t test scan mode", $time);
    stop_request = 1'b1;
    wait_stopped(200);
    scan_mode = 1'b1;
    begin
      int edges;
      edges = gated_edges;
      repeat (6) @(posedge clk_free);
      #1ns;
      if (gated_edges - edges != 6) begin
        fail($sformatf("scan mode does not open the gate: %0d edges", gated_edges - edges));
      end
    end
    scan_mode = 1'b0;
    repeat (2) @(posedge clk_free);
    release_stop();

    $display("%0t %0d free edges suppressed", $time, suppressed);
    if (suppressed < 400) begin
      fail("too few suppressed edges to trust the checks");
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
    #2ms;
    $display("BENCH FAIL watchdog");
    $error("unit testbench timed out");
    $finish;
  end

endmodule
