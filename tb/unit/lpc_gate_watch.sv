// Checks one clock-gated register group against its gate's enable
module lpc_gate_watch #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             active,
  input logic             enable,
  input logic             test_enable,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q
);

  int errors = 0;
  int loads = 0;
  int open_loads = 0;
  int first_load_edge = -1;
  int edges_since_reset = 0;

  logic             sampled = 1'b0;
  logic             enable_seen;
  logic             test_seen;
  logic [WIDTH-1:0] d_seen;
  logic [WIDTH-1:0] q_seen;

  // Values before the edge. A load that only test_enable explains, with D
  // different from Q, is counted apart to show that the open gate did it.
  always @(posedge clk) begin
    sampled = active && rst_n;
    if (!rst_n) begin
      edges_since_reset = 0;
      first_load_edge = -1;
    end else begin
      edges_since_reset++;
      enable_seen = enable;
      test_seen = test_enable;
      d_seen = d;
      q_seen = q;
      if (active && enable_seen && first_load_edge < 0) begin
        first_load_edge = edges_since_reset;
      end
    end
  end

  // Q after the edge
  always @(negedge clk) begin
    if (sampled && rst_n) begin
      if (enable_seen || test_seen) begin
        if (q !== d_seen) begin
          errors++;
          if (errors <= 5) begin
            $display("ERROR %0.3f ns: %m did not load %h at an %s edge, holds %h", $realtime, d_seen,
                     enable_seen ? "enabled" : "open", q);
          end
        end else begin
          loads++;
          if (!enable_seen && d_seen !== q_seen) begin
            open_loads++;
          end
        end
      end else if (q !== q_seen) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR %0.3f ns: %m changed from %h to %h at a closed edge", $realtime, q_seen, q);
        end
      end
    end
  end

endmodule
