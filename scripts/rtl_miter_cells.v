// ============================================================================
// rtl_miter_cells.v : ASAP7 flip-flop models for the RTL miter
// ============================================================================

// The Liberty flops hold the inverted state (IQN). These models hold the
// register value itself in "state", so that the miter can pair it with the
// RTL register of the same name without a polarity rule per cell.

`define PLAIN_FLOP(name) \
module name (input CLK, input D, output QN); \
  reg state; \
  always @(posedge CLK) state <= D; \
  assign QN = ~state; \
endmodule

`define SCAN_FLOP(name) \
module name (input CLK, input D, input SE, input SI, output QN); \
  reg state; \
  always @(posedge CLK) state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

// Set wins over reset, as clear_preset_var1 of the Liberty cell gives.
`define SET_RESET_FLOP(name) \
module name (input CLK, input D, input RESETN, input SETN, output QN); \
  reg state; \
  always @(posedge CLK, negedge RESETN, negedge SETN) \
    if (!SETN) state <= 1'b1; \
    else if (!RESETN) state <= 1'b0; \
    else state <= D; \
  assign QN = ~state; \
endmodule

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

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

// ----------------------------------------------------------------------------
// Reset synchronizer flops
// ----------------------------------------------------------------------------

`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
