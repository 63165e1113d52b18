// ============================================================================
// ldec_table_bank.sv : one copy of a stream's code-table pool
// ============================================================================

module ldec_table_bank #(
  parameter bit C3_PORT = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         c1_select,
  input  logic         c1_read,
  input  logic [7:0]   c1_row,
  input  logic [2:0]   c1_entry,
  input  logic         c3_select,
  input  logic         c3_read,
  input  logic [7:0]   c3_row,
  input  logic [2:0]   c3_entry,
  input  logic         write_enable,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic [15:0]  entry
);

  logic         c3_use;
  logic         c1_access;
  logic         c3_access;
  logic         chip_enable;
  logic [7:0]   address;
  logic [2:0]   entry_index;
  logic [7:0]   entry_select;
  logic [127:0] read_data;

  // ----------------------------------------------------------------------------
  // Address source
  // ----------------------------------------------------------------------------

  // The selects come from registers a cycle ahead, so that the late C1 and C3
  // addresses pass one mux on their way to the macro's own input register.
  // Only copy 0 has the C3 source. While scan shifts (test_enable high) the
  // macro is not enabled, so shifting neither reads nor writes the table and
  // the macro's write data has no hold relation in shift mode.
  assign c3_use      = C3_PORT & c3_select;
  assign c1_access   = c1_select & c1_read;
  assign c3_access   = c3_use & c3_read;
  assign chip_enable = (write_enable | c1_access | c3_access) & ~test_enable;
  assign address     = write_enable ? write_row : (c3_use ? c3_row : c1_row);
  assign entry_index = c3_use ? c3_entry : c1_entry;

  ldec_sram u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // ----------------------------------------------------------------------------
  // Entry select
  // ----------------------------------------------------------------------------

  // The one-hot select is zero after any cycle without a turn read, so the
  // macro's output (unknown after a cycle without ce_in) is never passed on.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_select <= '0;
    end
    else begin
      for (int j = 0; j < 8; j++) begin
        entry_select[j] <= (c1_access | c3_access) & ~write_enable & (entry_index == 3'(j));
      end
    end
  end

  always_comb begin
    entry = '0;
    for (int j = 0; j < 8; j++) begin
      entry = entry | (read_data[16*j +: 16] & {16{entry_select[j]}});
    end
  end

endmodule
