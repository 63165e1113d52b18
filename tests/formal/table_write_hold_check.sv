// ============================================================================
// table_write_hold_check.sv : write-data ordering of the table write path
// ============================================================================

// The hold exception on the SRAMs' write data (constraints/func.sdc,
// constraints/shift.sdc) rests on this property: a pair's write-data register
// never loads in a cycle in which its pair writes. The register loads at the
// edge that sets the pair's write strobe, and the SRAM samples the data one
// edge later, at an edge where the register cannot change. The data that a
// write's capture edge launches therefore never exists.
module table_write_hold_check (
  input logic            clk,
  input logic            reset,
  input logic [5:0]      pair_load,
  input logic [5:0][1:0] pair_write
);

  always @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < 6; p++) begin
        assert (!(pair_load[p] && (pair_write[p] != 2'b00)));
      end
    end
  end

endmodule

bind ldec_table_write table_write_hold_check u_hold_check (
  .clk        (clk),
  .reset      (reset),
  .pair_load  (pair_load),
  .pair_write (pair_write)
);
