// Shift models of the ASAP7 scan flops and lockup latches, from their Liberty functions

`timescale 1ns/1ps

// The outputs change 10 ps after the clock edge, so that no flop takes its neighbour's new value,
// however many clock gates and buffers of zero delay its own edge passes.
`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= #0.010 !(SE ? SI : D); \
endmodule

`define LOCKUP_LATCH(name) \
module name (output logic Q, input logic D, input logic CLK); \
  always @(CLK or D) if (!CLK) Q <= #0.010 D; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`LOCKUP_LATCH(DLLx1_ASAP7_75t_L)
`LOCKUP_LATCH(DLLx2_ASAP7_75t_L)
`LOCKUP_LATCH(DLLx3_ASAP7_75t_L)
`LOCKUP_LATCH(DLLx1_ASAP7_75t_R)
`LOCKUP_LATCH(DLLx2_ASAP7_75t_R)
`LOCKUP_LATCH(DLLx3_ASAP7_75t_R)
`LOCKUP_LATCH(DLLx1_ASAP7_75t_SL)
`LOCKUP_LATCH(DLLx2_ASAP7_75t_SL)
`LOCKUP_LATCH(DLLx3_ASAP7_75t_SL)
