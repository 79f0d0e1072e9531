`timescale 1ns / 1ps

// SEQUENTIAL CELLS
// The flops give QN 20 ps after the clock edge. With zero-delay gates a flop behind a clock gate
// sees its edge a few delta cycles late and would otherwise take the new value of a flop on the
// port's own branch.
`define SCAN_FLOP(name) \
module name (input logic CLK, D, SE, SI, output logic QN); \
    always @(posedge CLK) QN <= #0.02 !(SE ? SI : D); \
endmodule

`define RESET_FLOP(name) \
module name (input logic CLK, D, RESETN, SETN, output logic QN); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
        if (!SETN) QN <= #0.02 1'b0; \
        else if (!RESETN) QN <= #0.02 1'b1; \
        else QN <= #0.02 !D; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// PHYSICAL CELLS
module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_R;
endmodule
