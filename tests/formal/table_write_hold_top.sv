// ============================================================================
// table_write_hold_top.sv : formal harness of ldec_table_write, functional mode
// ============================================================================

// Every input is free except test_enable, which is 0 in functional mode. clk
// toggles at every solver step, and reset is held over the first two rising
// edges.
module top_formal (
  input logic         clk,
  input logic         reset,
  input logic         table_valid,
  input logic [1:0]   table_stream,
  input logic [8:0]   table_row,
  input logic [127:0] table_data,
  input logic [3:0]   run_active
);

  reg [1:0] edges    = 2'd0;
  reg       last_clk = 1'b0;

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk && edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always @* begin
    assume (clk != last_clk);
    if (edges != 2'd3)
      assume (reset);
  end

  ldec_table_write dut (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .table_valid  (table_valid),
    .table_stream (table_stream),
    .table_row    (table_row),
    .table_data   (table_data),
    .table_ready  (),
    .run_active   (run_active),
    .write_held   (),
    .busy         (),
    .map_write    (),
    .map_slot     (),
    .map_row      (),
    .map_data     (),
    .bank_write   (),
    .bank_row     (),
    .bank_data    ()
  );

endmodule
