  // FAILURES AND WATCHDOG

  longint unsigned cycle;
  int              fail_count;
  longint unsigned watchdog_cycles = 200000;
  int              stall_cycles;           // 0 leaves the stall watchdog off
  longint unsigned last_progress_cycle;

  function automatic void bench_fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, time %0t)", message, cycle, $time);
    fail_count++;
    if (fail_count >= 8) $finish;
  endfunction

  // Own generator, so that a run depends only on its seed
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 32'd100) < percent;
  endfunction

  // CLOCKS

  real  period_ns;
  real  half_ns;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  // axil_clk toggles on every rising edge of clk, so its rising edges line up with clk's
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(half_ns);
      clk = 1'b0;
    end
  end

  // PORTS

  logic          rst_n;
  logic          axil_rst_n;
  logic [1:0]    engine_id;
  logic          scan_en;
  logic [16:0]   scan_in;
  wire  [16:0]   scan_out;

  logic          ing_up;
  logic          ing_cmd_valid;
  wire           ing_cmd_ready;
  logic [51:0]   ing_cmd_page;
  logic [12:0]   ing_cmd_len;
  logic          ing_cmd_kind;
  wire           ing_rd_valid;
  logic          ing_rd_ready;
  wire  [2:0]    ing_rd_lane;
  wire  [51:0]   ing_rd_page;
  wire  [12:0]   ing_rd_len;
  wire           ing_rd_kind;
  logic          ing_valid;
  logic [2:0]    ing_lane;
  logic [255:0]  ing_data;
  logic          ing_last;
  wire  [7:0]    ing_credit;

  wire           ctr_req_valid;
  logic          ctr_req_ready;
  wire           ctr_req_write;
  wire  [54:0]   ctr_req_tag;
  wire  [63:0]   ctr_req_addr;
  wire  [63:0]   ctr_req_data;
  logic          ctr_rsp_valid;
  logic [54:0]   ctr_rsp_tag;
  logic [63:0]   ctr_rsp_data;
  logic          ctr_rsp_error;

  wire           egr_up;
  wire           egr_valid;
  wire  [2:0]    egr_lane;
  wire           egr_kind;
  wire           egr_last;
  wire  [255:0]  egr_data;
  logic          egr_credit;

  logic          s_axil_awvalid;
  wire           s_axil_awready;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_wvalid;
  wire           s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  wire           s_axil_bvalid;
  logic          s_axil_bready;
  wire  [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  wire           s_axil_arready;
  logic [11:0]   s_axil_araddr;
  wire           s_axil_rvalid;
  logic          s_axil_rready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;

  mee_engine dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .engine_id      (engine_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_up         (ing_up),
    .ing_cmd_valid  (ing_cmd_valid),
    .ing_cmd_ready  (ing_cmd_ready),
    .ing_cmd_page   (ing_cmd_page),
    .ing_cmd_len    (ing_cmd_len),
    .ing_cmd_kind   (ing_cmd_kind),
    .ing_rd_valid   (ing_rd_valid),
    .ing_rd_ready   (ing_rd_ready),
    .ing_rd_lane    (ing_rd_lane),
    .ing_rd_page    (ing_rd_page),
    .ing_rd_len     (ing_rd_len),
    .ing_rd_kind    (ing_rd_kind),
    .ing_valid      (ing_valid),
    .ing_lane       (ing_lane),
    .ing_data       (ing_data),
    .ing_last       (ing_last),
    .ing_credit     (ing_credit),
    .ctr_req_valid  (ctr_req_valid),
    .ctr_req_ready  (ctr_req_ready),
    .ctr_req_write  (ctr_req_write),
    .ctr_req_tag    (ctr_req_tag),
    .ctr_req_addr   (ctr_req_addr),
    .ctr_req_data   (ctr_req_data),
    .ctr_rsp_valid  (ctr_rsp_valid),
    .ctr_rsp_tag    (ctr_rsp_tag),
    .ctr_rsp_data   (ctr_rsp_data),
    .ctr_rsp_error  (ctr_rsp_error),
    .egr_up         (egr_up),
    .egr_valid      (egr_valid),
    .egr_lane       (egr_lane),
    .egr_kind       (egr_kind),
    .egr_last       (egr_last),
    .egr_data       (egr_data),
    .egr_credit     (egr_credit),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // REGISTER MAP

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_WRITTEN       = 12'h00c;
  localparam logic [11:0] REG_KEY0          = 12'h010;
  localparam logic [11:0] REG_TABLE_BASE_LO = 12'h020;
  localparam logic [11:0] REG_TABLE_BASE_HI = 12'h024;
  localparam logic [11:0] REG_SEQ_START_LO  = 12'h028;
  localparam logic [11:0] REG_SEQ_START_HI  = 12'h02c;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;

  localparam int STATUS_READY          = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_FLUSH_BUSY     = 2;
  localparam int STATUS_CORE_RESET     = 3;
  localparam int STATUS_TABLE_ERROR    = 8;
  localparam int STATUS_EXHAUSTED      = 9;
  localparam int STATUS_LENGTH_ERROR   = 10;

  // RECORDS

  class bench_record;
    int           uid;
    logic [51:0]  id;
    logic         kind;
    logic [12:0]  length;
    int           lane;
    int           blocks;
    logic [63:0]  sequence_number;
    logic [63:0]  counter;
    logic [2:0]   status;
    int           epoch;
    logic [127:0] key;
    logic [127:0] hash_key;
    logic [1:0]   engine;
    bit           previous_known;
    logic [63:0]  previous_counter;
    int           blocks_out;
    logic [127:0] hash;
    longint unsigned offered_cycle;
    longint unsigned taken_cycle;
  endclass

  class command_entry;
    logic [51:0] id;
    logic        kind;
    logic [12:0] length;
  endclass

  class table_response;
    longint unsigned due;
    logic [54:0]     tag;
    logic [63:0]     data;
    bit              error;
    bit              stale;
    bit              aligned;
  endclass

  // SCOREBOARD STATE

  int           next_uid = 1;
  bench_record  trailer_queue [$];
  bench_record  cipher_queue [8][$];
  bench_record  read_queue [$];
  int           lane_in_flight [8];
  bit           have_last_sequence;
  logic [63:0]  last_sequence;
  bit           seed_used [logic [246:0]];
  longint unsigned cipher_blocks_total;
  longint unsigned trailers_total;
  longint unsigned commands_total;
  int           status_seen [8];

  // current epoch (committed key in the core)
  bit           epoch_valid;
  int           epoch_number;
  logic [127:0] epoch_key;
  logic [127:0] epoch_hash_key;
  logic [63:0]  epoch_base;
  logic [63:0]  sequence_next;
  logic [63:0]  last_used [logic [51:0]];
  bit           page_tainted [logic [51:0]];

  // commit accepted by the register block, not yet applied
  bit           pending_valid;
  logic [127:0] pending_key;
  logic [63:0]  pending_base;
  logic [63:0]  pending_sequence;
  longint unsigned pending_grace_end;
  bit           commit_watch;
  bit           commit_watch_low;
  bit           commit_outcome_open;
  int           commits_applied;

  // register block shadow
  logic [31:0]  shadow_key [4];
  logic [63:0]  shadow_base;
  logic [63:0]  shadow_sequence;
  logic [5:0]   shadow_written;

  // COMMAND SOURCE

  command_entry command_queue [$];
  bit           hold_commands;
  int           command_gap_percent;
  bit           command_offered;
  longint unsigned command_offer_cycle;

  function automatic void push_command(input logic [51:0] id, input logic [12:0] length, input logic kind);
    command_entry entry;
    entry = new;
    entry.id = id;
    entry.length = length;
    entry.kind = kind;
    command_queue.push_back(entry);
  endfunction

  // MEMORY FABRIC MODEL

  bench_record     fabric_queue [8][$];
  int              fabric_beat [8];
  longint unsigned fabric_credit [8][$];
  int              fabric_delay_min = 1;
  int              fabric_delay_max = 24;
  int              fabric_gap_percent;
  int              fabric_read_ready_percent = 100;
  int              fabric_next_lane;
  int              ing_up_delay = 8;
  longint unsigned core_release_cycle;
  longint unsigned ingress_beats_total;
  longint unsigned ingress_credits_total [8];

  // COUNTER TABLE MODEL

  logic [63:0]     table_mem [logic [63:0]];
  table_response   table_pending [$];
  table_response   table_stale [$];
  table_response   response_driven;
  bit              table_outstanding [8];
  logic [54:0]     table_outstanding_tag [8];
  int              table_delay_min = 1;
  int              table_delay_max = 30;
  int              table_ready_percent = 80;
  bit              inject_read_error [8];
  bit              inject_write_error [8];
  bit              keep_stale_at_reset;
  longint unsigned table_reads_total;
  longint unsigned table_writes_total;
  longint unsigned table_errors_total;
  int              stale_delivered;
  bit              hold_next_write [8];
  table_response   held_response [8];

  // responses placed against a data beat of one lane
  bit              align_armed;
  int              align_lane;
  bit              align_with_real;
  logic [51:0]     align_page;
  table_response   align_real;
  bit              align_held;
  int              align_real_offset;
  int              align_stale_offset;
  logic [51:0]     align_stale_page;
  longint unsigned align_beat_cycle;
  int              aligned_delivered;

  function automatic logic [63:0] table_read(input logic [63:0] address);
    if (table_mem.exists(address)) return table_mem[address];
    return 64'h0;
  endfunction

  // PACKET ENGINE MODEL

  int              egress_outstanding;
  int              egress_limit = 32;
  bit              egress_withhold;
  int              egress_credit_percent = 100;
  int              egress_up_delay;        // cycles from egr_up to the first grant
  int              egress_budget = -1;     // credits left to grant, -1 without limit
  bit              egress_up_level;
  longint unsigned egress_up_cycle;
  bit              egress_up_seen;
  longint unsigned egress_credits_total;
  longint unsigned egress_first_credit_cycle;

  // RESET STATE

  int              core_low_edges;
  int              axil_low_edges;
  longint unsigned core_fall_cycle;
  longint unsigned core_rise_cycle;
  longint unsigned axil_fall_cycle;
  longint unsigned axil_rise_cycle;

  // AXI4-LITE MASTER STATE

  int              axi_aw_fires;
  int              axi_w_fires;
  int              axi_b_fires;
  int              axi_ar_fires;
  int              axi_r_fires;
  int              axi_w_aborts;
  int              axi_r_aborts;
  bit              axi_aw_done;
  bit              axi_w_done;
  bit              axi_w_open;
  bit              axi_r_open;
  longint unsigned axi_w_accept_cycle;
  longint unsigned axi_r_accept_cycle;
  logic [1:0]      axi_last_bresp;
  logic [1:0]      axi_last_rresp;
  logic [31:0]     axi_last_rdata;
  bit              axi_log_enable;
  longint unsigned axi_w_log_cycle [$];
  logic [31:0]     axi_w_log_data [$];
  logic [1:0]      axi_b_log [$];
  longint unsigned axi_r_log_cycle [$];
  logic [31:0]     axi_r_log_data [$];
  logic [31:0]     axi_w_data_taken;

  // TRAILER TIMES

  longint unsigned lane_trailers [8];

  // ENGINE ID AND SEED

  int engine_id_arg;
  int seed_arg;

  task automatic bench_setup();
    if (!$value$plusargs("engine_id=%d", engine_id_arg)) engine_id_arg = 0;
    if (!$value$plusargs("seed=%d", seed_arg)) seed_arg = 1;
    random_state = random_state ^ (64'(seed_arg) * 64'h2545f4914f6cdd1d);
    engine_id = 2'(engine_id_arg);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    ing_up = 1'b0;
    ing_cmd_valid = 1'b0;
    ing_cmd_page = '0;
    ing_cmd_len = '0;
    ing_cmd_kind = 1'b0;
    ing_rd_ready = 1'b0;
    ing_valid = 1'b0;
    ing_lane = '0;
    ing_data = '0;
    ing_last = 1'b0;
    ctr_req_ready = 1'b0;
    ctr_rsp_valid = 1'b0;
    ctr_rsp_tag = '0;
    ctr_rsp_data = '0;
    ctr_rsp_error = 1'b0;
    egr_credit = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
  endtask

  // MODEL RESETS

  // The fabric, the counter table and the packet engine are reset with the core
  function automatic void reset_core_peers();
    table_response response;
    for (int lane = 0; lane < 8; lane++) begin
      fabric_queue[lane].delete();
      fabric_beat[lane] = 0;
      fabric_credit[lane].delete();
      cipher_queue[lane].delete();
      lane_in_flight[lane] = 0;
      table_outstanding[lane] = 1'b0;
      inject_read_error[lane] = 1'b0;
      inject_write_error[lane] = 1'b0;
      hold_next_write[lane] = 1'b0;
      held_response[lane] = null;
    end
    align_armed = 1'b0;
    align_held = 1'b0;
    align_real = null;
    command_offered = 1'b0;
    if (keep_stale_at_reset) begin
      while (table_pending.size() > 0) begin
        response = table_pending.pop_front();
        response.stale = 1'b1;
        table_stale.push_back(response);
      end
      keep_stale_at_reset = 1'b0;
    end
    table_pending.delete();
    response_driven = null;
    trailer_queue.delete();
    read_queue.delete();
    egress_outstanding = 0;
    egress_up_seen = 1'b0;
    egress_up_level = 1'b0;
    epoch_valid = 1'b0;
    pending_valid = 1'b0;
    commit_watch = 1'b0;
    last_used.delete();
    page_tainted.delete();
    shadow_written = '0;
  endfunction

  function automatic void reset_axil_shadow();
    for (int i = 0; i < 4; i++) shadow_key[i] = '0;
    shadow_base = '0;
    shadow_sequence = '0;
    shadow_written = '0;
  endfunction

  // EPOCH SWITCH

  // Called when ing_cmd_ready rises after an accepted commit: the old key must have drained and purged
  function automatic void apply_commit();
    logic [63:0] address;
    if (epoch_valid) begin
      if (trailer_queue.size() != 0)
        bench_fail($sformatf("READY rose with %0d records of the old key still in flight", trailer_queue.size()));
      for (int lane = 0; lane < 8; lane++) begin
        if (table_outstanding[lane])
          bench_fail($sformatf("READY rose with a counter-table request of lane %0d unanswered", lane));
      end
      foreach (last_used[page]) begin
        address = entry_address(epoch_base, engine_id, page);
        if (!page_tainted.exists(page) && table_read(address) !== last_used[page])
          bench_fail($sformatf("purge left page %h at %h in the old table, last used %h",
                               page, table_read(address), last_used[page]));
      end
    end
    epoch_valid = 1'b1;
    epoch_number++;
    epoch_key = pending_key;
    epoch_hash_key = aes_encrypt(pending_key, 128'h0);
    epoch_base = pending_base;
    sequence_next = pending_sequence;
    last_used.delete();
    page_tainted.delete();
    pending_valid = 1'b0;
    commit_watch = 1'b0;
    commits_applied++;
  endfunction

  // COMMAND TAKE

  function automatic void take_command(input command_entry entry);
    bench_record record;
    logic [63:0] previous;
    logic [63:0] address;
    bit legal;

    record = new;
    record.uid = next_uid++;
    record.id = entry.id;
    record.kind = entry.kind;
    record.length = entry.length;
    record.lane = int'(lane_of(entry.id));
    record.blocks = int'(entry.length) / 16;
    record.sequence_number = sequence_next;
    record.epoch = epoch_number;
    record.key = epoch_key;
    record.hash_key = epoch_hash_key;
    record.engine = engine_id;
    record.offered_cycle = command_offer_cycle;
    record.taken_cycle = cycle;
    sequence_next = sequence_next + 64'd1;
    commands_total++;

    if (lane_in_flight[record.lane] >= 64)
      bench_fail($sformatf("command taken for lane %0d holding 64 records", record.lane));
    lane_in_flight[record.lane]++;

    legal = entry.length >= 13'd64 && entry.length <= 13'd4096 && entry.length[5:0] == 6'd0;
    if (!legal) begin
      record.status = 3'd1;
    end else begin
      address = entry_address(epoch_base, engine_id, entry.id);
      record.previous_known = last_used.exists(entry.id);
      previous = record.previous_known ? last_used[entry.id] : table_read(address);
      record.previous_counter = previous;
      if (previous == '1) begin
        record.status = 3'd3;
      end else begin
        record.status = 3'd0;
        record.counter = previous + 64'd1;
        last_used[entry.id] = record.counter;
        record.hash = gf128_mul(header_first(entry.id, record.counter), epoch_hash_key);
        record.hash = gf128_mul(record.hash ^ header_second(record.sequence_number, entry.kind, entry.length),
                                epoch_hash_key);
        cipher_queue[record.lane].push_back(record);
      end
      read_queue.push_back(record);
    end
    trailer_queue.push_back(record);
  endfunction

  // The request belongs to the only record of the lane in flight, which the error turns to status 2
  function automatic void mark_table_error(input int lane);
    bench_record target;
    int found;
    found = 0;
    foreach (trailer_queue[i]) begin
      if (trailer_queue[i].lane == lane) begin
        found++;
        target = trailer_queue[i];
      end
    end
    if (found != 1 || target.status != 3'd0 || target.blocks_out != 0) begin
      bench_fail($sformatf("bench: error injected on lane %0d with %0d records in flight", lane, found));
      return;
    end
    target.status = 3'd2;
    foreach (cipher_queue[lane][i]) begin
      if (cipher_queue[lane][i] == target) begin
        cipher_queue[lane].delete(i);
        break;
      end
    end
    if (target.previous_known) last_used[target.id] = target.previous_counter;
    else last_used.delete(target.id);
    table_errors_total++;
  endfunction

  // EGRESS CHECKS

  function automatic void check_cipher_beat();
    bench_record record;
    logic [127:0] expected;
    logic [246:0] seed_key;
    int lane;
    int block;

    lane = int'(egr_lane);
    if (cipher_queue[lane].size() == 0) begin
      bench_fail($sformatf("ciphertext on lane %0d with no record expecting it", lane));
      return;
    end
    record = cipher_queue[lane][0];
    block = record.blocks_out;
    if (block == 0) begin
      seed_key = {record.key, record.counter, record.id, record.engine, record.kind};
      if (seed_used.exists(seed_key))
        bench_fail($sformatf("pad seed reused: page %h counter %h kind %0d", record.id, record.counter, record.kind));
      seed_used[seed_key] = 1'b1;
    end
    expected = plain_block(record.uid, block)
             ^ aes_encrypt(record.key, data_seed(record.counter, record.id, record.engine, record.kind, block));
    if (egr_data[127:0] !== expected || egr_data[255:128] !== 128'h0)
      bench_fail($sformatf("ciphertext lane %0d seq %h page %h block %0d: got %h expected %h (counter %h)",
                           lane, record.sequence_number, record.id, block, egr_data[127:0], expected, record.counter));
    if (egr_last !== (block == record.blocks - 1))
      bench_fail($sformatf("egr_last %b on block %0d of %0d (seq %h)", egr_last, block, record.blocks,
                           record.sequence_number));
    record.hash = gf128_mul(record.hash ^ egr_data[127:0], record.hash_key);
    record.blocks_out++;
    cipher_blocks_total++;
    if (record.blocks_out == record.blocks) void'(cipher_queue[lane].pop_front());
  endfunction

  function automatic void check_trailer_beat();
    bench_record record;
    logic [255:0] expected;
    logic [127:0] tag;
    logic [63:0] sequence_number;

    sequence_number = egr_data[127:64];
    if (have_last_sequence && sequence_number <= last_sequence)
      bench_fail($sformatf("trailer seq %h after seq %h", sequence_number, last_sequence));
    have_last_sequence = 1'b1;
    last_sequence = sequence_number;

    if (trailer_queue.size() == 0) begin
      bench_fail($sformatf("trailer seq %h with no record in flight", sequence_number));
      return;
    end
    record = trailer_queue.pop_front();
    lane_in_flight[record.lane]--;
    trailers_total++;
    lane_trailers[record.lane]++;
    status_seen[record.status]++;

    if (record.status == 3'd0 && record.blocks_out != record.blocks)
      bench_fail($sformatf("trailer seq %h left after %0d of %0d blocks", record.sequence_number,
                           record.blocks_out, record.blocks));
    tag = '0;
    if (record.status == 3'd0)
      tag = record.hash ^ aes_encrypt(record.key, mask_seed(record.counter, record.id, record.engine, record.kind));
    expected = {tag, record.sequence_number, record.id, 8'h00, record.kind, record.status};
    if (egr_data !== expected)
      bench_fail($sformatf("trailer got %h expected %h (lane %0d counter %h)", egr_data, expected,
                           record.lane, record.counter));
    if (egr_lane !== 3'(record.lane))
      bench_fail($sformatf("trailer seq %h on lane %0d, record lane %0d", record.sequence_number, egr_lane,
                           record.lane));
    if (egr_last !== 1'b1)
      bench_fail("trailer beat without egr_last");
  endfunction

  // COUNTER TABLE REQUESTS

  function automatic void take_table_request();
    table_response response;
    logic [2:0] lane;
    logic [51:0] page;
    logic [63:0] expected_address;
    logic [63:0] current;

    lane = ctr_req_tag[54:52];
    page = ctr_req_tag[51:0];
    if (lane_of(page) !== lane)
      bench_fail($sformatf("counter request tag lane %0d for page %h of lane %0d", lane, page, lane_of(page)));
    if (table_outstanding[lane])
      bench_fail($sformatf("second counter request outstanding for lane %0d", lane));
    expected_address = entry_address(epoch_base, engine_id, page);
    if (!epoch_valid)
      bench_fail("counter-table request with no committed key");
    else if (ctr_req_addr !== expected_address)
      bench_fail($sformatf("counter request address %h for page %h, expected %h", ctr_req_addr, page,
                           expected_address));
    table_outstanding[lane] = 1'b1;
    table_outstanding_tag[lane] = ctr_req_tag;

    response = new;
    response.due = cycle + longint'(random_range(table_delay_min, table_delay_max));
    response.tag = ctr_req_tag;
    response.stale = 1'b0;
    if (ctr_req_write) begin
      table_writes_total++;
      current = table_read(ctr_req_addr);
      if (!last_used.exists(page))
        bench_fail($sformatf("write-back of page %h that no record of this key used", page));
      else if (ctr_req_data > last_used[page] || ctr_req_data < current)
        bench_fail($sformatf("write-back of page %h value %h, table %h, last used %h", page, ctr_req_data,
                             current, last_used[page]));
      response.data = 64'h0;
      response.error = inject_write_error[lane];
      if (inject_write_error[lane]) begin
        inject_write_error[lane] = 1'b0;
        mark_table_error(int'(lane));
      end else begin
        table_mem[ctr_req_addr] = ctr_req_data;
      end
    end else begin
      table_reads_total++;
      if (ctr_req_data !== 64'h0)
        bench_fail("counter read request with nonzero data");
      response.data = table_read(ctr_req_addr);
      response.error = inject_read_error[lane];
      if (inject_read_error[lane]) begin
        inject_read_error[lane] = 1'b0;
        response.data = 64'hbad0_bad0_bad0_bad0;
        mark_table_error(int'(lane));
      end
    end
    if (align_armed && align_with_real && !ctr_req_write && page === align_page && !align_held) begin
      align_real = response;
      align_held = 1'b1;
      return;
    end
    if (ctr_req_write && hold_next_write[lane]) begin
      hold_next_write[lane] = 1'b0;
      held_response[lane] = response;
      return;
    end
    table_pending.push_back(response);
  endfunction

  // A held write acknowledgement, or a stale response of one lane, goes out in the next cycle
  function automatic void release_held(input int lane);
    if (held_response[lane] == null) begin
      bench_fail($sformatf("bench: no held response for lane %0d", lane));
      return;
    end
    held_response[lane].due = cycle;
    table_pending.push_front(held_response[lane]);
    held_response[lane] = null;
  endfunction

  function automatic void release_stale_lane(input int lane);
    foreach (table_stale[i]) begin
      if (int'(table_stale[i].tag[54:52]) == lane) begin
        table_stale[i].due = cycle;
        table_stale[i].data = 64'h5a5a_0000_0000_0003;
        table_pending.push_front(table_stale[i]);
        table_stale.delete(i);
        return;
      end
    end
    bench_fail($sformatf("bench: no stale response for lane %0d", lane));
  endfunction

  function automatic void release_stale(input int count);
    table_response response;
    for (int i = 0; i < count && table_stale.size() > 0; i++) begin
      response = table_stale.pop_front();
      response.due = cycle;
      response.data = 64'h5a5a_0000_0000_0001;
      table_pending.push_front(response);
    end
  endfunction

  // ALIGNED RESPONSES

  // At the next beat of the lane, the held read of the page (if any) and a stale response of the
  // lane for another page go out the set number of cycles after the cycle the beat enters
  function automatic void arm_aligned(input int lane, input bit with_real, input logic [51:0] page,
                                      input int real_offset, input int stale_offset,
                                      input logic [51:0] stale_page);
    align_armed = 1'b1;
    align_lane = lane;
    align_with_real = with_real;
    align_page = page;
    align_held = 1'b0;
    align_real = null;
    align_real_offset = real_offset;
    align_stale_offset = stale_offset;
    align_stale_page = stale_page;
  endfunction

  function automatic void fire_aligned(input longint unsigned beat_cycle);
    table_response stale;
    stale = new;
    stale.tag = {3'(align_lane), align_stale_page};
    stale.data = 64'h5a5a_0000_0000_0004;
    stale.error = 1'b0;
    stale.stale = 1'b1;
    stale.aligned = 1'b1;
    stale.due = beat_cycle + longint'(align_stale_offset);
    if (align_with_real) begin
      align_real.aligned = 1'b1;
      align_real.due = beat_cycle + longint'(align_real_offset);
    end

    // the later one first, so that the earlier one leads the queue
    if (align_with_real && align_real_offset < align_stale_offset) begin
      table_pending.push_front(stale);
      table_pending.push_front(align_real);
    end else begin
      if (align_with_real) table_pending.push_front(align_real);
      table_pending.push_front(stale);
    end
    align_beat_cycle = beat_cycle;
    align_armed = 1'b0;
    align_held = 1'b0;
    align_real = null;
  endfunction

  // MONITOR

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      bench_fail("watchdog");
      $finish;
    end
    if (stall_cycles > 0 && rst_n && trailer_queue.size() != 0 &&
        cycle > last_progress_cycle + longint'(stall_cycles)) begin
      bench_fail($sformatf("stall watchdog: nothing moved for %0d cycles with %0d records in flight", stall_cycles,
                           trailer_queue.size()));
      $finish;
    end
    if (egr_valid === 1'b1 || ing_valid || (ing_cmd_valid && ing_cmd_ready === 1'b1) ||
        (ctr_req_valid === 1'b1 && ctr_req_ready) || ctr_rsp_valid || trailer_queue.size() == 0)
      last_progress_cycle = cycle;

    // core reset
    if (!rst_n) begin
      if (core_low_edges == 0) core_fall_cycle = cycle;
      core_low_edges++;
      reset_core_peers();
      if (core_low_edges >= 2) begin
        if (ing_cmd_ready !== 1'b0) bench_fail("ing_cmd_ready during core reset");
        if (ing_rd_valid !== 1'b0) bench_fail("ing_rd_valid during core reset");
        if (ing_credit !== 8'h0) bench_fail("ing_credit during core reset");
        if (ctr_req_valid !== 1'b0) bench_fail("ctr_req_valid during core reset");
        if (egr_valid !== 1'b0) bench_fail("egr_valid during core reset");
        if (egr_up !== 1'b0) bench_fail("egr_up during core reset");
      end
    end else begin
      if (core_low_edges != 0) core_rise_cycle = cycle;
      core_low_edges = 0;
    end

    // AXI4-Lite edge
    if (axil_clk) begin
      if (!axil_rst_n) begin
        if (axil_low_edges == 0) axil_fall_cycle = cycle;
        axil_low_edges++;
        if (axi_w_open || axi_aw_done || axi_w_done) axi_w_aborts++;
        if (axi_r_open) axi_r_aborts++;
        axi_w_open = 1'b0;
        axi_r_open = 1'b0;
        axi_aw_done = 1'b0;
        axi_w_done = 1'b0;
        reset_axil_shadow();
        if (pending_valid && commit_outcome_open == 1'b0 && !commit_watch_low) commit_outcome_open = 1'b1;
        if (axil_low_edges >= 2) begin
          if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
            bench_fail("AXI4-Lite ready during axil_rst_n");
          if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
            bench_fail("AXI4-Lite response during axil_rst_n");
        end
      end else begin
        if (axil_low_edges != 0) axil_rise_cycle = cycle;
        axil_low_edges = 0;
        if (s_axil_bvalid && s_axil_bready) begin
          if (!axi_w_open) bench_fail("bvalid with no write taken");
          axi_last_bresp = s_axil_bresp;
          if (axi_log_enable) axi_b_log.push_back(s_axil_bresp);
          axi_b_fires++;
          axi_w_open = 1'b0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          if (!axi_r_open) bench_fail("rvalid with no read taken");
          axi_last_rresp = s_axil_rresp;
          axi_last_rdata = s_axil_rdata;
          if (axi_log_enable) axi_r_log_data.push_back(s_axil_rdata);
          axi_r_fires++;
          axi_r_open = 1'b0;
        end
        if (s_axil_awvalid && s_axil_awready) begin
          axi_aw_fires++;
          axi_aw_done = 1'b1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          axi_w_fires++;
          axi_w_done = 1'b1;
          axi_w_data_taken = s_axil_wdata;
        end
        if (axi_aw_done && axi_w_done) begin
          axi_w_open = 1'b1;
          axi_w_accept_cycle = cycle;
          if (axi_log_enable) begin
            axi_w_log_cycle.push_back(cycle);
            axi_w_log_data.push_back(axi_w_data_taken);
          end
          axi_aw_done = 1'b0;
          axi_w_done = 1'b0;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          axi_ar_fires++;
          axi_r_open = 1'b1;
          axi_r_accept_cycle = cycle;
          if (axi_log_enable) axi_r_log_cycle.push_back(cycle);
        end
      end
    end

    if (rst_n) begin
      // egress beats, each spending a credit given in an earlier cycle
      if (egr_valid === 1'b1) begin
        if (egress_outstanding <= 0) bench_fail("egress beat with no credit held");
        egress_outstanding--;
        if (egr_kind) check_trailer_beat();
        else check_cipher_beat();
      end

      // packet engine credits
      if (egr_credit) begin
        if (egr_up !== 1'b1) bench_fail("bench: egress credit while egr_up is 0");
        if (egress_credits_total == 0 || egress_first_credit_cycle < egress_up_cycle)
          egress_first_credit_cycle = cycle;
        egress_outstanding++;
        egress_credits_total++;
        if (egress_budget > 0) egress_budget--;
      end
      if (egr_up === 1'b1 && !egress_up_level) egress_up_cycle = cycle;
      egress_up_level = egr_up === 1'b1;
      egress_up_seen = egress_up_level && cycle >= egress_up_cycle + longint'(egress_up_delay);

      // counter table response delivered this cycle
      if (response_driven != null) begin
        if (response_driven.aligned) begin
          aligned_delivered++;
          if (response_driven.due != cycle)
            bench_fail($sformatf("bench: aligned response for page %h at cycle %0d, planned %0d",
                                 response_driven.tag[51:0], cycle, response_driven.due));
        end
        if (!response_driven.stale) table_outstanding[response_driven.tag[54:52]] = 1'b0;
        else stale_delivered++;
        response_driven = null;
      end

      // counter table request
      if (ctr_req_valid === 1'b1 && ctr_req_ready) take_table_request();

      // fabric credits
      for (int lane = 0; lane < 8; lane++) begin
        if (ing_credit[lane] === 1'b1) begin
          if (!ing_up) bench_fail($sformatf("ing_credit[%0d] while ing_up is 0", lane));
          fabric_credit[lane].push_back(cycle + longint'(random_range(fabric_delay_min, fabric_delay_max)));
          ingress_credits_total[lane]++;
          if (fabric_credit[lane].size() > 2)
            bench_fail($sformatf("lane %0d granted more than two data credits", lane));
        end
      end

      // read request
      if (ing_rd_valid === 1'b1 && ing_rd_ready) begin
        if (read_queue.size() == 0) begin
          bench_fail($sformatf("read request page %h with no legal command", ing_rd_page));
        end else begin
          bench_record record;
          record = read_queue.pop_front();
          if (ing_rd_page !== record.id || ing_rd_len !== record.length || ing_rd_kind !== record.kind ||
              ing_rd_lane !== 3'(record.lane))
            bench_fail($sformatf("read request lane %0d page %h len %0d kind %0d, expected lane %0d page %h len %0d",
                                 ing_rd_lane, ing_rd_page, ing_rd_len, ing_rd_kind, record.lane, record.id,
                                 record.length));
          fabric_queue[record.lane].push_back(record);
        end
      end

      // command readiness and take
      if (commit_watch && ing_cmd_ready !== 1'b1) commit_watch_low = 1'b1;
      if (ing_cmd_ready === 1'b1) begin
        if (pending_valid && !commit_outcome_open && cycle > pending_grace_end) begin
          if (commit_watch_low) apply_commit();
          else bench_fail("ing_cmd_ready stayed 1 while a commit is pending");
        end else if (!epoch_valid && !pending_valid) begin
          bench_fail("ing_cmd_ready with no committed key");
        end
      end
      if (ing_cmd_valid !== 1'b1) begin
        command_offered = 1'b0;
      end else if (!command_offered) begin
        command_offered = 1'b1;
        command_offer_cycle = cycle;
      end
      if (ing_cmd_valid && ing_cmd_ready === 1'b1) begin
        command_offered = 1'b0;
        // A command taken while ready is still 1 in the grace cycles after a COMMIT write
        // belongs to the old key
        if (!epoch_valid || (pending_valid && cycle > pending_grace_end))
          bench_fail($sformatf("command page %h taken before READY", ing_cmd_page));
        if (command_queue.size() == 0) bench_fail("bench: command taken with an empty queue");
        else take_command(command_queue.pop_front());
      end
    end
  end

  // DRIVER

  always @(negedge clk) begin
    if (!rst_n) begin
      ing_up <= 1'b0;
      ing_cmd_valid <= 1'b0;
      ing_rd_ready <= 1'b0;
      ing_valid <= 1'b0;
      ctr_req_ready <= 1'b0;
      ctr_rsp_valid <= 1'b0;
      egr_credit <= 1'b0;
    end else begin
      // fabric level
      ing_up <= cycle >= core_rise_cycle + longint'(ing_up_delay);

      // commands
      if (hold_commands || command_queue.size() == 0) begin
        ing_cmd_valid <= 1'b0;
      end else if (ing_cmd_valid || !chance(command_gap_percent)) begin
        ing_cmd_valid <= 1'b1;
        ing_cmd_page <= command_queue[0].id;
        ing_cmd_len <= command_queue[0].length;
        ing_cmd_kind <= command_queue[0].kind;
      end

      // read requests
      ing_rd_ready <= chance(fabric_read_ready_percent);

      // data beats
      ing_valid <= 1'b0;
      ing_last <= 1'b0;
      if (ing_up && !chance(fabric_gap_percent)) begin
        for (int step = 0; step < 8; step++) begin
          int lane;
          lane = (fabric_next_lane + step) % 8;
          if (fabric_queue[lane].size() > 0 && fabric_credit[lane].size() > 0 &&
              fabric_credit[lane][0] <= cycle + 1) begin
            bench_record record;
            int beat;
            record = fabric_queue[lane][0];
            beat = fabric_beat[lane];
            void'(fabric_credit[lane].pop_front());
            ing_valid <= 1'b1;
            ing_lane <= 3'(lane);
            ing_data <= {plain_block(record.uid, 2 * beat + 1), plain_block(record.uid, 2 * beat)};
            ing_last <= beat == record.blocks / 2 - 1;
            ingress_beats_total++;
            if (beat == record.blocks / 2 - 1) begin
              void'(fabric_queue[lane].pop_front());
              fabric_beat[lane] = 0;
            end else begin
              fabric_beat[lane] = beat + 1;
            end
            fabric_next_lane = (lane + 1) % 8;
            if (align_armed && lane == align_lane && (!align_with_real || align_held))
              fire_aligned(cycle + 1);
            break;
          end
        end
      end

      // counter table
      ctr_req_ready <= chance(table_ready_percent);
      ctr_rsp_valid <= 1'b0;
      ctr_rsp_error <= 1'b0;
      for (int i = 0; i < table_pending.size(); i++) begin
        if (table_pending[i].due <= cycle + 1) begin
          response_driven = table_pending[i];
          table_pending.delete(i);
          ctr_rsp_valid <= 1'b1;
          ctr_rsp_tag <= response_driven.tag;
          ctr_rsp_data <= response_driven.data;
          ctr_rsp_error <= response_driven.error;
          break;
        end
      end

      // packet engine
      egr_credit <= egress_up_seen && !egress_withhold && egress_outstanding < egress_limit &&
                    egress_budget != 0 && chance(egress_credit_percent);
    end
  end
