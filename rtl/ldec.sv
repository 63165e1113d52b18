// ============================================================================
// ldec.sv : Brotli literal decoder slice, top level
// ============================================================================

module ldec #(
  parameter int INPUT_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         fe_word_valid,
  input  logic [1:0]   fe_word_stream,
  input  logic         fe_word_last,
  input  logic [127:0] fe_word_data,
  output logic [3:0]   fe_word_ready,

  input  logic         fe_desc_valid,
  input  logic [1:0]   fe_desc_stream,
  input  logic         fe_desc_eos,
  input  logic [24:0]  fe_desc_count,
  input  logic [31:0]  fe_desc_start,
  input  logic [1:0]   fe_desc_block_type,
  input  logic [1:0]   fe_desc_context_mode,
  input  logic [7:0]   fe_desc_prev1,
  input  logic [7:0]   fe_desc_prev2,
  output logic [3:0]   fe_desc_ready,

  input  logic         fe_table_valid,
  input  logic [1:0]   fe_table_stream,
  input  logic [8:0]   fe_table_row,
  input  logic [127:0] fe_table_data,
  output logic         fe_table_ready,

  output logic         fe_end_valid,
  output logic [1:0]   fe_end_stream,
  output logic [31:0]  fe_end_bit,
  input  logic         fe_end_ready,

  output logic         lit_valid,
  output logic [1:0]   lit_stream,
  output logic [4:0]   lit_count,
  output logic         lit_last,
  output logic [127:0] lit_data,
  input  logic         lit_ready
);

  // ----------------------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------------------

  logic core_reset;
  logic fabric_reset;

  logic        host_start;
  logic        host_write;
  logic [9:0]  host_word;
  logic [31:0] host_wdata;
  logic        host_idle;
  logic        host_core_down;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic [3:0] stream_enable;
  logic [3:0] run_active;
  logic [3:0] desc_pending;
  logic [3:0] words_held;
  logic       table_busy;
  logic [3:0] event_literal_one;
  logic [3:0] event_literal_two;
  logic [3:0] event_run_end;
  logic [3:0] event_b_miss;
  logic [3:0] event_second_level;
  logic [3:0] event_stall;
  logic [3:0] event_error;

  wire [3:0]       head_valid;
  wire [3:0]       head_eos;
  wire [3:0][24:0] head_count;
  wire [3:0][31:0] head_start;
  wire [3:0][1:0]  head_block_type;
  wire [3:0][1:0]  head_context_mode;
  wire [3:0][7:0]  head_prev1;
  wire [3:0][7:0]  head_prev2;
  logic [3:0]      desc_take;
  wire [3:0]       eos_done;

  logic [3:0]       window_select;
  logic             window_start;
  logic             window_cross;
  logic [6:0]       window_offset;
  wire [3:0][127:0] window_first;
  wire [3:0][63:0]  window_second;
  wire [3:0]        window_ready;

  logic [3:0]             write_held;
  logic                   map_write;
  logic [1:0]             map_slot;
  logic [4:0]             map_row;
  logic [95:0]            map_data;
  logic [3:0][2:0]        bank_write;
  logic [3:0][2:0][7:0]   bank_row;
  logic [3:0][2:0][127:0] bank_data;

  logic [3:0]           c1_select;
  logic [2:0]           c1_read;
  logic [2:0][7:0]      c1_row;
  logic [2:0][2:0]      c1_entry;
  logic [3:0]           c3_select;
  logic                 c3_read;
  logic [7:0]           c3_row;
  logic [2:0]           c3_entry;
  wire [3:0][2:0][15:0] bank_entry;

  logic [1:0]  map_type_slot;
  logic [1:0]  map_type;
  logic [1:0]  map1_slot_next;
  logic [5:0]  map1_context;
  logic [11:0] map1_tree;
  logic [1:0]  map2_slot_next;
  logic [5:0]  map2_context;
  logic [11:0] map2_tree;

  logic [3:0]       packer_push;
  logic             push_two;
  logic             push_last;
  logic [7:0]       push_first;
  logic [7:0]       push_second;
  wire [3:0]        word_closed;
  wire [3:0][127:0] word_data;
  wire [3:0][4:0]   word_count;
  wire [3:0]        word_last;
  logic [3:0]       word_take;

  logic        end_push;
  logic [1:0]  end_slot;
  logic [31:0] end_bit;
  logic [3:0]  end_busy;

  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  ldec_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  ldec_reset_sync u_fabric_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .reset_out  (fabric_reset)
  );

  // ----------------------------------------------------------------------------
  // Registers and AHB-Lite slave
  // ----------------------------------------------------------------------------

  ldec_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .host_start     (host_start),
    .host_write     (host_write),
    .host_word      (host_word),
    .host_wdata     (host_wdata),
    .host_idle      (host_idle),
    .host_core_down (host_core_down),
    .host_done      (host_done),
    .host_rdata     (host_rdata)
  );

  ldec_reg_cdc u_reg_cdc (
    .clk            (clk),
    .hclk           (hclk),
    .core_reset     (core_reset),
    .fabric_reset   (fabric_reset),
    .host_start     (host_start),
    .host_write     (host_write),
    .host_word      (host_word),
    .host_wdata     (host_wdata),
    .host_idle      (host_idle),
    .host_core_down (host_core_down),
    .host_done      (host_done),
    .host_rdata     (host_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  ldec_regs u_regs (
    .clk                 (clk),
    .reset               (core_reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .stream_enable       (stream_enable),
    .status_run_active   (run_active),
    .status_desc_pending (desc_pending),
    .status_words_held   (words_held),
    .status_table_busy   (table_busy),
    .event_literal_one   (event_literal_one),
    .event_literal_two   (event_literal_two),
    .event_run_end       (event_run_end),
    .event_b_miss        (event_b_miss),
    .event_second_level  (event_second_level),
    .event_stall         (event_stall),
    .event_error         (event_error)
  );

  // ----------------------------------------------------------------------------
  // Table write path and context maps
  // ----------------------------------------------------------------------------

  ldec_table_write u_table_write (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .table_valid  (fe_table_valid),
    .table_stream (fe_table_stream),
    .table_row    (fe_table_row),
    .table_data   (fe_table_data),
    .table_ready  (fe_table_ready),
    .run_active   (run_active),
    .write_held   (write_held),
    .busy         (table_busy),
    .map_write    (map_write),
    .map_slot     (map_slot),
    .map_row      (map_row),
    .map_data     (map_data),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_data    (bank_data)
  );

  ldec_context_map u_context_map (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .write_enable    (map_write),
    .write_slot      (map_slot),
    .write_row       (map_row),
    .write_data      (map_data),
    .type_slot       (map_type_slot),
    .type_value      (map_type),
    .read1_slot_next (map1_slot_next),
    .read1_context   (map1_context),
    .read1_tree      (map1_tree),
    .read2_slot_next (map2_slot_next),
    .read2_context   (map2_context),
    .read2_tree      (map2_tree)
  );

  // ----------------------------------------------------------------------------
  // Stream slots
  // ----------------------------------------------------------------------------

  for (genvar S = 0; S < 4; S++) begin : g_stream
    ldec_word_buffer #(
      .DEPTH (INPUT_DEPTH),
      .SLOT  (2'(S))
    ) u_word_buffer (
      .clk           (clk),
      .reset         (core_reset),
      .test_enable   (scan_en),
      .word_valid    (fe_word_valid),
      .word_stream   (fe_word_stream),
      .word_last     (fe_word_last),
      .word_data     (fe_word_data),
      .word_ready    (fe_word_ready[S]),
      .desc_valid    (head_valid[S]),
      .desc_eos      (head_eos[S]),
      .desc_start    (head_start[S]),
      .run_active    (run_active[S]),
      .eos_done      (eos_done[S]),
      .window_select (window_select[S]),
      .window_start  (window_start),
      .window_cross  (window_cross),
      .window_offset (window_offset),
      .window_first  (window_first[S]),
      .window_second (window_second[S]),
      .window_ready  (window_ready[S]),
      .words_held    (words_held[S])
    );

    ldec_desc_queue #(
      .SLOT (2'(S))
    ) u_desc_queue (
      .clk               (clk),
      .reset             (core_reset),
      .test_enable       (scan_en),
      .desc_valid        (fe_desc_valid),
      .desc_stream       (fe_desc_stream),
      .desc_eos          (fe_desc_eos),
      .desc_count        (fe_desc_count),
      .desc_start        (fe_desc_start),
      .desc_block_type   (fe_desc_block_type),
      .desc_context_mode (fe_desc_context_mode),
      .desc_prev1        (fe_desc_prev1),
      .desc_prev2        (fe_desc_prev2),
      .desc_ready        (fe_desc_ready[S]),
      .take_run          (desc_take[S]),
      .take_end          (eos_done[S]),
      .head_valid        (head_valid[S]),
      .head_eos          (head_eos[S]),
      .head_count        (head_count[S]),
      .head_start        (head_start[S]),
      .head_block_type   (head_block_type[S]),
      .head_context_mode (head_context_mode[S]),
      .head_prev1        (head_prev1[S]),
      .head_prev2        (head_prev2[S])
    );

    ldec_packer u_packer (
      .clk         (clk),
      .reset       (core_reset),
      .test_enable (scan_en),
      .push        (packer_push[S]),
      .push_two    (push_two),
      .push_last   (push_last),
      .push_first  (push_first),
      .push_second (push_second),
      .word_closed (word_closed[S]),
      .word_data   (word_data[S]),
      .word_count  (word_count[S]),
      .word_last   (word_last[S]),
      .word_take   (word_take[S])
    );

    // Bank (S, K) is copy K of slot S's pool. Only copy 0 takes C3's address.
    for (genvar K = 0; K < 3; K++) begin : g_copy
      ldec_table_bank #(
        .C3_PORT (K == 0)
      ) u_bank (
        .clk          (clk),
        .reset        (core_reset),
        .test_enable  (scan_en),
        .c1_select    (c1_select[S]),
        .c1_read      (c1_read[K]),
        .c1_row       (c1_row[K]),
        .c1_entry     (c1_entry[K]),
        .c3_select    (c3_select[S]),
        .c3_read      (c3_read),
        .c3_row       (c3_row),
        .c3_entry     (c3_entry),
        .write_enable (bank_write[S][K]),
        .write_row    (bank_row[S][K]),
        .write_data   (bank_data[S][K]),
        .entry        (bank_entry[S][K])
      );
    end
  end

  // ----------------------------------------------------------------------------
  // Turn pipeline
  // ----------------------------------------------------------------------------

  ldec_turn u_turn (
    .clk                 (clk),
    .reset               (core_reset),
    .stream_enable       (stream_enable),
    .desc_valid          (head_valid),
    .desc_eos            (head_eos),
    .desc_count          (head_count),
    .desc_start          (head_start),
    .desc_block_type     (head_block_type),
    .desc_context_mode   (head_context_mode),
    .desc_prev1          (head_prev1),
    .desc_prev2          (head_prev2),
    .desc_take           (desc_take),
    .write_held          (write_held),
    .packer_closed       (word_closed),
    .end_busy            (end_busy),
    .run_active          (run_active),
    .window_select       (window_select),
    .window_start        (window_start),
    .window_cross        (window_cross),
    .window_offset       (window_offset),
    .window_first        (window_first),
    .window_second       (window_second),
    .window_ready        (window_ready),
    .c1_select           (c1_select),
    .c1_read             (c1_read),
    .c1_row              (c1_row),
    .c1_entry            (c1_entry),
    .c3_select           (c3_select),
    .c3_read             (c3_read),
    .c3_row              (c3_row),
    .c3_entry            (c3_entry),
    .bank_entry          (bank_entry),
    .map_type_slot       (map_type_slot),
    .map_type            (map_type),
    .map1_slot_next      (map1_slot_next),
    .map1_context        (map1_context),
    .map1_tree           (map1_tree),
    .map2_slot_next      (map2_slot_next),
    .map2_context        (map2_context),
    .map2_tree           (map2_tree),
    .packer_push         (packer_push),
    .push_two            (push_two),
    .push_last           (push_last),
    .push_first          (push_first),
    .push_second         (push_second),
    .end_push            (end_push),
    .end_slot            (end_slot),
    .end_bit             (end_bit),
    .status_desc_pending (desc_pending),
    .event_literal_one   (event_literal_one),
    .event_literal_two   (event_literal_two),
    .event_run_end       (event_run_end),
    .event_b_miss        (event_b_miss),
    .event_second_level  (event_second_level),
    .event_stall         (event_stall),
    .event_error         (event_error)
  );

  // ----------------------------------------------------------------------------
  // Output ports
  // ----------------------------------------------------------------------------

  ldec_out_arbiter u_out_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .word_closed (word_closed),
    .word_data   (word_data),
    .word_count  (word_count),
    .word_last   (word_last),
    .word_take   (word_take),
    .lit_valid   (lit_valid),
    .lit_stream  (lit_stream),
    .lit_count   (lit_count),
    .lit_last    (lit_last),
    .lit_data    (lit_data),
    .lit_ready   (lit_ready)
  );

  ldec_end_queue u_end_queue (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .push          (end_push),
    .push_slot     (end_slot),
    .push_bit      (end_bit),
    .slot_busy     (end_busy),
    .fe_end_valid  (fe_end_valid),
    .fe_end_stream (fe_end_stream),
    .fe_end_bit    (fe_end_bit),
    .fe_end_ready  (fe_end_ready)
  );

endmodule
