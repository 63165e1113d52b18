// ============================================================================
// ldec_desc_queue.sv : two-entry descriptor queue of one slot
// ============================================================================

module ldec_desc_queue #(
  parameter logic [1:0] SLOT = 2'd0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        desc_valid,
  input  logic [1:0]  desc_stream,
  input  logic        desc_eos,
  input  logic [24:0] desc_count,
  input  logic [31:0] desc_start,
  input  logic [1:0]  desc_block_type,
  input  logic [1:0]  desc_context_mode,
  input  logic [7:0]  desc_prev1,
  input  logic [7:0]  desc_prev2,
  output logic        desc_ready,

  input  logic        take_run,
  input  logic        take_end,
  output logic        head_valid,
  output logic        head_eos,
  output logic [24:0] head_count,
  output logic [31:0] head_start,
  output logic [1:0]  head_block_type,
  output logic [1:0]  head_context_mode,
  output logic [7:0]  head_prev1,
  output logic [7:0]  head_prev2
);

  logic        entry_eos   [2];
  logic [24:0] entry_count [2];
  logic [31:0] entry_start [2];
  logic [1:0]  entry_type  [2];
  logic [1:0]  entry_mode  [2];
  logic [7:0]  entry_prev1 [2];
  logic [7:0]  entry_prev2 [2];
  logic [1:0]  entry_clock;
  logic        valid_q;
  logic [1:0]  stream_q;
  logic        ready_q;
  logic        ready_seen;
  logic        accepted;
  logic        take;
  logic        write_pointer;
  logic        target;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;

  // ----------------------------------------------------------------------------
  // Port capture
  // ----------------------------------------------------------------------------

  // As in the word buffer, the free entry captures the pins at every edge
  // while ready is high, and the registered valid commits it.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= 1'b0;
      ready_seen <= 1'b0;
    end
    else begin
      valid_q    <= desc_valid;
      ready_seen <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    stream_q <= desc_stream;
  end

  assign accepted = valid_q & (stream_q == SLOT) & ready_seen;
  assign target   = write_pointer ^ accepted;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    ldec_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q & (target == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic        eos;
    logic [24:0] count_field;
    logic [31:0] start;
    logic [1:0]  block_type;
    logic [1:0]  context_mode;
    logic [7:0]  prev1;
    logic [7:0]  prev2;

    always_ff @(posedge entry_clock[i]) begin
      eos          <= desc_eos;
      count_field  <= desc_count;
      start        <= desc_start;
      block_type   <= desc_block_type;
      context_mode <= desc_context_mode;
      prev1        <= desc_prev1;
      prev2        <= desc_prev2;
    end

    assign entry_eos[i]   = eos;
    assign entry_count[i] = count_field;
    assign entry_start[i] = start;
    assign entry_type[i]  = block_type;
    assign entry_mode[i]  = context_mode;
    assign entry_prev1[i] = prev1;
    assign entry_prev2[i] = prev2;
  end

  // ----------------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------------

  assign take       = take_run | take_end;
  assign count_next = count + 2'(accepted) - 2'(take);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      ready_q       <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer ^ accepted;
      read_pointer  <= read_pointer ^ take;
      count         <= count_next;
      ready_q       <= (count_next == 2'd0) | ((count_next == 2'd1) & ~(ready_q & desc_valid & (desc_stream == SLOT)));
    end
  end

  assign desc_ready = ready_q & ~reset;

  // ----------------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------------

  assign head_valid        = count != 2'd0;
  assign head_eos          = entry_eos[read_pointer];
  assign head_count        = entry_count[read_pointer];
  assign head_start        = entry_start[read_pointer];
  assign head_block_type   = entry_type[read_pointer];
  assign head_context_mode = entry_mode[read_pointer];
  assign head_prev1        = entry_prev1[read_pointer];
  assign head_prev2        = entry_prev2[read_pointer];

endmodule
