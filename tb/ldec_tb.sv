// ============================================================================
// ldec_tb.sv : self-checking top-level testbench of ldec
// ============================================================================

module ldec_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_RECORDS        = 65536;
  localparam int STALL_CYCLES       = 6000;
  localparam int WORD_HOLD_CYCLES   = 12;
  localparam int STRETCH_LOW_CYCLES = 64;
  localparam int AHB_WAIT_LIMIT     = 400;
  localparam int STARVE_OFFERS      = 16;
  localparam int ERROR_LIMIT        = 20;
  localparam real HCLK_PERIOD_NS    = 4.0;
  localparam real HCLK_OFFSET_NS    = 1.37;
  localparam real WATCHDOG_NS       = 400000.0;
  localparam real LONG_WATCHDOG_NS  = 900000.0;

  // Input buffer depth of the plan, and the descriptor queue
  localparam int INPUT_DEPTH = 2;
  localparam int DESC_DEPTH  = 2;

  localparam logic [3:0] KIND_TABLE = 4'd1;
  localparam logic [3:0] KIND_WORD  = 4'd2;
  localparam logic [3:0] KIND_DESC  = 4'd3;
  localparam logic [3:0] KIND_LIT   = 4'd4;
  localparam logic [3:0] KIND_END   = 4'd5;
  localparam logic [3:0] KIND_COUNT = 4'd6;
  localparam logic [3:0] KIND_SYNC  = 4'd7;
  localparam logic [3:0] KIND_STOP  = 4'd15;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_CLEAR    = 12'h00C;
  localparam logic [11:0] ADDR_SCRATCH  = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4C44_4543;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_LOST  = 2;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  // Clocks and resets start at their rest values, so that no edge occurs at
  // time zero however the simulator fills its variables
  logic         clk     = 1'b0;
  logic         rst_n   = 1'b0;
  logic         hclk    = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         fe_word_valid;
  logic [1:0]   fe_word_stream;
  logic         fe_word_last;
  logic [127:0] fe_word_data;
  logic [3:0]   fe_word_ready;

  logic         fe_desc_valid;
  logic [1:0]   fe_desc_stream;
  logic         fe_desc_eos;
  logic [24:0]  fe_desc_count;
  logic [31:0]  fe_desc_start;
  logic [1:0]   fe_desc_block_type;
  logic [1:0]   fe_desc_context_mode;
  logic [7:0]   fe_desc_prev1;
  logic [7:0]   fe_desc_prev2;
  logic [3:0]   fe_desc_ready;

  logic         fe_table_valid;
  logic [1:0]   fe_table_stream;
  logic [8:0]   fe_table_row;
  logic [127:0] fe_table_data;
  logic         fe_table_ready;

  logic         fe_end_valid;
  logic [1:0]   fe_end_stream;
  logic [31:0]  fe_end_bit;
  logic         fe_end_ready;

  logic         lit_valid;
  logic [1:0]   lit_stream;
  logic [4:0]   lit_count;
  logic         lit_last;
  logic [127:0] lit_data;
  logic         lit_ready;

  ldec dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hmastlock        (ahb_hmastlock),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .fe_word_valid        (fe_word_valid),
    .fe_word_stream       (fe_word_stream),
    .fe_word_last         (fe_word_last),
    .fe_word_data         (fe_word_data),
    .fe_word_ready        (fe_word_ready),
    .fe_desc_valid        (fe_desc_valid),
    .fe_desc_stream       (fe_desc_stream),
    .fe_desc_eos          (fe_desc_eos),
    .fe_desc_count        (fe_desc_count),
    .fe_desc_start        (fe_desc_start),
    .fe_desc_block_type   (fe_desc_block_type),
    .fe_desc_context_mode (fe_desc_context_mode),
    .fe_desc_prev1        (fe_desc_prev1),
    .fe_desc_prev2        (fe_desc_prev2),
    .fe_desc_ready        (fe_desc_ready),
    .fe_table_valid       (fe_table_valid),
    .fe_table_stream      (fe_table_stream),
    .fe_table_row         (fe_table_row),
    .fe_table_data        (fe_table_data),
    .fe_table_ready       (fe_table_ready),
    .fe_end_valid         (fe_end_valid),
    .fe_end_stream        (fe_end_stream),
    .fe_end_bit           (fe_end_bit),
    .fe_end_ready         (fe_end_ready),
    .lit_valid            (lit_valid),
    .lit_stream           (lit_stream),
    .lit_count            (lit_count),
    .lit_last             (lit_last),
    .lit_data             (lit_data),
    .lit_ready            (lit_ready)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real         period_ns;
  string       test_name;
  string       case_folder;
  int          seed;
  int unsigned random_state;

  int          error_count;
  longint      cycle;
  bit          case_abort;
  realtime     reset_fell;
  realtime     reset_rose;

  // Literal port and run-end readiness, input gaps, idle payload
  int          lit_ready_pct;
  int          end_ready_pct;
  int          input_gap_pct;
  int          word_hold_cycles;
  bit          phased_ready;
  bit          idle_noise;
  bit          writes_mode;
  bit          measure;
  int          phase_left;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int pct);
    return (next_random() % 100) < pct;
  endfunction

  function automatic logic [127:0] noise128();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  task automatic fail(input string text);
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL %s (cycle %0d, %0t)", text, cycle, $realtime);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic note(input string text);
    $display("note: %s", text);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // hclk starts at an odd offset and drifts against clk, 3.75 clk cycles each
  initial begin
    period_ns = 1.0666;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  logic core_live;
  int   lit_hold_errors;
  int   end_hold_errors;
  int   ahb_rule_errors;

  ldec_tb_hold_monitor #(.WIDTH(136), .NAME("lit")) u_lit_hold (
    .clk     (clk),
    .live    (core_live),
    .rst_n   (rst_n),
    .valid   (lit_valid),
    .ready   (lit_ready),
    .payload ({lit_stream, lit_count, lit_last, lit_data}),
    .errors  (lit_hold_errors)
  );

  ldec_tb_hold_monitor #(.WIDTH(34), .NAME("fe_end")) u_end_hold (
    .clk     (clk),
    .live    (core_live),
    .rst_n   (rst_n),
    .valid   (fe_end_valid),
    .ready   (fe_end_ready),
    .payload ({fe_end_stream, fe_end_bit}),
    .errors  (end_hold_errors)
  );

  ldec_tb_ahb_monitor u_ahb_rules (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .errors    (ahb_rule_errors)
  );

  // ==========================================================================
  // Case records
  // ==========================================================================

  logic [159:0] records [MAX_RECORDS];
  string        case_name;
  int           case_position;
  int           case_stop;
  bit           skip_tables;
  bit           skip_counts;

  int unsigned  word_queue    [4][$];
  int unsigned  control_queue [4][$];
  int unsigned  literal_queue [4][$];
  int unsigned  end_queue     [4][$];
  int unsigned  count_list    [$];

  int           run_descs_accepted [4];
  int           ends_received      [4];
  int           literal_words      [4];
  int           literal_first      [4];
  int           literal_final      [4];
  longint       first_word_cycle   [4];
  longint       final_word_cycle   [4];
  bit           slot_closed        [4];
  int           literal_received   [4];
  longint       literal_bytes      [4];
  longint       literal_total      [4];
  int           desc_boundaries    [4];
  int           table_boundaries   [4];
  bit           after_table        [4];

  longint       transfer_cycle [$];
  int           transfer_bytes [$];

  // Transfers in consecutive cycles
  longint       lit_cycle;
  longint       end_cycle;
  int           lit_back_to_back;
  int           end_back_to_back;
  longint       word_cycle;
  longint       desc_cycle;
  int           word_slot;
  int           desc_slot;
  int           word_back_to_back;
  int           desc_back_to_back;
  int           word_same_slot;
  int           desc_same_slot;

  // Room that each slot surely has, from the last core reset, idle STATUS or
  // ready seen high, less the transfers since
  int           word_room      [4];
  int           desc_room      [4];
  bit           word_again     [4];
  bit           desc_again     [4];
  int           word_transfers [4];
  int           desc_transfers [4];

  // Cycles in which a slot with room held its ready low
  int           word_refusals;
  int           desc_refusals;

  // Front end that offers from the ready registered at the last edge
  bit           registered_ready;
  logic [3:0]   word_ready_seen;
  logic [3:0]   desc_ready_seen;
  int           word_offers_refused;
  int           desc_offers_refused;
  int           word_refused_in_row [4];
  int           desc_refused_in_row [4];

  // Round robin of lit (0) and fe_end (1): slots known to wait when the
  // port's ready rises after a long stretch low, and the transfers since
  int           stretch_port;
  bit           stretch_low;
  int           stretch_left;
  bit           rr_armed  [2][4];
  int           rr_passed [2][4];
  int           rr_arms   [2];
  int           rr_full   [2];
  longint       run_accept_cycle [4][$];

  // Meetings of table rows with descriptors and run ends of one slot
  int           table_desc_same;
  int           table_desc_next;
  int           end_table_same;
  longint       table_taken_cycle [4];

  // Latest transfer of each slot on any port, for the starved word port
  longint       slot_moved_cycle [4];

  // Core reset rules
  int           reset_low_edges;
  int           edges_since_rise;
  bit           reset_seen;
  bit           lit_at_fall;
  bit           end_at_fall;
  logic [1:0]   valid_seen;
  logic [8:0]   ready_middle;
  bit           ready_middle_taken;
  bit           reset_moved;

  function automatic logic [3:0]   record_kind(input int i); return records[i][159:156]; endfunction
  function automatic logic [1:0]   record_slot(input int i); return records[i][155:154]; endfunction
  function automatic logic [25:0]  record_aux (input int i); return records[i][153:128]; endfunction
  function automatic logic [127:0] record_data(input int i); return records[i][127:0];   endfunction

  // Further copies that a WORD, DESC or LIT record stands for
  function automatic int record_copies(input int i);
    if (record_kind(i) == KIND_WORD || record_kind(i) == KIND_DESC || record_kind(i) == KIND_LIT)
      return int'(record_aux(i)[25:8]);
    return 0;
  endfunction

  function automatic string record_place(input int i);
    return $sformatf("%s.vec line %0d", case_name, i + 1);
  endfunction

  // Load and check one case file
  task automatic load_case(input string name);
    string path;
    int    handle;
    int    eos_count   [4];
    int    last_count  [4];
    int    final_word  [4];
    bit    after_sync;
    int    slot;
    int    group_slot;
    int    group_copies;
    int    times;

    case_name = name;
    path      = $sformatf("%s/%s.vec", case_folder, name);
    handle    = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", path));
      finish_run();
    end
    $fclose(handle);

    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    $readmemh(path, records);

    case_stop    = -1;
    after_sync   = 1'b0;
    group_slot   = -1;
    group_copies = 0;
    for (int s = 0; s < 4; s++) begin
      literal_words[s] = 0;
      literal_total[s] = 0;
      literal_first[s] = -1;
      literal_final[s] = -1;
      eos_count[s]     = 0;
      last_count[s]    = 0;
      final_word[s]    = -1;
    end

    for (int i = 0; i < MAX_RECORDS && case_stop < 0; i++) begin
      case (record_kind(i))
        KIND_TABLE, KIND_WORD, KIND_LIT, KIND_END: after_sync = 1'b0;
        KIND_DESC: after_sync = 1'b0;
        KIND_SYNC: after_sync = 1'b1;
        KIND_COUNT: begin
          if (!after_sync)
            fail($sformatf("%s: COUNT record not preceded by SYNC", record_place(i)));
          if (record_aux(i)[2:0] > 3'd5)
            fail($sformatf("%s: COUNT of counter %0d", record_place(i), record_aux(i)[2:0]));
        end
        KIND_STOP: case_stop = i;
        4'd0: begin
          fail($sformatf("%s: empty record, and no STOP before it", record_place(i)));
          finish_run();
        end
        default: begin
          fail($sformatf("%s: record of unknown kind %0d", record_place(i), record_kind(i)));
          finish_run();
        end
      endcase

      // A DESC record's copies repeat the LIT and END records right after it
      slot = record_slot(i);
      if (record_kind(i) == KIND_DESC) begin
        group_slot   = slot;
        group_copies = record_copies(i);
      end else if (!((record_kind(i) == KIND_LIT || record_kind(i) == KIND_END) && slot == group_slot)) begin
        group_slot   = -1;
        group_copies = 0;
      end
      times = (record_copies(i) + 1) * (record_kind(i) == KIND_DESC ? 1 : group_copies + 1);

      if (record_kind(i) == KIND_LIT) begin
        if (record_aux(i)[4:0] == 5'd0 || record_aux(i)[4:0] > 5'd16)
          fail($sformatf("%s: LIT record with count %0d", record_place(i), record_aux(i)[4:0]));
        if (literal_first[slot] < 0)
          literal_first[slot] = i;
        literal_final[slot] = i;
        literal_words[slot] += times;
        literal_total[slot] += times * record_aux(i)[4:0];
      end
      if (record_kind(i) == KIND_DESC && record_aux(i)[0])
        eos_count[slot] += times;
      if (record_kind(i) == KIND_WORD) begin
        final_word[slot] = i;
        if (record_aux(i)[0])
          last_count[slot] += times;
      end
    end

    if (case_stop < 0) begin
      fail($sformatf("%s has no STOP record", path));
      finish_run();
    end

    // A slot whose every stream is closed ends with an empty input buffer
    for (int s = 0; s < 4; s++)
      slot_closed[s] = eos_count[s] == last_count[s] &&
                       (final_word[s] < 0 || record_aux(final_word[s])[0]);

    case_position = 0;
    $display("case %s: %0d records, literal words per slot %0d %0d %0d %0d", name, case_stop,
             literal_words[0], literal_words[1], literal_words[2], literal_words[3]);
  endtask

  // Queue the records up to the next SYNC or STOP, with 1 returned at a SYNC
  function automatic bit load_segment();
    int i;

    count_list.delete();
    for (i = case_position; i < case_stop; i++) begin
      int s;
      int last;
      s = record_slot(i);
      case (record_kind(i))
        KIND_TABLE: if (!skip_tables) control_queue[s].push_back(i);
        KIND_WORD:  repeat (record_copies(i) + 1) word_queue[s].push_back(i);
        KIND_DESC: begin
          last = i;
          while (last + 1 < case_stop && record_slot(last + 1) == 2'(s) &&
                 (record_kind(last + 1) == KIND_LIT || record_kind(last + 1) == KIND_END))
            last++;
          repeat (record_copies(i) + 1) begin
            control_queue[s].push_back(i);
            for (int j = i + 1; j <= last; j++)
              repeat (record_copies(j) + 1)
                if (record_kind(j) == KIND_LIT)
                  literal_queue[s].push_back(j);
                else
                  end_queue[s].push_back(j);
          end
          i = last;
        end
        default: ;
      endcase
      if (record_kind(i) == KIND_SYNC)
        break;
    end

    if (i >= case_stop) begin
      case_position = case_stop;
      return 1'b0;
    end

    i++;
    while (i < case_stop && record_kind(i) == KIND_COUNT) begin
      count_list.push_back(i);
      i++;
    end
    case_position = i;
    return 1'b1;
  endfunction

  function automatic bit segment_done();
    for (int s = 0; s < 4; s++)
      if (word_queue[s].size() != 0 || control_queue[s].size() != 0 ||
          literal_queue[s].size() != 0 || end_queue[s].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_queues();
    for (int s = 0; s < 4; s++) begin
      word_queue[s].delete();
      control_queue[s].delete();
      literal_queue[s].delete();
      end_queue[s].delete();
      run_descs_accepted[s] = 0;
      ends_received[s]      = 0;
      first_word_cycle[s]   = -1;
      final_word_cycle[s]   = -1;
      literal_received[s]   = 0;
      literal_bytes[s]      = 0;
      desc_boundaries[s]    = 0;
      table_boundaries[s]   = 0;
      after_table[s]        = 1'b0;
      table_taken_cycle[s]  = -10;
      slot_moved_cycle[s]   = cycle;
      run_accept_cycle[s].delete();
      rr_armed[0][s]        = 1'b0;
      rr_armed[1][s]        = 1'b0;
    end
    count_list.delete();
    transfer_cycle.delete();
    transfer_bytes.delete();
    lit_cycle        = -10;
    end_cycle        = -10;
    lit_back_to_back = 0;
    end_back_to_back = 0;
    word_cycle       = -10;
    desc_cycle       = -10;
    word_back_to_back = 0;
    desc_back_to_back = 0;
    word_same_slot   = 0;
    desc_same_slot   = 0;
    rr_arms          = '{0, 0};
    rr_full          = '{0, 0};
  endtask

  // ==========================================================================
  // Front end and copy engine
  // ==========================================================================

  bit     engine_on;

  // Outputs are judged only once the core reset has acted at a clk edge,
  // since every flop starts at a random value in gate-level runs.
  bit     reset_acted;
  int     table_offer;
  int     table_offer_slot;
  int     desc_offer;
  int     word_offer;
  int     word_turn;
  int     desc_turn;
  int     table_turn;
  longint last_progress;

  function automatic bit table_eligible(input int s);
    int  head;
    int  pending;
    bit  end_leaving;

    if (control_queue[s].size() == 0)
      return 1'b0;
    head = control_queue[s][0];
    if (record_kind(head) != KIND_TABLE)
      return 1'b0;
    pending = run_descs_accepted[s] - ends_received[s];
    if (pending == 0)
      return 1'b1;

    // In the writes run a row may follow its slot's run end in the same cycle
    end_leaving = fe_end_valid === 1'b1 && fe_end_stream == 2'(s) && fe_end_ready;
    return writes_mode && pending == 1 && end_leaving && !table_boundaries[s][0];
  endfunction

  // Returns the control position (0 or 1) of the slot's next descriptor, or -1
  function automatic int desc_eligible(input int s);
    if (control_queue[s].size() == 0)
      return -1;
    if (record_kind(control_queue[s][0]) == KIND_DESC)
      return 0;

    // In the writes run a descriptor may join its table row in the same cycle
    if (writes_mode && control_queue[s].size() > 1 && table_offer == int'(control_queue[s][0]) &&
        fe_table_ready === 1'b1 && record_kind(control_queue[s][1]) == KIND_DESC &&
        !desc_boundaries[s][0])
      return 1;
    return -1;
  endfunction

  // Whether a slot's word or descriptor may be offered: on the second pass
  // any slot, else one whose ready is high, or was high at the last edge for
  // the registered front end
  function automatic bit slot_open(input logic ready_now, input logic ready_seen, input int pass);
    if (registered_ready)
      return ready_seen === 1'b1;
    return pass == 1 || ready_now === 1'b1;
  endfunction

  task automatic drive_idle_inputs();
    fe_word_valid  = 1'b0;
    fe_desc_valid  = 1'b0;
    fe_table_valid = 1'b0;
    if (idle_noise) begin
      fe_word_stream       = 2'(next_random());
      fe_word_last         = 1'(next_random());
      fe_word_data         = noise128();
      fe_desc_stream       = 2'(next_random());
      fe_desc_eos          = 1'(next_random());
      fe_desc_count        = 25'(next_random());
      fe_desc_start        = next_random();
      fe_desc_block_type   = 2'(next_random());
      fe_desc_context_mode = 2'(next_random());
      fe_desc_prev1        = 8'(next_random());
      fe_desc_prev2        = 8'(next_random());
      fe_table_stream      = 2'(next_random());
      fe_table_row         = 9'(next_random());
      fe_table_data        = noise128();
    end
  endtask

  // A port waiting on slots with words or run ends ready must serve each of
  // them within four transfers
  function automatic void arm_round_robin(input int port);
    int waiting;
    waiting = 0;
    for (int s = 0; s < 4; s++) begin
      bit ready_known;
      if (port == 0)
        ready_known = literal_received[s] >= 1 && literal_queue[s].size() >= 2;
      else
        ready_known = run_accept_cycle[s].size() != 0 && cycle - run_accept_cycle[s][0] >= STRETCH_LOW_CYCLES;
      if (ready_known)
        waiting++;
      if (ready_known && !rr_armed[port][s]) begin
        rr_armed[port][s]  = 1'b1;
        rr_passed[port][s] = 0;
        rr_arms[port]++;
      end
    end
    if (waiting == 4)
      rr_full[port]++;
  endfunction

  task automatic round_robin_step(input int port, input int served);
    string port_name;
    string item;
    port_name = "lit";
    item      = "word";
    if (port == 1) begin
      port_name = "fe_end";
      item      = "run end";
    end
    for (int s = 0; s < 4; s++)
      if (rr_armed[port][s]) begin
        if (s == served)
          rr_armed[port][s] = 1'b0;
        else begin
          rr_passed[port][s]++;
          if (rr_passed[port][s] >= 4) begin
            fail($sformatf("%s: slot %0d had a %s ready and was not served within four transfers",
                           port_name, s, item));
            rr_armed[port][s] = 1'b0;
          end
        end
      end
  endtask

  task automatic choose_readiness();
    // Stretches of STRETCH_LOW_CYCLES with lit_ready or fe_end_ready low
    if (stretch_port != 0) begin
      if (stretch_left <= 0) begin
        stretch_low  = !stretch_low;
        stretch_left = stretch_low ? STRETCH_LOW_CYCLES : 1 + int'(next_random() % 8);
        if (!stretch_low)
          arm_round_robin(stretch_port - 1);
      end
      stretch_left--;
      lit_ready    = stretch_port != 1 || !stretch_low;
      fe_end_ready = stretch_port != 2 || !stretch_low;
      return;
    end
    if (phased_ready) begin
      if (phase_left <= 0) begin
        case (next_random() % 6)
          0: lit_ready_pct = 0;
          1: lit_ready_pct = 25;
          2: lit_ready_pct = 50;
          3: lit_ready_pct = 80;
          default: lit_ready_pct = 100;
        endcase
        case (next_random() % 5)
          0: end_ready_pct = 0;
          1: end_ready_pct = 30;
          2: end_ready_pct = 70;
          default: end_ready_pct = 100;
        endcase
        phase_left = 8 + int'(next_random() % 120);
      end
      phase_left--;
    end
    lit_ready    = chance(lit_ready_pct);
    fe_end_ready = chance(end_ready_pct);
  endtask

  // Offers change on the falling edge of clk, after the design's outputs of
  // the cycle have settled, and transfers are taken on the rising edge.
  always @(negedge clk) begin
    if (!engine_on) begin
      lit_ready    = 1'b1;
      fe_end_ready = 1'b1;
      table_offer  = -1;
      desc_offer   = -1;
      word_offer   = -1;
      drive_idle_inputs();
    end else begin
      choose_readiness();
      if (idle_noise)
        drive_idle_inputs();
      else begin
        fe_word_valid = 1'b0;
        fe_desc_valid = 1'b0;
        fe_table_valid = 1'b0;
      end

      // Table port: a row once offered stays until taken
      if (table_offer < 0 && !chance(input_gap_pct)) begin
        for (int n = 0; n < 4 && table_offer < 0; n++) begin
          int s;
          s = (table_turn + n) % 4;
          if (table_eligible(s)) begin
            table_offer      = control_queue[s][0];
            table_offer_slot = s;
            table_turn       = s + 1;
          end
        end
      end
      if (table_offer >= 0) begin
        fe_table_valid  = 1'b1;
        fe_table_stream = record_slot(table_offer);
        fe_table_row    = record_aux(table_offer)[8:0];
        fe_table_data   = record_data(table_offer);
      end

      // Descriptor port: a ready slot first, at random in random runs
      desc_offer = -1;
      if (!chance(input_gap_pct)) begin
        int first_pass;
        first_pass = input_gap_pct != 0 && chance(30) ? 1 : 0;
        for (int pass = first_pass; pass < 2 && desc_offer < 0; pass++)
          for (int n = 0; n < 4 && desc_offer < 0; n++) begin
            int s;
            int position;
            s        = (desc_turn + n) % 4;
            position = desc_eligible(s);
            if (position >= 0 && slot_open(fe_desc_ready[s], desc_ready_seen[s], pass)) begin
              desc_offer = control_queue[s][position];
              desc_turn  = input_gap_pct != 0 ? int'(next_random() % 4) : s + 1;
            end
          end
      end
      if (desc_offer >= 0) begin
        logic [127:0] d;
        d = record_data(desc_offer);
        fe_desc_valid        = 1'b1;
        fe_desc_stream       = record_slot(desc_offer);
        fe_desc_eos          = record_aux(desc_offer)[0];
        fe_desc_count        = d[24:0];
        fe_desc_start        = d[63:32];
        fe_desc_block_type   = d[65:64];
        fe_desc_context_mode = d[67:66];
        fe_desc_prev1        = d[79:72];
        fe_desc_prev2        = d[87:80];
      end

      // Word port: a ready slot first, at random in random runs. A starved
      // port holds each slot's next word until the slot has gone
      // word_hold_cycles without a transfer, so that its turns wait for it.
      word_offer = -1;
      if (!chance(input_gap_pct)) begin
        int first_pass;
        first_pass = input_gap_pct != 0 && chance(30) ? 1 : 0;
        for (int pass = first_pass; pass < 2 && word_offer < 0; pass++)
          for (int n = 0; n < 4 && word_offer < 0; n++) begin
            int s;
            s = (word_turn + n) % 4;
            if (word_queue[s].size() != 0 && slot_open(fe_word_ready[s], word_ready_seen[s], pass) &&
                cycle - slot_moved_cycle[s] >= word_hold_cycles) begin
              word_offer = word_queue[s][0];
              word_turn  = input_gap_pct != 0 ? int'(next_random() % 4) : s + 1;
            end
          end
      end
      if (word_offer >= 0) begin
        fe_word_valid  = 1'b1;
        fe_word_stream = record_slot(word_offer);
        fe_word_last   = record_aux(word_offer)[0];
        fe_word_data   = record_data(word_offer);
      end
    end
  end

  // ==========================================================================
  // Transfers and scoreboard
  // ==========================================================================


  task automatic check_literal(input int s);
    int i;
    if (literal_queue[s].size() == 0) begin
      fail($sformatf("slot %0d: literal word not expected (count %0d, last %b, data %h)",
                     s, lit_count, lit_last, lit_data));
      return;
    end
    i = literal_queue[s].pop_front();
    literal_received[s]++;
    literal_bytes[s] += lit_count;
    if (lit_count !== record_aux(i)[4:0] || lit_last !== record_aux(i)[5] || lit_data !== record_data(i))
      fail($sformatf("slot %0d: literal word differs from %s: got count %0d last %b data %h, expected count %0d last %b data %h",
                     s, record_place(i), lit_count, lit_last, lit_data,
                     record_aux(i)[4:0], record_aux(i)[5], record_data(i)));
    if (i == literal_first[s] && first_word_cycle[s] < 0)
      first_word_cycle[s] = cycle;
    if (i == literal_final[s])
      final_word_cycle[s] = cycle;
    if (measure) begin
      transfer_cycle.push_back(cycle);
      transfer_bytes.push_back(int'(lit_count));
    end
  endtask

  task automatic check_end(input int s);
    int i;
    if (end_queue[s].size() == 0) begin
      fail($sformatf("slot %0d: run end not expected (bit %0d)", s, fe_end_bit));
      return;
    end
    i = end_queue[s].pop_front();
    if (fe_end_bit !== record_data(i)[31:0])
      fail($sformatf("slot %0d: run end differs from %s: got bit %0d, expected %0d",
                     s, record_place(i), fe_end_bit, record_data(i)[31:0]));
    ends_received[s]++;
  endtask

  task automatic take_input(input string port, input int offered, input int s, input int position);
    if (offered < 0 || record_slot(offered) != 2'(s)) begin
      fail($sformatf("%s: transfer on slot %0d that the bench did not offer", port, s));
      return;
    end
    if (port == "fe_word") begin
      if (word_queue[s].size() == 0 || word_queue[s][0] != offered)
        fail("fe_word: bench lost the order of its words");
      else
        void'(word_queue[s].pop_front());
    end else begin
      if (control_queue[s].size() <= position || control_queue[s][position] != offered)
        fail($sformatf("%s: accepted out of the offering order", port));
      else
        control_queue[s].delete(position);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Ready comes from flip-flops and never follows the inputs of its cycle
    if (core_live && ready_middle_taken && !reset_moved && rst_n === 1'b1 &&
        {fe_word_ready, fe_desc_ready, fe_table_ready} !== ready_middle)
      fail("ready changed within a cycle of clk");
    ready_middle_taken = 1'b0;

    // Core reset rules
    if (rst_n !== 1'b1) begin
      if (fe_word_ready !== 4'b0 || fe_desc_ready !== 4'b0 || fe_table_ready !== 1'b0)
        fail($sformatf("ready high in core reset (word %b, desc %b, table %b)",
                       fe_word_ready, fe_desc_ready, fe_table_ready));
      if (reset_low_edges >= 1 && (lit_valid !== 1'b0 || fe_end_valid !== 1'b0))
        fail($sformatf("valid high in core reset (lit %b, fe_end %b)", lit_valid, fe_end_valid));
      if (reset_low_edges == 0 && ((lit_at_fall && lit_valid !== 1'b1) || (end_at_fall && fe_end_valid !== 1'b1)))
        fail("word offered when rst_n fell withdrawn before the next edge");
      lit_at_fall      = 1'b0;
      end_at_fall      = 1'b0;
      word_room        = '{default: INPUT_DEPTH};
      desc_room        = '{default: DESC_DEPTH};
      reset_low_edges  = reset_low_edges + 1;
      edges_since_rise = 0;
      reset_seen       = 1'b1;
    end else begin
      if (reset_seen && edges_since_rise < 2) begin
        if (fe_word_ready !== 4'b0 || fe_desc_ready !== 4'b0 || fe_table_ready !== 1'b0)
          fail($sformatf("ready high %0d edges after rst_n rose", edges_since_rise + 1));
        if (lit_valid !== 1'b0 || fe_end_valid !== 1'b0)
          fail($sformatf("valid high %0d edges after rst_n rose", edges_since_rise + 1));
      end
      reset_low_edges = 0;
      if (edges_since_rise < 1000)
        edges_since_rise = edges_since_rise + 1;
    end

    // Unknown outputs
    if (core_live) begin
      if ($isunknown(fe_word_ready) || $isunknown(fe_desc_ready) || $isunknown(fe_table_ready))
        fail($sformatf("ready unknown (word %b, desc %b, table %b)", fe_word_ready, fe_desc_ready, fe_table_ready));
      if ($isunknown(lit_valid) || $isunknown(fe_end_valid))
        fail($sformatf("valid unknown (lit %b, fe_end %b)", lit_valid, fe_end_valid));
    end

    // A slot with room left after a transfer takes another in the next cycle
    if (core_live)
      for (int s = 0; s < 4; s++) begin
        if (word_again[s] && fe_word_ready[s] !== 1'b1)
          fail($sformatf("fe_word: slot %0d refused a word in the cycle after a transfer, with room for %0d more",
                         s, word_room[s]));
        if (desc_again[s] && fe_desc_ready[s] !== 1'b1)
          fail($sformatf("fe_desc: slot %0d refused a descriptor in the cycle after a transfer, with room for %0d more",
                         s, desc_room[s]));
      end
    word_again = '{default: 1'b0};
    desc_again = '{default: 1'b0};

    // Ready is high while the slot has room. The first edge out of reset still
    // shows the ready flops' reset value, so judging starts one edge later.
    if (core_live && edges_since_rise >= 4)
      for (int s = 0; s < 4; s++) begin
        if (word_room[s] > 0 && fe_word_ready[s] !== 1'b1) begin
          if (word_refusals == 0)
            fail($sformatf("fe_word: ready of slot %0d low with at least %0d free entries", s, word_room[s]));
          word_refusals++;
        end
        if (desc_room[s] > 0 && fe_desc_ready[s] !== 1'b1) begin
          if (desc_refusals == 0)
            fail($sformatf("fe_desc: ready of slot %0d low with at least %0d free entries", s, desc_room[s]));
          desc_refusals++;
        end
      end

    // Ready seen high shows a free entry, and only a transfer of the slot
    // takes it, so ready may next fall only at an edge with such a transfer.
    for (int s = 0; s < 4; s++) begin
      if (fe_word_ready[s] === 1'b1 && word_room[s] < 1)
        word_room[s] = 1;
      if (fe_desc_ready[s] === 1'b1 && desc_room[s] < 1)
        desc_room[s] = 1;
    end

    // Refused offers of the registered front end. It offers only to a slot
    // whose ready was high in the previous cycle, so a refusal follows a
    // transfer that filled the slot, and a row of them starves the slot.
    if (registered_ready && core_live) begin
      if (word_offer >= 0) begin
        if (fe_word_ready[fe_word_stream] === 1'b1)
          word_refused_in_row[fe_word_stream] = 0;
        else begin
          word_offers_refused++;
          word_refused_in_row[fe_word_stream]++;
          if (word_refused_in_row[fe_word_stream] >= STARVE_OFFERS)
            starved("fe_word", fe_word_stream);
        end
      end
      if (desc_offer >= 0) begin
        if (fe_desc_ready[fe_desc_stream] === 1'b1)
          desc_refused_in_row[fe_desc_stream] = 0;
        else begin
          desc_offers_refused++;
          desc_refused_in_row[fe_desc_stream]++;
          if (desc_refused_in_row[fe_desc_stream] >= STARVE_OFFERS)
            starved("fe_desc", fe_desc_stream);
        end
      end
    end
    word_ready_seen = fe_word_ready;
    desc_ready_seen = fe_desc_ready;

    // Inputs taken, the table row ahead of a descriptor of the same cycle
    if (fe_table_valid && fe_table_ready === 1'b1) begin
      table_taken_cycle[table_offer_slot] = cycle;
      slot_moved_cycle[table_offer_slot]  = cycle;
      if (fe_end_valid === 1'b1 && fe_end_ready && fe_end_stream == 2'(table_offer_slot))
        end_table_same++;
      take_input("fe_table", table_offer, table_offer_slot, 0);
      if (!after_table[table_offer_slot] && run_descs_accepted[table_offer_slot] != 0)
        table_boundaries[table_offer_slot]++;
      after_table[table_offer_slot] = 1'b1;
      table_offer   = -1;
      last_progress = cycle;
    end
    if (fe_desc_valid && fe_desc_ready[fe_desc_stream] === 1'b1) begin
      if (table_taken_cycle[fe_desc_stream] == cycle)
        table_desc_same++;
      if (table_taken_cycle[fe_desc_stream] == cycle - 1)
        table_desc_next++;
      take_input("fe_desc", desc_offer, fe_desc_stream, 0);
      slot_moved_cycle[fe_desc_stream] = cycle;
      desc_transfers[fe_desc_stream]++;
      desc_room[fe_desc_stream]--;
      desc_again[fe_desc_stream] = desc_room[fe_desc_stream] > 0;
      if (desc_cycle == cycle - 1) begin
        desc_back_to_back++;
        if (desc_slot == int'(fe_desc_stream))
          desc_same_slot++;
      end
      desc_cycle = cycle;
      desc_slot  = fe_desc_stream;
      if (!fe_desc_eos) begin
        run_descs_accepted[fe_desc_stream]++;
        run_accept_cycle[fe_desc_stream].push_back(cycle);
      end
      if (after_table[fe_desc_stream])
        desc_boundaries[fe_desc_stream]++;
      after_table[fe_desc_stream] = 1'b0;
      desc_offer    = -1;
      last_progress = cycle;
    end
    if (fe_word_valid && fe_word_ready[fe_word_stream] === 1'b1) begin
      take_input("fe_word", word_offer, fe_word_stream, 0);
      slot_moved_cycle[fe_word_stream] = cycle;
      word_transfers[fe_word_stream]++;
      word_room[fe_word_stream]--;
      word_again[fe_word_stream] = word_room[fe_word_stream] > 0;
      if (word_cycle == cycle - 1) begin
        word_back_to_back++;
        if (word_slot == int'(fe_word_stream))
          word_same_slot++;
      end
      word_cycle = cycle;
      word_slot  = fe_word_stream;
      word_offer    = -1;
      last_progress = cycle;
    end

    // Outputs taken
    if (reset_acted && lit_valid === 1'b1 && lit_ready) begin
      check_literal(lit_stream);
      round_robin_step(0, lit_stream);
      slot_moved_cycle[lit_stream] = cycle;
      if (lit_cycle == cycle - 1)
        lit_back_to_back++;
      lit_cycle     = cycle;
      last_progress = cycle;
    end
    if (reset_acted && fe_end_valid === 1'b1 && fe_end_ready) begin
      check_end(fe_end_stream);
      round_robin_step(1, fe_end_stream);
      if (run_accept_cycle[fe_end_stream].size() != 0)
        void'(run_accept_cycle[fe_end_stream].pop_front());
      slot_moved_cycle[fe_end_stream] = cycle;
      if (end_cycle == cycle - 1)
        end_back_to_back++;
      end_cycle     = cycle;
      last_progress = cycle;
    end

    core_live = rst_n === 1'b1 && edges_since_rise >= 2;
    if (rst_n === 1'b0)
      reset_acted = 1'b1;
  end

  // A word on lit or fe_end when rst_n falls still leaves at the next edge
  always @(negedge rst_n) begin
    #0.01;
    if (fe_word_ready !== 4'b0 || fe_desc_ready !== 4'b0 || fe_table_ready !== 1'b0)
      fail("ready not forced low when rst_n fell");
    lit_at_fall = core_live && valid_seen[1] === 1'b1;
    end_at_fall = core_live && valid_seen[0] === 1'b1;
  end

  // Valids as they stood just before any change of rst_n
  always @(clk) begin
    #0.01;
    if (rst_n === 1'b1)
      valid_seen = {lit_valid, fe_end_valid};
  end

  always @(posedge clk) begin
    #0.05;
    ready_middle       = {fe_word_ready, fe_desc_ready, fe_table_ready};
    ready_middle_taken = 1'b1;
    reset_moved        = 1'b0;
  end

  always @(rst_n)
    reset_moved = 1'b1;

  // ==========================================================================
  // AHB-Lite master and bus
  // ==========================================================================

  typedef struct packed {
    int          id;
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          other_wait;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit           address_busy;
  bit           data_busy;
  bit           bus_advance;
  logic         other_hready;
  int           other_wait_left;
  int           ahb_next_id;

  int           ahb_response    [int];
  logic [31:0]  ahb_read_data   [int];
  realtime      ahb_accept_time [int];
  realtime      ahb_finish_time [int];
  longint       ahb_accept_cycle [int];
  longint       ahb_finish_cycle [int];

  // Bus: ldec in its data phase, another slave with its own wait states, or
  // the default slave, which is always ready.
  assign ahb_hready = !data_busy ? 1'b1 :
                      data_request.sel ? ahb_hreadyout :
                      data_request.trans[1] ? other_hready : 1'b1;

  task automatic drive_address(input ahb_request_t r);
    ahb_hsel      = r.sel;
    ahb_htrans    = r.trans;
    ahb_hwrite    = r.write;
    ahb_hsize     = r.size;
    ahb_haddr     = r.addr;
    ahb_hburst    = r.trans == TRANS_SEQ ? 3'b001 : 3'b000;
    ahb_hprot     = 4'b0011;
    ahb_hmastlock = 1'b0;
  endtask

  task automatic drive_bus_idle();
    ahb_hsel      = 1'b0;
    ahb_htrans    = TRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_haddr     = 12'(next_random());
    ahb_hburst    = 3'b000;
    ahb_hprot     = 4'b0011;
    ahb_hmastlock = 1'b0;
  endtask

  function automatic void lose(input int id);
    ahb_response[id]    = RESP_LOST;
    ahb_read_data[id]   = 32'h0;
    ahb_finish_time[id] = $realtime;
  endfunction

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && ahb_hready === 1'b1) begin
      if (data_busy) begin
        ahb_response[data_request.id]    = !data_request.sel ? RESP_OKAY : ahb_hresp ? RESP_ERROR : RESP_OKAY;
        ahb_read_data[data_request.id]   = ahb_hrdata;
        ahb_finish_time[data_request.id]  = $realtime;
        ahb_finish_cycle[data_request.id] = cycle;
      end
      if (address_busy) begin
        ahb_accept_time[address_request.id]  = $realtime;
        ahb_accept_cycle[address_request.id] = cycle;
      end
      bus_advance = 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (data_busy)
        lose(data_request.id);
      if (address_busy)
        lose(address_request.id);
      data_busy    = 1'b0;
      address_busy = 1'b0;
      bus_advance  = 1'b0;
      other_hready = 1'b1;
      drive_bus_idle();
      ahb_hwdata   = 32'h0;
    end else begin
      if (bus_advance) begin
        bus_advance  = 1'b0;
        data_busy    = address_busy;
        data_request = address_request;
        address_busy = 1'b0;
        if (data_busy && !data_request.sel && data_request.trans[1]) begin
          other_wait_left = data_request.other_wait;
          other_hready    = other_wait_left == 0;
        end
        ahb_hwdata = data_busy && data_request.write ? data_request.wdata : next_random();
        drive_bus_idle();
      end else if (data_busy && !data_request.sel && data_request.trans[1]) begin
        other_wait_left = other_wait_left - 1;
        other_hready    = other_wait_left <= 0;
      end

      // An IDLE bus may start a transfer even while hready is low
      if (!address_busy && ahb_requests.size() != 0) begin
        address_request = ahb_requests.pop_front();
        address_busy    = 1'b1;
        drive_address(address_request);
      end
    end
  end

  function automatic int ahb_post(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                                  input logic sel = 1'b1, input int other_wait = 0);
    ahb_request_t r;
    r.id         = ahb_next_id;
    r.sel        = sel;
    r.trans      = trans;
    r.write      = write;
    r.size       = size;
    r.addr       = addr;
    r.wdata      = wdata;
    r.other_wait = other_wait;
    ahb_next_id  = ahb_next_id + 1;
    ahb_requests.push_back(r);
    return r.id;
  endfunction

  task automatic ahb_wait(input int id, output int response, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!ahb_response.exists(id)) begin
      @(posedge hclk);
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer %0d not completed in %0d hclk cycles", id, AHB_WAIT_LIMIT));
        finish_run();
      end
    end
    response = ahb_response[id];
    data     = ahb_read_data[id];
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output int response, output logic [31:0] data,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ);
    int id;
    id = ahb_post(write, addr, wdata, size, trans);
    ahb_wait(id, response, data);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    int          response;
    logic [31:0] data;
    ahb_access(1'b0, addr, 32'h0, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("read of %s (0x%03h) got response %0d", what, addr, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %s (0x%03h) got %h, expected %h", what, addr, data & mask, expected & mask));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    int response;
    ahb_access(1'b0, addr, 32'h0, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("read of 0x%03h got response %0d", addr, response));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] wdata);
    int          response;
    logic [31:0] data;
    ahb_access(1'b1, addr, wdata, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("write of %h to 0x%03h got response %0d", wdata, addr, response));
  endtask

  task automatic error_expect(input logic write, input logic [11:0] addr, input logic [2:0] size);
    int          response;
    logic [31:0] data;
    ahb_access(write, addr, 32'hDEAD_BEEF, response, data, size);
    if (response != RESP_ERROR)
      fail($sformatf("%s of 0x%03h size %0d got response %0d, expected ERROR",
                     write ? "write" : "read", addr, size, response));
  endtask

  function automatic logic [11:0] counter_address(input int s, input int k);
    return ADDR_COUNTERS + 12'(32 * s + 4 * k);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_begin();
    @(negedge clk);
    #(period_ns * 0.17);
    rst_n = 1'b0;
  endtask

  // rst_n rises on a falling edge of clk, so that the first rising edge after
  // it is unambiguous.
  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // rst_n falls while lit (or fe_end) offers a word, and the case stops
  task automatic reset_during_offer(input bit on_end);
    do
      @(negedge clk);
    while (on_end ? fe_end_valid !== 1'b1 : lit_valid !== 1'b1);
    #(period_ns * 0.2);
    reset_fell = $realtime;
    rst_n      = 1'b0;
    case_abort = 1'b1;
  endtask

  task automatic core_reset_pulse();
    engine_on = 1'b0;
    core_reset_begin();
    repeat (12) @(posedge clk);
    clear_queues();
    core_reset_end();
    repeat (4) @(posedge hclk);
  endtask

  task automatic fabric_reset_begin();
    #(HCLK_PERIOD_NS * 0.31);
    hresetn = 1'b0;
  endtask

  task automatic fabric_reset_end();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Case execution
  // ==========================================================================

  task automatic dump_state();
    for (int s = 0; s < 4; s++)
      $display("  slot %0d: words %0d, control %0d (head %s), literal words %0d, run ends %0d, runs open %0d, ready word %b desc %b",
               s, word_queue[s].size(), control_queue[s].size(),
               control_queue[s].size() ? record_place(control_queue[s][0]) : "none",
               literal_queue[s].size(), end_queue[s].size(),
               run_descs_accepted[s] - ends_received[s], fe_word_ready[s], fe_desc_ready[s]);
    $display("  table ready %b, lit valid %b, fe_end valid %b", fe_table_ready, lit_valid, fe_end_valid);
  endtask

  task automatic starved(input string port, input int s);
    fail($sformatf("%s: slot %0d starved, %0d offers in a row refused, each made after a cycle in which its ready was high",
                   port, s, STARVE_OFFERS));
    dump_state();
    finish_run();
  endtask

  task automatic wait_segment();
    last_progress = cycle;
    while (!segment_done() && !case_abort) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles in %s", STALL_CYCLES, case_name));
        dump_state();
        finish_run();
      end
    end
  endtask

  // STATUS, and the room of every slot whose buffer or descriptor queue it
  // shows empty. Transfers since the read was posted are taken off.
  task automatic read_status(output logic [31:0] status);
    int words_before [4];
    int descs_before [4];
    words_before = word_transfers;
    descs_before = desc_transfers;
    read_value(ADDR_STATUS, status);
    for (int s = 0; s < 4; s++) begin
      if (!status[8 + s] && word_room[s] < INPUT_DEPTH - (word_transfers[s] - words_before[s]))
        word_room[s] = INPUT_DEPTH - (word_transfers[s] - words_before[s]);
      if (!status[4 + s] && desc_room[s] < DESC_DEPTH - (desc_transfers[s] - descs_before[s]))
        desc_room[s] = DESC_DEPTH - (desc_transfers[s] - descs_before[s]);
    end
  endtask

  task automatic check_counts();
    logic [31:0] status;
    read_status(status);
    for (int n = 0; n < count_list.size(); n++) begin
      int i;
      int s;
      int k;
      i = count_list[n];
      s = record_slot(i);
      k = record_aux(i)[2:0];
      read_expect(counter_address(s, k), record_data(i)[31:0],
                  $sformatf("counter %0d of slot %0d (%s)", k, s, record_place(i)));
    end
  endtask

  // WORDS_HELD is known only for a slot whose every stream is closed
  function automatic logic [31:0] idle_status_mask();
    logic [31:0] mask;
    mask = 32'hFFFF_F0FF;
    for (int s = 0; s < 4; s++)
      if (slot_closed[s])
        mask[8 + s] = 1'b1;
    return mask;
  endfunction

  // Idle slots show no run, descriptor or held table row
  task automatic check_idle_status();
    logic [31:0] status;
    logic [31:0] mask;
    mask = idle_status_mask();
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_status(status);
      if ((status & mask) == 32'h0)
        return;
      repeat (16) @(posedge clk);
    end
    fail($sformatf("STATUS %h after %s, expected 0 under mask %h", status, case_name, mask));
  endtask

  task automatic run_case(input string name);
    bit at_sync;

    load_case(name);
    clear_queues();
    case_abort = 1'b0;
    engine_on  = 1'b1;
    do begin
      at_sync = load_segment();
      wait_segment();
      if (case_abort)
        return;
      if (at_sync) begin
        repeat (8) @(posedge clk);
        if (!skip_counts)
          check_counts();
      end
    end while (at_sync && !case_abort);

    // Drain: nothing further may leave
    repeat (64) @(posedge clk);
    if (case_abort)
      return;
    check_idle_status();
    $display("case %s: complete at cycle %0d", name, cycle);
  endtask

  // ==========================================================================
  // Traffic profiles
  // ==========================================================================

  task automatic profile_full_rate();
    lit_ready_pct = 100;
    end_ready_pct = 100;
    input_gap_pct    = 0;
    word_hold_cycles = 0;
    phased_ready     = 1'b0;
    idle_noise       = 1'b1;
  endtask

  task automatic profile_random(input int gap_pct);
    phased_ready  = 1'b1;
    phase_left    = 0;
    input_gap_pct    = gap_pct;
    word_hold_cycles = 0;
    idle_noise       = 1'b1;
  endtask

  task automatic profile_starved(input int gap_pct);
    profile_random(gap_pct);
    word_hold_cycles = WORD_HOLD_CYCLES;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Throughput window: it opens at the transfer of the latest first literal
  // word among the slots, whose bytes are left out, and closes at the transfer
  // of the earliest last literal word, whose bytes are counted.
  task automatic report_throughput();
    longint opens;
    longint closes;
    longint bytes;
    longint figure;

    opens  = -1;
    closes = -1;
    for (int s = 0; s < 4; s++) begin
      if (first_word_cycle[s] < 0 || final_word_cycle[s] < 0) begin
        fail($sformatf("workload: slot %0d delivered no literal word", s));
        return;
      end
      if (opens < 0 || first_word_cycle[s] > opens)
        opens = first_word_cycle[s];
      if (closes < 0 || final_word_cycle[s] < closes)
        closes = final_word_cycle[s];
    end
    if (closes - opens < 1000) begin
      fail($sformatf("workload: measuring window of %0d cycles, at least 1000 needed", closes - opens));
      return;
    end

    bytes = 0;
    for (int n = 0; n < transfer_cycle.size(); n++)
      if (transfer_cycle[n] > opens && transfer_cycle[n] <= closes)
        bytes += transfer_bytes[n];
    figure = (1000 * bytes) / (closes - opens);
    $display("workload: %0d bytes in %0d cycles (cycles %0d to %0d)", bytes, closes - opens, opens, closes);
    $display("FIGURE literals_per_kcycle %0d", figure);
  endtask

  function automatic int total_received();
    return literal_received[0] + literal_received[1] + literal_received[2] + literal_received[3];
  endfunction

  function automatic int total_words();
    return literal_words[0] + literal_words[1] + literal_words[2] + literal_words[3];
  endfunction

  task automatic test_workload();
    profile_full_rate();
    idle_noise = 1'b0;
    measure    = 1'b1;
    run_case("workload");
    report_throughput();
  endtask

  task automatic test_plain(input string name);
    profile_full_rate();
    run_case(name);
  endtask

  // starts follows on a starved word port, so that each run's start word
  // arrives alone and the word after it only once the slot waits for it
  task automatic test_ends();
    profile_full_rate();
    run_case("ends");
    write_expect(ADDR_CLEAR, 32'hF);
    profile_starved(0);
    run_case("starts");
  endtask

  task automatic test_writes();
    profile_full_rate();
    writes_mode     = 1'b1;
    table_desc_same = 0;
    table_desc_next = 0;
    end_table_same  = 0;
    run_case("writes");
    $display("writes: row and descriptor in one cycle %0d, one cycle apart %0d, run end and row in one cycle %0d",
             table_desc_same, table_desc_next, end_table_same);
    if (table_desc_same == 0 || table_desc_next == 0 || end_table_same == 0)
      fail("writes: a row did not meet a descriptor or run end of its slot in every timing");
  endtask

  // short_runs starts at full rate, so that runs of one and two literals
  // meet a literal port that takes a word every cycle
  task automatic test_backpressure();
    profile_full_rate();
    fork
      run_case("short_runs");
      begin
        do
          @(posedge clk);
        while (total_received() < total_words() / 3);
        profile_random(25);
        $display("short_runs: random readiness from cycle %0d, consecutive transfers so far on lit %0d, fe_end %0d, fe_word %0d, fe_desc %0d",
                 cycle, lit_back_to_back, end_back_to_back, word_back_to_back, desc_back_to_back);
        if (lit_back_to_back == 0 || end_back_to_back == 0 || word_back_to_back == 0 || desc_back_to_back == 0)
          fail("short_runs: a port never took transfers in consecutive cycles at full rate");
      end
    join
    // Again under random readiness, with a core reset while a run end waits
    core_reset_pulse();
    fork
      run_case("short_runs");
      begin
        do
          @(posedge clk);
        while (total_received() < total_words() / 3);
        reset_during_offer(1'b1);
        $display("short_runs: core reset at cycle %0d with a run end on offer", cycle);
      end
    join
    repeat (2) @(posedge clk);
    engine_on = 1'b0;
    clear_queues();
    repeat (8) @(posedge clk);
    core_reset_end();
    repeat (4) @(posedge hclk);

    profile_random(40);
    run_case("random_1");

    // Long stretches with lit_ready low, then with fe_end_ready low
    profile_full_rate();
    stretch_port = 1;
    write_expect(ADDR_CLEAR, 32'hF);
    run_case("workload");
    report_round_robin("lit", 0);
    stretch_port = 2;
    write_expect(ADDR_CLEAR, 32'hF);
    run_case("short_runs");
    report_round_robin("fe_end", 1);
    stretch_port = 0;
  endtask

  task automatic report_round_robin(input string port_name, input int port);
    $display("%s: %0d slots armed when %s ready rose, all four at %0d rises",
             case_name, rr_arms[port], port_name, rr_full[port]);
    if (rr_full[port] == 0)
      fail($sformatf("%s: %s ready never rose with every slot known to wait", case_name, port_name));
  endtask

  // The front end picks each cycle's offers from the ready it registered at
  // the last edge, since the fe_ ports' budgets leave no time to form valid
  // from ready within the cycle. It is played at full rate, then with random
  // readiness and gaps.
  task automatic test_registered_ready();
    registered_ready    = 1'b1;
    word_offers_refused = 0;
    desc_offers_refused = 0;
    word_refused_in_row = '{default: 0};
    desc_refused_in_row = '{default: 0};
    profile_full_rate();
    run_case("medium_runs");
    write_expect(ADDR_CLEAR, 32'hF);
    profile_random(20);
    run_case("medium_runs");
    registered_ready = 1'b0;
    $display("medium_runs: offers refused on fe_word %0d, fe_desc %0d", word_offers_refused, desc_offers_refused);
    if (word_offers_refused == 0 || desc_offers_refused == 0)
      fail("medium_runs: no offer was refused on fe_word or fe_desc, so the front end never withdrew one");
  endtask

  bit case_finished;

  // The second seed starves the word port, so that turns and run starts
  // find the words they need missing and wait for them.
  task automatic test_random();
    if (seed == 2)
      profile_starved(30);
    else
      profile_random(30);
    case_finished = 1'b0;
    fork
      begin
        run_case($sformatf("random_%0d", seed));
        case_finished = 1'b1;
      end
      background_register_traffic();
    join
  endtask

  // Reads and writes beside the traffic of a case
  task automatic background_register_traffic();
    logic [31:0] scratch;
    logic [31:0] value;
    scratch = 32'h0;
    while (!case_finished) begin
      repeat (1 + next_random() % 40) @(posedge hclk);
      case (next_random() % 3)
        0: read_expect(ADDR_ID, ID_VALUE, "ID");
        1: begin
          scratch = next_random();
          write_expect(ADDR_SCRATCH, scratch);
        end
        default: read_expect(ADDR_SCRATCH, scratch, "SCRATCH");
      endcase
      read_value(counter_address(next_random() % 4, next_random() % 6), value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0] shadow_control;
  logic [31:0] shadow_scratch;
  logic [31:0] shadow_counter [4][6];

  task automatic check_all_registers(input string when, input logic [31:0] status_mask);
    read_expect(ADDR_ID, ID_VALUE, {"ID ", when});
    read_expect(ADDR_CONTROL, shadow_control, {"CONTROL ", when});
    read_expect(ADDR_STATUS, 32'h0, {"STATUS ", when}, status_mask);
    read_expect(ADDR_CLEAR, 32'h0, {"COUNTER_CLEAR ", when});
    read_expect(ADDR_SCRATCH, shadow_scratch, {"SCRATCH ", when});
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        read_expect(counter_address(s, k), shadow_counter[s][k],
                    $sformatf("counter %0d of slot %0d %s", k, s, when));
  endtask

  task automatic read_all_counters();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        read_value(counter_address(s, k), shadow_counter[s][k]);
  endtask

  task automatic clear_expect(input logic [3:0] slots);
    write_expect(ADDR_CLEAR, {28'h0, slots});
    for (int s = 0; s < 4; s++)
      if (slots[s])
        for (int k = 0; k < 6; k++)
          shadow_counter[s][k] = 32'h0;
    check_all_registers($sformatf("after clearing slots %b", slots), idle_status_mask());
  endtask

  task automatic register_access_rules();
    int          ids [$];
    int          response;
    logic [31:0] data;
    logic [31:0] values [8];

    // Reset values
    shadow_control = 32'h0000_000F;
    shadow_scratch = 32'h0;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        shadow_counter[s][k] = 32'h0;
    check_all_registers("after reset", 32'hFFFF_FFFF);

    // SCRATCH bits one by one, then patterns
    for (int b = 0; b < 32; b++) begin
      shadow_scratch = 32'h1 << b;
      write_expect(ADDR_SCRATCH, shadow_scratch);
      read_expect(ADDR_SCRATCH, shadow_scratch, "SCRATCH walking one");
    end
    values = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h1234_5678, 32'hFEDC_BA98, 32'h8000_0001, 32'h7FFF_FFFE};
    foreach (values[n]) begin
      write_expect(ADDR_SCRATCH, values[n]);
      read_expect(ADDR_SCRATCH, values[n], "SCRATCH pattern");
    end
    shadow_scratch = values[7];

    // CONTROL keeps bits 3:0
    values = '{32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'h0000_0005, 32'h0000_000A, 32'h0000_0001, 32'h0000_0008, 32'h0, 32'h0000_000F};
    foreach (values[n]) begin
      write_expect(ADDR_CONTROL, values[n]);
      read_expect(ADDR_CONTROL, values[n] & 32'hF, "CONTROL");
    end

    // Read-only and write-only registers
    write_expect(ADDR_ID, 32'h0);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF);
    write_expect(ADDR_CLEAR, 32'h0);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        write_expect(counter_address(s, k), 32'hFFFF_FFFF);
    check_all_registers("after writes to read-only registers", idle_status_mask());

    // Back-to-back transfers, each address phase in the previous data phase
    ids.delete();
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'hC0DE_0001));
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'hC0DE_0002));
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_ID, 32'h0, 3'd2, TRANS_SEQ));
    ids.push_back(ahb_post(1'b1, ADDR_CONTROL, 32'hF, 3'd2, TRANS_SEQ));
    ids.push_back(ahb_post(1'b0, ADDR_CONTROL, 32'h0, 3'd2, TRANS_SEQ));
    values = '{32'h0, 32'hC0DE_0001, 32'h0, 32'hC0DE_0002, ID_VALUE, 32'h0, 32'hF, 32'h0};
    foreach (ids[n]) begin
      ahb_wait(ids[n], response, data);
      if (response != RESP_OKAY || data !== values[n])
        fail($sformatf("back-to-back transfer %0d: response %0d data %h, expected OKAY %h", n, response, data, values[n]));
    end
    shadow_scratch = 32'hC0DE_0002;

    // ERROR for other sizes, unaligned and unlisted addresses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        error_expect(1'b1, ADDR_SCRATCH, 3'(size));
        error_expect(1'b0, ADDR_SCRATCH, 3'(size));
        error_expect(1'b1, ADDR_CONTROL, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      error_expect(1'b1, ADDR_SCRATCH + 12'(offset), 3'd2);
      error_expect(1'b0, ADDR_ID + 12'(offset), 3'd2);
      error_expect(1'b1, ADDR_CONTROL + 12'(offset), 3'd2);
      error_expect(1'b0, counter_address(1, 2) + 12'(offset), 3'd2);
    end
    begin
      logic [11:0] unlisted [14];
      unlisted = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h15C,
                   12'h17C, 12'h180, 12'h200, 12'h400, 12'h800, 12'hFFC};
      foreach (unlisted[n]) begin
        error_expect(1'b0, unlisted[n], 3'd2);
        error_expect(1'b1, unlisted[n], 3'd2);
      end
    end

    // An ERROR followed at once by an OKAY transfer
    ids.delete();
    ids.push_back(ahb_post(1'b1, 12'h014, 32'h1111_1111));
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0, 3'd1));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'h2222_2222));
    ahb_wait(ids[0], response, data);
    if (response != RESP_ERROR) fail("unlisted write before a read not answered with ERROR");
    ahb_wait(ids[1], response, data);
    if (response != RESP_OKAY || data !== shadow_scratch) fail($sformatf("read after an ERROR got %0d %h", response, data));
    ahb_wait(ids[2], response, data);
    if (response != RESP_ERROR) fail("halfword read not answered with ERROR");
    ahb_wait(ids[3], response, data);
    if (response != RESP_OKAY) fail("write after an ERROR not answered with OKAY");
    shadow_scratch = 32'h2222_2222;
    check_all_registers("after ERROR transfers", idle_status_mask());

    // IDLE and BUSY to ldec, and transfers to another slave with wait states
    ids.delete();
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0, 3'd2, TRANS_IDLE));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'h3333_3333, 3'd2, TRANS_BUSY));
    ids.push_back(ahb_post(1'b0, ADDR_ID, 32'h0));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'h4444_4444, 3'd2, TRANS_IDLE));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'h5555_5555, 3'd2, TRANS_NONSEQ, 1'b0, 3));
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'h6666_6666, 3'd2, TRANS_NONSEQ, 1'b0, 5));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'h7777_7777, 3'd2, TRANS_BUSY));
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 2));
    ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0));
    values = '{32'h0, 32'h0, ID_VALUE, 32'h0, 32'h0, 32'h2222_2222, 32'h0, 32'h0};
    foreach (ids[n]) begin
      ahb_wait(ids[n], response, data);
      if (response != RESP_OKAY)
        fail($sformatf("IDLE, BUSY or other-slave sequence, transfer %0d: response %0d", n, response));
      if ((n == 2 || n == 5 || n == 9) && data !== (n == 2 ? ID_VALUE : 32'h2222_2222))
        fail($sformatf("IDLE, BUSY or other-slave sequence, transfer %0d: read %h", n, data));
    end
    check_all_registers("after IDLE, BUSY and other-slave transfers", idle_status_mask());
  endtask

  // Stream enable: slot 1 stops in mid-run and restarts
  task automatic stream_enable_rules();
    int          delivered;
    int          ended;
    int          others;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    logic [31:0] literals_before;
    logic [31:0] literals_after;
    logic [31:0] status;

    do
      @(posedge clk);
    while (literal_received[1] < 8);
    if (literal_received[1] > literal_words[1] - 16)
      fail("slot 1 finished its run before it could be disabled");

    // A counting counter reads between the bytes delivered and the case total
    for (int n = 0; n < 2; n++) begin
      longint lower;
      lower = literal_bytes[0];
      read_value(counter_address(0, 0), literals_after);
      if (literals_after < lower || literals_after > literal_total[0] ||
          (n == 1 && literals_after < literals_before))
        fail($sformatf("LITERALS of slot 0 read %0d while counting, bytes delivered %0d, earlier read %0d",
                       literals_after, lower, literals_before));
      literals_before = literals_after;
    end

    write_expect(ADDR_CONTROL, 32'hD);
    read_expect(ADDR_CONTROL, 32'hD, "CONTROL with slot 1 disabled");
    repeat (60) @(posedge clk);
    delivered = literal_received[1];
    ended     = ends_received[1];
    others    = literal_received[0] + literal_received[2] + literal_received[3];
    read_value(counter_address(1, 4), stall_before);
    repeat (400) @(posedge clk);
    read_value(counter_address(1, 4), stall_after);
    if (literal_received[1] != delivered || ends_received[1] != ended)
      fail($sformatf("slot 1 delivered %0d words with its STREAM_ENABLE bit clear", literal_received[1] - delivered));
    if (literal_received[0] + literal_received[2] + literal_received[3] == others)
      fail("other slots stopped while slot 1 was disabled");
    if (stall_after <= stall_before)
      fail($sformatf("STALL_TURNS of disabled slot 1 did not grow (%0d to %0d)", stall_before, stall_after));
    read_value(ADDR_STATUS, status);
    if (!status[1] || !status[5])
      fail($sformatf("STATUS %h with slot 1 disabled in mid-run, RUN_ACTIVE and DESC_PENDING of slot 1 expected", status));

    write_expect(ADDR_CONTROL, 32'hF);
    repeat (200) @(posedge clk);
    if (literal_received[1] == delivered)
      fail("slot 1 did not restart when enabled again");
  endtask

  // --------------------------------------------------------------------------
  // Counters past 2^16
  // --------------------------------------------------------------------------

  // Slot 0 of the counters case is disabled in mid-run for a given number of
  // turns, in its first run of 8,160 literal words and in its second.
  localparam int STALL_SLOT  = 0;
  localparam int STALL_WORDS = 8160;

  // Bounds on the turns skipped: from the enabling write's address phase back
  // to the disabling write's response, and from the enabling write's response
  // back to the disabling write's address phase, one turn either side.
  task automatic hold_off(input int run, input int turns, inout longint low, inout longint high);
    int          id;
    int          response;
    logic [31:0] data;
    longint      off_start;
    longint      off_done;

    do
      @(posedge clk);
    while (literal_received[STALL_SLOT] < run * STALL_WORDS + 4);
    id = ahb_post(1'b1, ADDR_CONTROL, 32'hF & ~(32'h1 << STALL_SLOT));
    ahb_wait(id, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("counters: write of CONTROL got response %0d", response));
    off_start = ahb_accept_cycle[id];
    off_done  = ahb_finish_cycle[id];
    repeat (4 * turns) @(posedge clk);

    id = ahb_post(1'b1, ADDR_CONTROL, 32'hF);
    ahb_wait(id, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("counters: write of CONTROL got response %0d", response));
    low  = low + (ahb_accept_cycle[id] - off_done) / 4 - 1;
    high = high + (ahb_finish_cycle[id] - off_start + 3) / 4 + 1;

    do
      @(posedge clk);
    while (ends_received[STALL_SLOT] < run + 1);
    repeat (16) @(posedge clk);
  endtask

  task automatic hold_off_stall_slot();
    longint      low;
    longint      high;
    logic [31:0] stall;

    low  = 0;
    high = 0;
    hold_off(0, 'hFF80, low, high);
    read_value(counter_address(STALL_SLOT, 4), stall);
    $display("counters: STALL_TURNS of slot %0d %h, bounds %h to %h", STALL_SLOT, stall, low, high);
    if (low < 'hFF00 || high > 'hFFFF)
      fail("counters: the first hold-off does not leave STALL_TURNS between 0xFF00 and 0xFFFF");
    if (stall < low || stall > high)
      fail($sformatf("counters: STALL_TURNS of slot %0d is %h, expected %h to %h", STALL_SLOT, stall, low, high));

    hold_off(1, 'hC0, low, high);
    read_value(counter_address(STALL_SLOT, 4), stall);
    $display("counters: STALL_TURNS of slot %0d %h, bounds %h to %h", STALL_SLOT, stall, low, high);
    if (low <= 'hFFFF)
      fail("counters: the second hold-off does not take STALL_TURNS past 2^16");
    if (stall < low || stall > high)
      fail($sformatf("counters: STALL_TURNS of slot %0d is %h, expected %h to %h", STALL_SLOT, stall, low, high));
  endtask

  task automatic test_counter_boundaries();
    write_expect(ADDR_CLEAR, 32'hF);
    profile_full_rate();
    fork
      run_case("counters");
      hold_off_stall_slot();
    join
    $display("counters: transfers in consecutive cycles to one slot on fe_word %0d, fe_desc %0d",
             word_same_slot, desc_same_slot);
    if (word_same_slot == 0 || desc_same_slot == 0)
      fail("counters: fe_word or fe_desc never took two transfers of one slot in consecutive cycles");
  endtask

  // Every slot retires two literals in each of its turns, and the turns are
  // staggered by a cycle, so every core cycle carries a LITERALS event and the
  // clear meets one whenever it acts. The clear must act after the bytes
  // delivered before its write, and leave out at most the bytes that the
  // slice can hold.
  localparam int HELD_BYTES = 128;

  task automatic clear_in_mid_run();
    longint      early [4];
    longint      late  [4];
    int          id;
    int          response;
    logic [31:0] data;
    logic [31:0] value;

    skip_counts = 1'b1;
    fork
      run_case("workload");
      begin
        do
          @(posedge clk);
        while (literal_received[0] < 8 || literal_received[1] < 8 ||
               literal_received[2] < 8 || literal_received[3] < 8);
        early = literal_bytes;
        id = ahb_post(1'b1, ADDR_CLEAR, 32'hF);
        ahb_wait(id, response, data);
        late = literal_bytes;
        if (response != RESP_OKAY)
          fail($sformatf("clear in mid-run: response %0d", response));
        for (int s = 0; s < 4; s++)
          if (literal_received[s] > literal_words[s] - 8)
            fail($sformatf("clear in mid-run: slot %0d was near its run end", s));
      end
    join
    skip_counts = 1'b0;

    for (int s = 0; s < 4; s++) begin
      read_value(counter_address(s, 0), value);
      $display("clear in mid-run: slot %0d LITERALS %0d, delivered before the clear %0d to %0d of %0d",
               s, value, early[s], late[s], literal_total[s]);
      if (value > literal_total[s] - early[s] || value + HELD_BYTES < literal_total[s] - late[s])
        fail($sformatf("clear in mid-run: slot %0d LITERALS %0d, expected %0d to %0d", s, value,
                       literal_total[s] - late[s] - HELD_BYTES, literal_total[s] - early[s]));
      read_expect(counter_address(s, 1), 32'd1, $sformatf("RUNS of slot %0d after a clear in mid-run", s));
      read_expect(counter_address(s, 2), 32'd0, $sformatf("B_MISSES of slot %0d after a clear in mid-run", s));
      read_expect(counter_address(s, 3), 32'd0, $sformatf("SECOND_LEVEL of slot %0d after a clear in mid-run", s));
      read_expect(counter_address(s, 5), 32'd0, $sformatf("ERRORS of slot %0d after a clear in mid-run", s));
    end
  endtask

  task automatic test_registers();
    logic [31:0] first [4][6];

    register_access_rules();

    profile_full_rate();
    fork
      run_case("workload");
      stream_enable_rules();
    join

    // Idle counters hold, and a clear acts on its own slots alone
    shadow_control = 32'hF;
    read_all_counters();
    first = shadow_counter;
    check_all_registers("after the workload", idle_status_mask());
    for (int s = 0; s < 4; s++)
      if (first[s][0] == 0 || first[s][1] == 0)
        fail($sformatf("slot %0d counted no literal or run in the workload", s));
    clear_expect(4'b0100);
    clear_expect(4'b0011);
    write_expect(ADDR_CLEAR, 32'h0);
    check_all_registers("after an empty clear", idle_status_mask());
    clear_expect(4'b1000);

    test_counter_boundaries();
    clear_in_mid_run();
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  // Transfers whose address phase comes before the core leaves reset end with
  // ERROR, and those more than CROSSING_SLACK_NS later complete normally. In
  // between either is allowed, since the crossing's hclk side follows the
  // core by about two hclk cycles.
  localparam real CROSSING_SLACK_NS = 5 * HCLK_PERIOD_NS;

  task automatic judge_reset_access(input int id, input logic [31:0] expected, input string what);
    int          response;
    logic [31:0] data;
    realtime     core_back;

    ahb_wait(id, response, data);
    core_back = reset_rose + 2.0 * period_ns;
    if (response == RESP_OKAY && data !== expected)
      fail($sformatf("%s: OKAY with data %h, expected %h", what, data, expected));
    // A transfer in flight may still end OKAY within three hclk cycles of
    // rst_n falling, the time the core reset takes through the hclk
    // synchronizer and the slave's response register.
    if (ahb_accept_time[id] < reset_fell) begin
      if (response == RESP_OKAY && ahb_finish_time[id] > reset_fell + 3.0 * HCLK_PERIOD_NS)
        fail($sformatf("%s: in flight at the core reset and completed OKAY (address phase %0.3f ns, rst_n fell %0.3f ns, completed %0.3f ns)",
                       what, ahb_accept_time[id], reset_fell, ahb_finish_time[id]));
    end else if (ahb_accept_time[id] < core_back) begin
      if (response != RESP_ERROR)
        fail($sformatf("%s: started in core reset, response %0d, expected ERROR", what, response));
    end else if (ahb_accept_time[id] > core_back + CROSSING_SLACK_NS) begin
      if (response != RESP_OKAY)
        fail($sformatf("%s: started %0.1f ns after the core left reset, response %0d, expected OKAY",
                       what, ahb_accept_time[id] - core_back, response));
    end
  endtask

  task automatic test_core_reset();
    int          ids [$];
    int          first_after;
    int          response;
    logic [31:0] data;
    bit          okay_seen;

    profile_full_rate();
    write_expect(ADDR_SCRATCH, 32'h5C5C_0001);
    reset_rose = 1.0e9;

    // rst_n falls in mid-traffic with a read in flight
    fork
      run_case("workload");
      begin
        do
          @(posedge clk);
        while (literal_received[2] < literal_words[2] / 2);
        ids.push_back(ahb_post(1'b0, ADDR_SCRATCH, 32'h0));
        while (!ahb_accept_time.exists(ids[0]))
          @(posedge hclk);
        @(posedge hclk);
        reset_during_offer(1'b0);
        $display("core reset: rst_n low at cycle %0d", cycle);
      end
    join
    @(posedge clk);
    @(posedge clk);
    engine_on = 1'b0;
    clear_queues();

    // Accesses while the core is in reset
    for (int n = 0; n < 4; n++)
      ids.push_back(ahb_post(1'b0, ADDR_ID, 32'h0));
    ids.push_back(ahb_post(1'b1, ADDR_SCRATCH, 32'h5C5C_0002));
    ahb_wait(ids[ids.size() - 1], response, data);
    repeat (6) @(posedge clk);

    // Release, with an AHB read and the case's inputs offered at once
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n       = 1'b1;
    reset_rose  = $realtime;
    first_after = ahb_post(1'b0, ADDR_ID, 32'h0);
    $display("core reset: rst_n high at cycle %0d", cycle);
    fork
      run_case("workload");
      begin
        judge_reset_access(ids[0], 32'h5C5C_0001, "SCRATCH read in flight");
        for (int n = 1; n < 5; n++)
          judge_reset_access(ids[n], ID_VALUE, "ID read in core reset");
        judge_reset_access(ids[5], 32'h0, "SCRATCH write in core reset");
        judge_reset_access(first_after, ID_VALUE, "ID read in the first hclk cycle after rst_n rose");

        // Once back, the crossing stays back
        ahb_wait(first_after, response, data);
        okay_seen = response == RESP_OKAY;
        for (int n = 0; n < 12; n++) begin
          int id;
          id = ahb_post(1'b0, ADDR_ID, 32'h0);
          judge_reset_access(id, ID_VALUE, "ID read after the core reset");
          ahb_wait(id, response, data);
          if (okay_seen && response != RESP_OKAY)
            fail("ERROR after the crossing had returned from the core reset");
          okay_seen = okay_seen || response == RESP_OKAY;
        end
        read_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after core reset");
        read_expect(ADDR_CONTROL, 32'hF, "CONTROL after core reset");
      end
    join

    // Tables and context maps keep their rows through a core reset
    core_reset_pulse();
    skip_tables = 1'b1;
    note("workload again without its table rows");
    run_case("workload");
    skip_tables = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset alone
  // --------------------------------------------------------------------------

  // hresetn falls with a transfer in flight. Another transfer is queued in
  // reset and starts in the first hclk cycle after hresetn rises, with
  // ahb_hready high from the default slave.
  task automatic fabric_reset_with(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input logic [31:0] previous, output logic [31:0] result);
    int          id;
    int          first;
    int          response;
    logic [31:0] data;
    realtime     released;

    id = ahb_post(write, addr, wdata);
    while (!ahb_accept_time.exists(id))
      @(posedge hclk);
    @(posedge hclk);
    fabric_reset_begin();
    repeat (4) @(posedge hclk);

    first = ahb_post(1'b0, addr, 32'h0);
    fabric_reset_end();
    released = $realtime;
    ahb_wait(id, response, data);
    if (response != RESP_LOST)
      fail("transfer in flight at the fabric reset was not cut off");
    ahb_wait(first, response, data);
    if (ahb_accept_time[first] - released > HCLK_PERIOD_NS)
      fail($sformatf("first transfer after the fabric reset started %0.2f ns after hresetn rose",
                     ahb_accept_time[first] - released));
    if (response != RESP_OKAY)
      fail($sformatf("first transfer after the fabric reset got response %0d", response));
    else if (write && data !== previous && data !== wdata)
      fail($sformatf("register 0x%03h reads %h once the fabric reset is over, expected %h or %h", addr, data, previous, wdata));
    else if (!write && data !== previous)
      fail($sformatf("register 0x%03h reads %h once the fabric reset is over, expected %h", addr, data, previous));
    result = data;
  endtask

  task automatic test_fabric_reset();
    logic [31:0] scratch;

    profile_full_rate();
    write_expect(ADDR_SCRATCH, 32'hFAB0_0001);
    fork
      run_case("workload");
      begin
        do
          @(posedge clk);
        while (literal_received[3] < literal_words[3] / 4);
        fabric_reset_with(1'b1, ADDR_SCRATCH, 32'hFAB0_0002, 32'hFAB0_0001, scratch);
        $display("fabric reset: SCRATCH reads %h after the write in flight", scratch);
        read_expect(ADDR_CONTROL, 32'hF, "CONTROL after the fabric reset");
        read_expect(ADDR_ID, ID_VALUE, "ID after the fabric reset");
        write_expect(ADDR_SCRATCH, 32'hFAB0_0003);
        read_expect(ADDR_SCRATCH, 32'hFAB0_0003, "SCRATCH written after the fabric reset");

        do
          @(posedge clk);
        while (literal_received[3] < literal_words[3] / 2);
        fabric_reset_with(1'b0, ADDR_SCRATCH, 32'h0, 32'hFAB0_0003, scratch);
        read_expect(ADDR_CONTROL, 32'hF, "CONTROL after the second fabric reset");
        if (literal_received[3] >= literal_words[3])
          fail("fabric reset: the workload ended before the second reset");
      end
    join
    read_expect(ADDR_SCRATCH, 32'hFAB0_0003, "SCRATCH at the end");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic finish_run();
    int total;
    $display("ready low with room: fe_word in %0d slot cycles, fe_desc in %0d", word_refusals, desc_refusals);
    total = error_count + lit_hold_errors + end_hold_errors + ahb_rule_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // The registers run takes every counter past 2^16
  initial begin
    real limit;
    limit = $test$plusargs("test=registers") ? LONG_WATCHDOG_NS : WATCHDOG_NS;
    #(limit);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit));
    finish_run();
  end

  initial begin
    error_count      = 0;
    cycle            = 0;
    core_live        = 1'b0;
    reset_low_edges  = 0;
    edges_since_rise = 0;
    reset_seen       = 1'b0;
    lit_at_fall      = 1'b0;
    end_at_fall      = 1'b0;
    valid_seen       = 2'b00;
    ready_middle     = '0;
    ready_middle_taken = 1'b0;
    reset_moved      = 1'b0;
    table_desc_same  = 0;
    table_desc_next  = 0;
    end_table_same   = 0;
    stretch_port     = 0;
    stretch_low      = 1'b0;
    stretch_left     = 0;
    word_room        = '{default: 0};
    desc_room        = '{default: 0};
    word_again       = '{default: 1'b0};
    desc_again       = '{default: 1'b0};
    word_transfers   = '{default: 0};
    desc_transfers   = '{default: 0};
    word_refusals    = 0;
    desc_refusals    = 0;
    registered_ready = 1'b0;
    word_ready_seen  = '0;
    desc_ready_seen  = '0;
    word_offers_refused = 0;
    desc_offers_refused = 0;
    word_refused_in_row = '{default: 0};
    desc_refused_in_row = '{default: 0};
    engine_on        = 1'b0;
    case_abort       = 1'b0;
    skip_tables      = 1'b0;
    skip_counts      = 1'b0;
    writes_mode      = 1'b0;
    measure          = 1'b0;
    table_offer      = -1;
    table_offer_slot = 0;
    desc_offer       = -1;
    word_offer       = -1;
    word_turn        = 0;
    desc_turn        = 0;
    table_turn       = 0;
    last_progress    = 0;
    address_busy     = 1'b0;
    data_busy        = 1'b0;
    bus_advance      = 1'b0;
    other_hready     = 1'b1;
    other_wait_left  = 0;
    ahb_next_id      = 0;
    reset_fell       = 0.0;
    reset_rose       = 0.0;
    case_name        = "none";
    case_position    = 0;
    case_stop        = 0;
    address_request  = '0;
    data_request     = '0;
    for (int s = 0; s < 4; s++) begin
      slot_closed[s]   = 1'b0;
      literal_words[s] = 0;
      literal_first[s] = -1;
      literal_final[s] = -1;
    end
    clear_queues();
    profile_full_rate();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    // Both resets from time zero
    rst_n    = 1'b0;
    hresetn  = 1'b0;
    scan_en  = 1'b0;
    scan_in  = 16'h0;
    lit_ready    = 1'b1;
    fe_end_ready = 1'b1;
    drive_idle_inputs();
    drive_bus_idle();
    ahb_hwdata = 32'h0;

    repeat (6) @(posedge hclk);
    fabric_reset_end();
    repeat (3) @(posedge clk);
    core_reset_end();
    repeat (4) @(posedge hclk);

    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":         test_workload();
      "contexts":         test_plain("contexts");
      "misses":           test_plain("misses");
      "ends":             test_ends();
      "writes":           test_writes();
      "backpressure":     test_backpressure();
      "registers":        test_registers();
      "core_reset":       test_core_reset();
      "fabric_reset":     test_fabric_reset();
      "random":           test_random();
      "registered_ready": test_registered_ready();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (16) @(posedge hclk);
    finish_run();
  end

endmodule
