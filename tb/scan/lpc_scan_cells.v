// Scan flops and the clock gate with a small clock-to-output delay, so that a
// zero-delay simulation of a netlist with buffered clocks shifts without races.
// They are read after the kit's models, so these definitions stand.
`timescale 1ns/1ps

module sky130_fd_sc_hd__sdfxtp_1 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= #0.05 (SCE ? SCD : D);
endmodule

module sky130_fd_sc_hd__sdfxtp_2 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= #0.05 (SCE ? SCD : D);
endmodule

module sky130_fd_sc_hd__sdfxtp_4 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= #0.05 (SCE ? SCD : D);
endmodule

module sky130_fd_sc_hd__sdfrtp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= #0.05 1'b0;
    else Q <= #0.05 (SCE ? SCD : D);
  end
endmodule

module sky130_fd_sc_hd__sdfrtp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= #0.05 1'b0;
    else Q <= #0.05 (SCE ? SCD : D);
  end
endmodule

module sky130_fd_sc_hd__sdfrtp_4 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= #0.05 1'b0;
    else Q <= #0.05 (SCE ? SCD : D);
  end
endmodule

module sky130_fd_sc_hd__sdfstp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B) Q <= #0.05 1'b1;
    else Q <= #0.05 (SCE ? SCD : D);
  end
endmodule

module sky130_fd_sc_hd__sdfstp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B) Q <= #0.05 1'b1;
    else Q <= #0.05 (SCE ? SCD : D);
  end
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input CLK, input GATE, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
