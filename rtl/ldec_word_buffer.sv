// ============================================================================
// ldec_word_buffer.sv : input words of one slot and its turn window
// ============================================================================

module ldec_word_buffer #(
  parameter int         DEPTH = 4,
  parameter logic [1:0] SLOT  = 2'd0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         word_valid,
  input  logic [1:0]   word_stream,
  input  logic         word_last,
  input  logic [127:0] word_data,
  output logic         word_ready,

  input  logic         desc_valid,
  input  logic         desc_eos,
  input  logic [31:0]  desc_start,
  input  logic         run_active,
  output logic         eos_done,

  input  logic         window_select,
  input  logic         window_start,
  input  logic         window_cross,
  input  logic [6:0]   window_offset,
  output logic [127:0] window_first,
  output logic [63:0]  window_second,
  output logic         window_ready,

  output logic         words_held
);

  localparam int PW = (DEPTH > 4) ? 3 : ((DEPTH > 2) ? 2 : 1);
  localparam int CW = PW + 1;

  logic [127:0]     entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_clock;
  logic             valid_q;
  logic [1:0]       stream_q;
  logic             ready_q;
  logic             ready_seen;
  logic             accepted;
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    target;
  logic [PW-1:0]    read_pointer;
  logic [PW-1:0]    read_next;
  logic [PW-1:0]    read_after;
  logic [CW-1:0]    count;
  logic [CW-1:0]    count_next;
  logic [24:0]      head_word;
  logic [24:0]      head_next;
  logic             beyond;

  logic             have;
  logic             head_last;
  logic [24:0]      start_word;
  logic             start_here;
  logic             start_next;
  logic             start_behind;
  logic             cross_pop;
  logic             discard_pop;
  logic             flush_pop;
  logic             pop;
  logic             past_last;
  logic             beyond_set;
  logic             step;
  logic [PW-1:0]    index0;
  logic [PW-1:0]    index1;
  logic             last0;
  logic             zero;
  logic             present0;
  logic             present1;
  logic             offset_high;
  logic             aligned;
  logic [DEPTH-1:0] first_select;
  logic [DEPTH-1:0] second_select;

  function automatic logic [PW-1:0] advance (input logic [PW-1:0] pointer);
    advance = (pointer == PW'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ----------------------------------------------------------------------------
  // Port capture
  // ----------------------------------------------------------------------------

  // Each entry takes fe_word_data straight from the pin. While ready is high
  // the entry after the last committed word captures at every edge, and the
  // registered valid and stream tell a cycle later whether it holds a word.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= 1'b0;
      ready_seen <= 1'b0;
    end
    else begin
      valid_q    <= word_valid;
      ready_seen <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    stream_q <= word_stream;
  end

  assign accepted = valid_q & (stream_q == SLOT) & ready_seen;
  assign target   = accepted ? advance(write_pointer) : write_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ldec_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q & (target == PW'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic [127:0] data;
    logic         last;

    always_ff @(posedge entry_clock[i]) begin
      data <= word_data;
      last <= word_last;
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  // ----------------------------------------------------------------------------
  // Discard
  // ----------------------------------------------------------------------------

  assign have         = count != '0;
  assign head_last    = entry_last[read_pointer];
  assign start_word   = desc_start[31:7];
  assign start_here   = head_word == start_word;
  assign start_next   = head_next == start_word;
  assign start_behind = head_word < start_word;

  // A stream's last word stays until its end-of-stream descriptor, and bits
  // past it read as zero.
  assign cross_pop   = window_select & ~window_start & window_cross & have & ~head_last;
  assign discard_pop = ~run_active & desc_valid & ~desc_eos & have & ~head_last & start_behind;
  assign flush_pop   = ~run_active & desc_valid & desc_eos & have;
  assign pop         = cross_pop | discard_pop | flush_pop;
  assign eos_done    = flush_pop & head_last;
  assign past_last   = have & head_last & (window_start ? ~start_here : window_cross);
  assign beyond_set  = window_select & past_last;

  assign count_next = count + CW'(accepted) - CW'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_word     <= '0;
      head_next     <= 25'd1;
      beyond        <= 1'b0;
      ready_q       <= 1'b0;
    end
    else begin
      if (accepted) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      // The word after the head is kept too, so that the window select does
      // not wait for an incrementer.
      if (eos_done) begin
        head_word <= '0;
        head_next <= 25'd1;
      end
      else if (pop) begin
        head_word <= head_next;
        head_next <= head_next + 25'd1;
      end
      beyond <= ~eos_done & (beyond | beyond_set);

      // Room for one more word after the word captured at this edge, if any
      ready_q <= (count_next + CW'(ready_q & word_valid & (word_stream == SLOT))) < CW'(DEPTH);
    end
  end

  assign word_ready = ready_q & ~reset;
  assign words_held = have;

  // ----------------------------------------------------------------------------
  // Turn window
  // ----------------------------------------------------------------------------

  // The window's first word is the head, or the word after it when the turn
  // crosses into it or the next run starts there.
  assign step       = window_start ? start_next : window_cross;
  assign read_next  = advance(read_pointer);
  assign read_after = advance(read_next);
  assign index0     = step ? read_next : read_pointer;
  assign index1     = step ? read_after : read_next;
  assign last0      = entry_last[index0];

  assign zero        = beyond | past_last;
  assign present0    = count > CW'(step);
  assign present1    = count > (CW'(step) + 1'b1);
  assign offset_high = window_start ? (desc_start[6] & (desc_start[5:0] != '0)) : (window_offset[6] & (window_offset[5:0] != '0));
  assign aligned     = ~window_start | start_here | start_next;

  assign window_ready = window_select & (zero | (aligned & present0 & (~offset_high | last0 | present1)));

  // One-hot selects, zero for another slot's turn and past the last word
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign first_select[i]  = window_select & ~zero & (index0 == PW'(i));
    assign second_select[i] = window_select & ~zero & ~last0 & (index1 == PW'(i));
  end

  always_comb begin
    window_first  = '0;
    window_second = '0;
    for (int i = 0; i < DEPTH; i++) begin
      window_first  = window_first | (entry_data[i] & {128{first_select[i]}});
      window_second = window_second | (entry_data[i][63:0] & {64{second_select[i]}});
    end
  end

endmodule
