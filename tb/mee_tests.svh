  // WORKLOAD

  // Balanced: one 4 KiB page per lane, repeated, so every record after the first round hits in
  // the cache. Random-lane: the same eight pages in an order drawn once from a fixed generator,
  // so that every run offers the same sequence.
  localparam int          BALANCED_ROUNDS = 5;
  localparam int          RANDOM_PAGES = 320;
  localparam logic [31:0] RANDOM_LANE_SEED = 32'hcb18_55ff;
  localparam real         THROUGHPUT_FLOOR = 102.0;

  // Ciphertext rate in Gb/s between two totals of blocks
  task automatic measure_gbps(input longint unsigned first, input longint unsigned last, input int limit,
                              output real gbps);
    longint unsigned first_blocks;
    realtime first_time;
    wait_blocks(first, limit);
    first_blocks = cipher_blocks_total;
    first_time = $realtime;
    wait_blocks(last, limit);
    gbps = real'(cipher_blocks_total - first_blocks) * 128.0 / ($realtime - first_time);
  endtask

  function automatic int draw_lane(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state[31:29]);
  endfunction

  task automatic test_workload();
    logic [51:0] page [8];
    logic [31:0] draw;
    int lane_pages [8];
    int lane;
    longint unsigned base;
    longint unsigned total;
    real balanced;
    real random_lane;
    real lowest;

    fabric_delay_min = 24;
    fabric_delay_max = 24;
    table_delay_min = 20;
    table_delay_max = 20;
    table_ready_percent = 100;
    egress_limit = 48;
    watchdog_cycles = 260000;
    power_on();
    start_fresh_key();

    // balanced, measured from the end of the first round to the end of the fourth
    for (int index = 0; index < 8; index++) page[index] = in_lane(52'h00042_0000_0000 + 52'(index * 8'h51) << 15, index);
    for (int round = 0; round < BALANCED_ROUNDS; round++) begin
      for (int index = 0; index < 8; index++) push_command(page[index], 13'd4096, 1'b0);
    end
    measure_gbps(8 * 256, 4 * 8 * 256, 20000, balanced);
    wait_drain(20000);

    // random lanes, measured between 1/8 and 7/8 of the blocks
    draw = RANDOM_LANE_SEED;
    for (int i = 0; i < RANDOM_PAGES; i++) begin
      lane = draw_lane(draw);
      lane_pages[lane]++;
      push_command(page[lane], 13'd4096, 1'b0);
    end
    base = cipher_blocks_total;
    total = RANDOM_PAGES * 256;
    measure_gbps(base + total / 8, base + 7 * total / 8, 200000, random_lane);

    $display("random-lane pages a lane: %0d %0d %0d %0d %0d %0d %0d %0d", lane_pages[0], lane_pages[1], lane_pages[2],
             lane_pages[3], lane_pages[4], lane_pages[5], lane_pages[6], lane_pages[7]);
    $display("balanced %0.2f Gb/s, random-lane %0.2f Gb/s", balanced, random_lane);
    lowest = balanced < random_lane ? balanced : random_lane;
    $display("FIGURE throughput_gbps %0.2f", lowest);
    if (balanced < THROUGHPUT_FLOOR)
      bench_fail($sformatf("balanced throughput %0.2f Gb/s below %0.0f", balanced, THROUGHPUT_FLOOR));
    if (random_lane < THROUGHPUT_FLOOR)
      bench_fail($sformatf("random-lane throughput %0.2f Gb/s below %0.0f", random_lane, THROUGHPUT_FLOOR));
    if (table_reads_total != 8)
      bench_fail($sformatf("workload made %0d counter reads, expected 8 first misses", table_reads_total));
    finish_run();
  endtask

  // MIXED TRAFFIC, FLUSH AND COMMITS

  task automatic flush_and_check(input string label);
    logic [63:0] snapshot [logic [51:0]];
    logic [63:0] address;
    logic [31:0] status;
    longint unsigned start;
    int response;

    snapshot = last_used;
    reg_write(REG_CTRL, 32'h2, response);
    if (response != RESP_OKAY) begin
      bench_fail($sformatf("%s: FLUSH answered %s", label, response_name(response)));
      return;
    end
    read_status(status);
    if (!status[STATUS_FLUSH_BUSY]) bench_fail($sformatf("%s: FLUSH_BUSY 0 right after FLUSH", label));
    write_expect(REG_CTRL, 32'h2, RESP_SLVERR, {label, ": FLUSH during flush"});
    start = cycle;
    while (status[STATUS_FLUSH_BUSY]) begin
      read_status(status);
      if (cycle - start > 40000) begin
        bench_fail($sformatf("%s: FLUSH_BUSY stuck", label));
        return;
      end
    end
    foreach (snapshot[page]) begin
      address = entry_address(epoch_base, engine_id, page);
      if (!page_tainted.exists(page) && table_read(address) < snapshot[page])
        bench_fail($sformatf("%s: page %h at %h in the table after flush, used %h", label, page,
                             table_read(address), snapshot[page]));
    end
  endtask

  // Lane 1 holds its first write-back acknowledgement, so FLUSH_BUSY must stay 1 until the
  // table has answered every write-back of every lane
  task automatic held_flush(input int lane, input int hold_cycles);
    int expected;
    longint unsigned writes_before;

    for (int other = 0; other < 8; other++) push_command(pool_page(other, 1), 13'd64, 1'b0);
    for (int index = 3; index < 11; index += 2) push_command(pool_page(lane, index), 13'd64, 1'b0);
    wait_drain(20000);
    expected = dirty_count();
    writes_before = table_writes_total;
    hold_next_write[lane] = 1'b1;
    fork
      begin
        flush_and_check("flush with a held write-back");
        if (held_response[lane] != null)
          bench_fail($sformatf("FLUSH_BUSY fell with the write-back of lane %0d held", lane));
        for (int other = 0; other < 8; other++) begin
          if (table_outstanding[other])
            bench_fail($sformatf("FLUSH_BUSY fell with a write-back of lane %0d unacknowledged", other));
        end
      end
      begin
        wait_lane_request(lane, 1'b1, "flush with a held write-back");
        wait_cycles(hold_cycles);
        if (held_response[lane] != null) release_held(lane);
      end
    join
    if (table_writes_total - writes_before != longint'(expected))
      bench_fail($sformatf("flush with a held write-back wrote %0d counters, %0d were dirty",
                           table_writes_total - writes_before, expected));
  endtask

  task automatic test_mixed();
    logic [127:0] key_a;
    logic [63:0] base_a;
    logic [127:0] key_b;
    logic [63:0] base_b;
    longint unsigned writes_before;

    command_gap_percent = 10;
    fabric_delay_min = 1;
    fabric_delay_max = 24;
    fabric_read_ready_percent = 70;
    table_delay_min = 1;
    table_delay_max = 40;
    egress_credit_percent = 70;
    egress_limit = 20;
    watchdog_cycles = 150000;
    power_on();
    key_a = fresh_key();
    base_a = fresh_table_base();
    key_b = fresh_key();
    base_b = fresh_table_base();
    start_key(key_a, base_a, fresh_sequence(), 1'b1);

    // misses, evictions and the same page twice in flight
    push_random(60, 12);
    for (int lane = 0; lane < 8; lane++) begin
      push_command(pool_page(lane, 0), 13'd128, 1'b0);
      push_command(pool_page(lane, 0), 13'd64, 1'b1);
    end
    wait_drain(60000);
    if (table_writes_total == 0) bench_fail("mixed traffic produced no dirty write-back");

    // flush under traffic, then a second flush with nothing dirty
    push_random(30, 12);
    wait_cycles(300);
    flush_and_check("flush under traffic");
    wait_drain(60000);
    flush_and_check("flush");
    writes_before = table_writes_total;
    flush_and_check("clean flush");
    if (table_writes_total != writes_before)
      bench_fail($sformatf("flush of clean entries wrote %0d counters", table_writes_total - writes_before));

    // commit under traffic, then back to the first key and its table
    push_random(30, 12);
    wait_cycles(400);
    start_key(key_b, base_b, fresh_sequence(), 1'b1);
    push_random(30, 12);
    wait_cycles(400);
    start_key(key_a, base_a, fresh_sequence(), 1'b1);
    push_random(40, 12);
    wait_drain(60000);
    start_key(key_b, base_b, fresh_sequence(), 1'b1);
    push_random(20, 12);
    wait_drain(60000);
    held_flush(1, 600);
    finish_run();
  endtask

  // RESETS

  // A write is offered in every AXI4-Lite cycle of a core reset, and optionally a read too. The
  // register block may answer OKAY in its first 3 cycles of the reset and in 3 cycles after the
  // synchronizer releases the core (2 clk cycles after rst_n).
  localparam int RESET_SEEN_CYCLES = 6;
  localparam int RELEASE_SEEN_CYCLES = 8;

  task automatic writes_across_core_reset(input int length, input bit with_reads);
    logic [31:0] value;
    logic [31:0] last_okay;
    logic [31:0] expected;
    logic [31:0] data;
    longint unsigned fall;
    longint unsigned rise;
    longint unsigned accept;
    int aw_seen;
    int w_seen;
    int ar_seen;
    bit aw_pending;
    bit w_pending;
    bit released;
    bit stop;
    int okay_after;
    int slverr_inside;
    int first_after;
    int first_okay;

    axi_w_log_cycle.delete();
    axi_w_log_data.delete();
    axi_b_log.delete();
    axi_r_log_cycle.delete();
    axi_r_log_data.delete();
    last_okay = shadow_base[31:0];
    value = next_random();
    released = 1'b0;
    stop = 1'b0;
    okay_after = 0;
    fall = 0;
    rise = 0;
    axil_slot();
    axi_log_enable = 1'b1;
    fork
      begin
        repeat (4) axil_slot();
        core_reset(length);
        released = 1'b1;
      end

      // write stream, back to back
      begin
        aw_seen = axi_aw_fires;
        w_seen = axi_w_fires;
        aw_pending = 1'b0;
        w_pending = 1'b0;
        forever begin
          if (axi_aw_fires != aw_seen) aw_pending = 1'b0;
          if (axi_w_fires != w_seen) w_pending = 1'b0;
          aw_seen = axi_aw_fires;
          w_seen = axi_w_fires;
          if (released && core_rise_cycle > core_fall_cycle) begin
            okay_after = 0;
            foreach (axi_b_log[i])
              if (axi_w_log_cycle[i] >= core_rise_cycle + RELEASE_SEEN_CYCLES && axi_b_log[i] == RESP_OKAY) okay_after++;
            stop = okay_after >= 3;
          end
          if (!aw_pending && !w_pending) begin
            if (stop) break;
            value = value + 32'h1000;
            s_axil_awaddr = REG_TABLE_BASE_LO;
            s_axil_wdata = value;
            s_axil_wstrb = 4'hf;
            aw_pending = 1'b1;
            w_pending = 1'b1;
          end
          s_axil_awvalid = aw_pending;
          s_axil_wvalid = w_pending;
          axil_slot();
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        while (axi_b_log.size() < axi_w_log_cycle.size()) axil_slot();
      end

      // read stream, back to back
      if (with_reads) begin
        ar_seen = axi_ar_fires;
        s_axil_araddr = REG_TABLE_BASE_LO;
        s_axil_arvalid = 1'b1;
        while (!stop) begin
          axil_slot();
          s_axil_arvalid = 1'b1;
        end
        s_axil_arvalid = 1'b0;
        while (axi_r_log_data.size() < axi_r_log_cycle.size()) axil_slot();
      end
    join
    axi_log_enable = 1'b0;
    fall = core_fall_cycle;
    rise = core_rise_cycle;

    // every write by its acceptance cycle
    slverr_inside = 0;
    first_after = -1;
    first_okay = -1;
    foreach (axi_w_log_cycle[i]) begin
      accept = axi_w_log_cycle[i];
      if (accept >= fall + RESET_SEEN_CYCLES && accept < rise) begin
        if (axi_b_log[i] != RESP_SLVERR)
          bench_fail($sformatf("write taken at cycle %0d during a core reset (%0d to %0d) answered %s", accept, fall,
                               rise, response_name(int'(axi_b_log[i]))));
        else slverr_inside++;
      end else if (accept < fall || accept >= rise + RELEASE_SEEN_CYCLES) begin
        if (axi_b_log[i] != RESP_OKAY)
          bench_fail($sformatf("write taken at cycle %0d outside a core reset (%0d to %0d) answered %s", accept,
                               fall, rise, response_name(int'(axi_b_log[i]))));
      end
      if (accept >= rise && first_after < 0) first_after = i;
      if (accept >= rise && first_okay < 0 && axi_b_log[i] == RESP_OKAY) first_okay = i;
    end
    if (slverr_inside < (length / 2) / 4)
      bench_fail($sformatf("bench: only %0d writes taken during the core reset", slverr_inside));
    if (first_after < 0 || first_okay < 0)
      bench_fail("bench: no write answered after the core reset");
    else
      $display("writes across a core reset: %0d taken, %0d SLVERR in the reset, first after the release at +%0d %s, first OKAY at +%0d",
               axi_w_log_cycle.size(), slverr_inside, axi_w_log_cycle[first_after] - rise,
               response_name(int'(axi_b_log[first_after])), axi_w_log_cycle[first_okay] - rise);

    // every read returns the last write answered OKAY before it
    if (with_reads) foreach (axi_r_log_cycle[r]) begin
      expected = last_okay;
      foreach (axi_w_log_cycle[i])
        if (axi_w_log_cycle[i] < axi_r_log_cycle[r] && axi_b_log[i] == RESP_OKAY) expected = axi_w_log_data[i];
      if (axi_r_log_data[r] !== expected)
        bench_fail($sformatf("TABLE_BASE_LO read at cycle %0d (core reset %0d to %0d) returned %h, last OKAY write %h",
                             axi_r_log_cycle[r], fall, rise, axi_r_log_data[r], expected));
    end
    if (with_reads && axi_r_log_cycle.size() < length / 8)
      bench_fail($sformatf("bench: only %0d reads taken across the core reset", axi_r_log_cycle.size()));

    foreach (axi_w_log_cycle[i])
      if (axi_b_log[i] == RESP_OKAY) begin
        last_okay = axi_w_log_data[i];
        shadow_apply(REG_TABLE_BASE_LO, last_okay);
      end
    wait_cycles(20);
    read_register(REG_TABLE_BASE_LO, data);
    if (data !== last_okay)
      bench_fail($sformatf("TABLE_BASE_LO reads %h after writes across a core reset, last OKAY %h", data, last_okay));
  endtask

  // After a core reset no command is taken and no commit is accepted until every key word is rewritten
  task automatic recover_after_core_reset();
    logic [31:0] status;
    push_command(pool_page(random_range(0, 7), 1), 13'd64, 1'b0);
    hold_commands = 1'b0;
    wait_cycles(40);
    read_status(status);
    if (status[STATUS_READY] || status[STATUS_COMMIT_PENDING] || status[STATUS_CORE_RESET])
      bench_fail($sformatf("STATUS %h after a core reset", status));
    read_expect(REG_WRITTEN, 32'h0, "WRITTEN after a core reset");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "COMMIT without a new key after a core reset");
    write_expect(REG_KEY0, 32'h1, RESP_OKAY, "KEY0");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "COMMIT with one key word after a core reset");
    wait_cycles(700);
    start_key(fresh_key(), fresh_table_base(), fresh_sequence(), 1'b0);
  endtask

  task automatic random_traffic_cycles(input int count);
    push_random(count / 40 + 4, 10);
    wait_cycles(count);
  endtask

  task automatic test_resets();
    int order;
    int response;
    logic [31:0] data;
    logic [31:0] status;

    command_gap_percent = 20;
    fabric_delay_min = 1;
    fabric_delay_max = 24;
    table_delay_min = 1;
    table_delay_max = 60;
    egress_credit_percent = 80;
    watchdog_cycles = 150000;
    power_on();
    start_key(fresh_key(), fresh_table_base(), fresh_sequence(), 1'b0);

    // core reset alone, mid-traffic, with AXI writes in every cycle
    random_traffic_cycles(random_range(200, 1500));
    writes_across_core_reset(300, 1'b1);
    recover_after_core_reset();

    // AXI4-Lite reset alone, mid-traffic, with a write offered from its first cycle
    random_traffic_cycles(random_range(200, 1500));
    fork
      axil_reset(16);
      begin
        axil_slot();
        axil_slot();
        reg_write(REG_SEQ_START_LO, 32'h1234_5678, response);
      end
    join
    if (response != RESP_OKAY) bench_fail($sformatf("write after axil_rst_n answered %s", response_name(response)));
    read_expect(REG_SEQ_START_LO, 32'h1234_5678, "SEQ_START_LO written in the first cycle after axil_rst_n");
    read_expect(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO after axil_rst_n");
    read_expect(REG_WRITTEN, 32'h10, "WRITTEN after axil_rst_n");
    read_status(status);
    if (!status[STATUS_READY]) bench_fail($sformatf("STATUS %h: axil_rst_n disturbed the core", status));
    random_traffic_cycles(600);
    wait_drain(60000);

    // both resets at their minimum lengths from a random state, in an order chosen by the seed
    for (int round = 0; round < 3; round++) begin
      random_traffic_cycles(random_range(50, 1200));
      order = (seed_arg + round) % 3;
      case (order)
        0: fork
             core_reset(300);
             axil_reset(16);
           join
        1: fork
             core_reset(300);
             begin
               wait_cycles(random_range(0, 260));
               axil_reset(16);
             end
           join
        default: fork
             begin
               wait_cycles(random_range(0, 30));
               core_reset(300);
             end
             axil_reset(16);
           join
      endcase
      reset_axil_shadow();
      wait_cycles(2);
      recover_after_core_reset();
    end

    // AXI4-Lite reset alone after a commit: no commit may follow
    wait_drain(60000);
    axil_reset(16);
    push_random(20, 10);
    wait_cycles(500);
    read_status(status);
    if (status[STATUS_COMMIT_PENDING]) bench_fail("COMMIT_PENDING after axil_rst_n alone");
    finish_run();
  endtask

  // RESET ACROSS A COMMIT

  task automatic test_sweep();
    logic [127:0] key;
    logic [63:0] base;
    logic [63:0] sequence_start;
    logic [31:0] status;
    int response;
    bit taken;
    int responses [4];
    int taken_count;
    int cancelled_count;

    fabric_delay_min = 1;
    fabric_delay_max = 8;
    table_delay_min = 1;
    table_delay_max = 10;
    watchdog_cycles = 150000;
    power_on();
    start_fresh_key();

    // core reset in each cycle of a commit write and its transfer to the core
    for (int offset = 0; offset < 16; offset++) begin
      push_random(3, 6);
      key = fresh_key();
      program_key(key, fresh_table_base(), fresh_sequence());
      hold_commands = 1'b1;
      wait_cycles(2);
      fork
        axi_write(REG_CTRL, 32'h1, response);
        begin
          axil_slot();
          wait_cycles(offset);
          core_reset(300);
        end
      join
      responses[response == RESP_ABORTED ? 3 : response]++;
      recover_after_core_reset();
    end
    $display("core reset sweep: commit writes OKAY %0d, SLVERR %0d, aborted %0d", responses[0], responses[2],
             responses[3]);

    // AXI4-Lite reset in each cycle of a commit while the old key drains
    for (int offset = 0; offset < 16; offset++) begin
      egress_withhold = 1'b1;
      push_command(pool_page(offset % 8, 2), 13'd256, 1'b0);
      wait_cycles(60);
      key = fresh_key();
      base = fresh_table_base();
      sequence_start = fresh_sequence();
      program_key(key, base, sequence_start);
      hold_commands = 1'b1;
      wait_cycles(2);
      commit_watch = 1'b1;
      commit_watch_low = 1'b0;
      commit_outcome_open = 1'b1;
      fork
        reg_write(REG_CTRL, 32'h1, response);
        begin
          axil_slot();
          wait_cycles(offset);
          axil_reset(16);
        end
      join
      wait_cycles(12);
      taken = commit_watch_low;
      read_status(status);
      if (taken != status[STATUS_COMMIT_PENDING])
        bench_fail($sformatf("offset %0d: ing_cmd_ready %s but COMMIT_PENDING %b", offset,
                             taken ? "fell" : "stayed", status[STATUS_COMMIT_PENDING]));
      if (taken) taken_count++;
      else cancelled_count++;
      if (taken) begin
        write_expect(REG_KEY0, 32'h0, RESP_SLVERR, "KEY0 during a pending commit after axil_rst_n");
        pending_valid = 1'b1;
        pending_key = key;
        pending_base = base;
        pending_sequence = sequence_start;
        pending_grace_end = cycle;
      end else begin
        pending_valid = 1'b0;
        commit_watch = 1'b0;
      end
      commit_outcome_open = 1'b0;
      egress_withhold = 1'b0;
      hold_commands = 1'b0;
      wait_ready(20000);
      push_command(pool_page(offset % 8, 3), 13'd64, 1'b1);
      wait_drain(20000);
      read_expect(REG_WRITTEN, 32'h0, "WRITTEN after axil_rst_n");
    end
    $display("AXI4-Lite reset sweep: commits taken %0d, cancelled %0d", taken_count, cancelled_count);
    if (taken_count == 0 || cancelled_count == 0) bench_fail("AXI4-Lite reset sweep did not reach both outcomes");
    finish_run();
  endtask

  // AXI4-LITE RULES

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] status;
    int write_response;
    int read_response;
    logic [31:0] read_data;
    logic [127:0] key;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int same_cycle;

    watchdog_cycles = 100000;
    power_on();

    // before any key
    read_expect(REG_CTRL, 32'h0, "CTRL");
    read_expect(REG_KEY0, 32'h0, "KEY0");
    read_expect(12'h100, 32'h0, "unmapped");
    write_expect(12'h100, 32'hffff_ffff, RESP_OKAY, "unmapped write");
    read_expect(12'h100, 32'h0, "unmapped after a write");
    read_expect(REG_WRITTEN, 32'h0, "WRITTEN after power-on");
    write_expect(REG_CTRL, 32'h2, RESP_SLVERR, "FLUSH before READY");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "COMMIT with nothing written");
    key = fresh_key();
    write_expect(REG_KEY0, key[31:0], RESP_OKAY, "KEY0");
    write_expect(REG_KEY0 + 12'h4, key[63:32], RESP_OKAY, "KEY1");
    write_expect(REG_KEY0 + 12'h8, key[95:64], RESP_OKAY, "KEY2");
    write_expect(REG_KEY0 + 12'hc, key[127:96], RESP_OKAY, "KEY3");
    read_expect(REG_WRITTEN, 32'h0f, "WRITTEN after the key");
    read_expect(REG_KEY0 + 12'h8, 32'h0, "KEY2 reads 0");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "COMMIT without the sequence start");
    write_expect(REG_SEQ_START_LO, 32'h0000_0100, RESP_OKAY, "SEQ_START_LO");
    write_expect(REG_SEQ_START_HI, 32'h0000_0007, RESP_OKAY, "SEQ_START_HI");
    read_expect(REG_WRITTEN, 32'h3f, "WRITTEN complete");

    // two writes to one register back to back, and a read taken with a write
    write_expect(REG_TABLE_BASE_LO, 32'h1111_0000, RESP_OKAY, "TABLE_BASE_LO first");
    write_expect(REG_TABLE_BASE_LO, 32'h2222_0000, RESP_OKAY, "TABLE_BASE_LO second");
    read_expect(REG_TABLE_BASE_LO, 32'h2222_0000, "TABLE_BASE_LO after two writes");
    old_value = 32'h2222_0000;
    for (int skew = 0; skew < 3; skew++) begin
      new_value = 32'h3333_0000 + 32'(skew);
      fork
        reg_write(REG_TABLE_BASE_LO, new_value, write_response);
        begin
          repeat (skew) axil_slot();
          axi_read(REG_TABLE_BASE_LO, read_data, read_response);
        end
      join
      if (axi_r_accept_cycle == axi_w_accept_cycle) same_cycle++;
      if (axi_r_accept_cycle <= axi_w_accept_cycle && read_data !== old_value)
        bench_fail($sformatf("read taken with the write of TABLE_BASE_LO returned %h, old value %h", read_data,
                             old_value));
      if (axi_r_accept_cycle > axi_w_accept_cycle && read_data !== new_value)
        bench_fail($sformatf("read taken after the write of TABLE_BASE_LO returned %h, new value %h", read_data,
                             new_value));
      old_value = new_value;
    end
    if (same_cycle == 0) bench_fail("bench: no read taken in the cycle of a write");
    write_expect(REG_TABLE_BASE_HI, 32'h0000_2000, RESP_OKAY, "TABLE_BASE_HI");
    write_expect(REG_CTRL, 32'h3, RESP_SLVERR, "COMMIT and FLUSH together");
    commit_now(1'b0, 1'b1);
    read_expect(REG_WRITTEN, 32'h0, "WRITTEN after a commit");
    read_expect(REG_TABLE_BASE_LO, 32'h3333_0002, "TABLE_BASE_LO after a commit");
    read_status(status);
    if (status[3:0] != 4'b0001) bench_fail($sformatf("STATUS %h after the first commit", status));

    // writes while a commit is pending: the old key drains behind withheld egress credits
    egress_withhold = 1'b1;
    wait_cycles(20);
    push_command(pool_page(3, 0), 13'd512, 1'b0);
    push_command(52'h0, 13'd100, 1'b0);
    wait_cycles(200);
    program_key(fresh_key(), fresh_table_base(), fresh_sequence());
    commit_now(1'b1, 1'b0);
    read_status(status);
    if (!status[STATUS_COMMIT_PENDING] || status[STATUS_READY])
      bench_fail($sformatf("STATUS %h during a pending commit", status));
    write_expect(REG_KEY0, 32'h5, RESP_SLVERR, "KEY0 while pending");
    write_expect(REG_TABLE_BASE_LO, 32'h5, RESP_SLVERR, "TABLE_BASE_LO while pending");
    write_expect(REG_SEQ_START_HI, 32'h5, RESP_SLVERR, "SEQ_START_HI while pending");
    write_expect(REG_CTRL, 32'h1, RESP_SLVERR, "COMMIT while pending");
    write_expect(REG_CTRL, 32'h2, RESP_SLVERR, "FLUSH while pending");
    write_expect(REG_STATUS, 32'h0, RESP_OKAY, "STATUS write of 0");
    read_expect(REG_WRITTEN, 32'h0, "WRITTEN while pending");
    egress_withhold = 1'b0;
    wait_ready(20000);
    read_status(status);
    if (status[STATUS_COMMIT_PENDING] || !status[STATUS_READY])
      bench_fail($sformatf("STATUS %h after the commit", status));

    // sticky bits
    read_status(status);
    if (!status[STATUS_LENGTH_ERROR]) bench_fail("LENGTH_ERROR not set after an illegal length");
    write_expect(REG_STATUS, 32'h0, RESP_OKAY, "STATUS write of 0");
    read_status(status);
    if (!status[STATUS_LENGTH_ERROR]) bench_fail("LENGTH_ERROR cleared by writing 0");
    write_expect(REG_STATUS, 32'h400, RESP_OKAY, "STATUS W1C");
    read_status(status);
    if (status[STATUS_LENGTH_ERROR] || status[STATUS_TABLE_ERROR] || status[STATUS_EXHAUSTED])
      bench_fail($sformatf("STATUS %h after W1C", status));

    // flush rules
    push_random(20, 6);
    wait_drain(40000);
    flush_and_check("flush");

    // core reset: status during it, writes in every cycle and reads of the register block
    fork
      writes_across_core_reset(300, 1'b0);
      begin
        wait_cycles(100);
        read_status(status);
        if (!status[STATUS_CORE_RESET] || status[STATUS_READY])
          bench_fail($sformatf("STATUS %h during a core reset", status));
      end
    join
    read_expect(REG_TABLE_BASE_HI, shadow_base[63:32], "TABLE_BASE_HI kept across a core reset");
    recover_after_core_reset();
    push_random(10, 6);
    finish_run();
  endtask

  // COUNTER-TABLE ERRORS, ILLEGAL LENGTHS, EXHAUSTED COUNTERS, STALE RESPONSES

  task automatic one_record(input logic [51:0] page, input logic [12:0] length);
    push_command(page, length, 1'b0);
    wait_drain(20000);
  endtask

  // Each remaining stale response arrives while its lane waits for a different page
  task automatic stale_during_requests();
    table_response response;
    int lane;
    longint unsigned start;
    while (table_stale.size() > 0) begin
      response = table_stale.pop_front();
      lane = int'(response.tag[54:52]);
      push_command(in_lane(52'h0_0779_0000_0000 + 52'(table_stale.size()), lane), 13'd64, 1'b0);
      start = cycle;
      while (!table_outstanding[lane] && cycle - start < 5000) @(negedge clk);
      if (!table_outstanding[lane]) bench_fail($sformatf("bench: lane %0d made no counter request", lane));
      response.due = cycle;
      response.data = 64'h5a5a_0000_0000_0002;
      table_pending.push_front(response);
      wait_drain(20000);
    end
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [51:0] page;
    logic [51:0] other;
    logic [51:0] victim;
    logic [63:0] victim_counter;
    longint unsigned writes_before;
    longint unsigned reads_before;
    int attempts;

    table_delay_min = 1;
    table_delay_max = 20;
    watchdog_cycles = 150000;
    power_on();
    start_fresh_key();

    // illegal lengths among legal records
    push_random(10, 8);
    push_command(pool_page(1, 1), 13'd0, 1'b0);
    push_command(pool_page(2, 1), 13'd32, 1'b0);
    push_random(4, 8);
    push_command(pool_page(3, 1), 13'd65, 1'b1);
    push_command(pool_page(4, 1), 13'd4160, 1'b0);
    push_command(pool_page(5, 1), 13'd8191, 1'b0);
    push_command(pool_page(6, 1), 13'd4032, 1'b0);
    push_random(10, 8);
    wait_drain(40000);
    read_status(status);
    if (!status[STATUS_LENGTH_ERROR] || status[STATUS_TABLE_ERROR] || status[STATUS_EXHAUSTED])
      bench_fail($sformatf("STATUS %h after illegal lengths", status));

    // exhausted counters: all ones in the table, and one below
    page = in_lane(52'h0_0abc_d000_0000, 2);
    table_mem[entry_address(epoch_base, engine_id, page)] = '1;
    one_record(page, 13'd64);
    one_record(page, 13'd128);
    other = in_lane(52'h0_0abc_e000_0000, 5);
    table_mem[entry_address(epoch_base, engine_id, other)] = 64'hffff_ffff_ffff_fffe;
    one_record(other, 13'd64);
    one_record(other, 13'd64);
    read_status(status);
    if (!status[STATUS_EXHAUSTED] || status[STATUS_TABLE_ERROR])
      bench_fail($sformatf("STATUS %h after exhausted counters", status));
    write_expect(REG_STATUS, 32'h700, RESP_OKAY, "STATUS W1C");

    // error on a read, then recovery
    page = in_lane(52'h0_0123_4000_0000, 6);
    inject_read_error[6] = 1'b1;
    one_record(page, 13'd64);
    if (inject_read_error[6]) bench_fail("no counter read for a new page");
    read_status(status);
    if (!status[STATUS_TABLE_ERROR]) bench_fail("TABLE_ERROR not set after a read error");
    one_record(page, 13'd64);
    one_record(page, 13'd256);

    // read error on a page whose table entry is 41, with a clean page of the same cache entry
    page = in_lane(52'h0_0125_6000_0000 | 52'h0_0000_0000_0037, 5);
    other = in_lane(52'h0_0126_8000_0000 | 52'h0_0000_0000_0037, 5);
    table_mem[entry_address(epoch_base, engine_id, page)] = 64'd41;
    one_record(other, 13'd64);
    flush_and_check("flush before a read error");
    write_expect(REG_STATUS, 32'h100, RESP_OKAY, "STATUS W1C");
    reads_before = table_reads_total;
    writes_before = table_writes_total;
    inject_read_error[5] = 1'b1;
    one_record(page, 13'd64);
    if (inject_read_error[5]) bench_fail("no counter read for a page with table entry 41");
    if (table_reads_total != reads_before + 1 || table_writes_total != writes_before)
      bench_fail($sformatf("read error over a clean entry made %0d reads and %0d writes, expected 1 and 0",
                           table_reads_total - reads_before, table_writes_total - writes_before));
    if (table_read(entry_address(epoch_base, engine_id, page)) !== 64'd41)
      bench_fail("table entry of 41 changed by a read error");
    read_status(status);
    if (!status[STATUS_TABLE_ERROR]) bench_fail("TABLE_ERROR not set after a read error on entry 41");

    // the entry still holds the clean page, and the failed page then reads 41 and uses 42
    reads_before = table_reads_total;
    one_record(other, 13'd64);
    if (table_reads_total != reads_before)
      bench_fail("the page cached before a read error missed after it, so the entry changed");
    reads_before = table_reads_total;
    one_record(page, 13'd128);
    if (table_reads_total != reads_before + 1)
      bench_fail($sformatf("page after its read error made %0d counter reads, expected 1",
                           table_reads_total - reads_before));
    if (!last_used.exists(page) || last_used[page] !== 64'd42)
      bench_fail("record after a read error on entry 41 did not use counter 42");

    // error on a dirty write-back, then recovery of the victim
    write_expect(REG_STATUS, 32'h100, RESP_OKAY, "STATUS W1C");
    one_record(pool_page(0, 0), 13'd64);
    victim = pool_page(0, 0);
    victim_counter = last_used[victim];
    writes_before = table_writes_total;
    attempts = 0;
    while (table_writes_total == writes_before && attempts < 260) begin
      inject_write_error[0] = 1'b1;
      one_record(pool_page(0, 2 * attempts + 2), 13'd64);
      attempts++;
    end
    inject_write_error[0] = 1'b0;
    if (table_writes_total == writes_before) bench_fail("no write-back after 260 pages in one lane");
    if (attempts != 1) bench_fail($sformatf("bench: victim written back only at attempt %0d", attempts));
    read_status(status);
    if (!status[STATUS_TABLE_ERROR]) bench_fail("TABLE_ERROR not set after a write-back error");

    // the victim stays dirty, so the flush writes its counter, and valid, so its next record hits
    if (table_read(entry_address(epoch_base, engine_id, victim)) === victim_counter)
      bench_fail("bench: victim counter in the table before its write-back succeeded");
    flush_and_check("flush after a write-back error");
    if (table_read(entry_address(epoch_base, engine_id, victim)) !== victim_counter)
      bench_fail($sformatf("victim counter %h not written by the flush after its failed write-back, table %h",
                           victim_counter, table_read(entry_address(epoch_base, engine_id, victim))));
    reads_before = table_reads_total;
    one_record(victim, 13'd64);
    if (table_reads_total != reads_before)
      bench_fail("victim of a failed write-back missed afterwards, so it was not kept valid");
    write_expect(REG_STATUS, 32'h100, RESP_OKAY, "STATUS W1C");
    for (int i = 0; i < attempts + 1; i++) push_command(pool_page(0, 2 * i), 13'd64, 1'b0);
    wait_drain(40000);
    read_status(status);
    if (status[STATUS_TABLE_ERROR]) bench_fail("TABLE_ERROR set again without an error");

    // a stale counter-table response after a core reset is dropped
    table_delay_min = 400;
    table_delay_max = 400;
    for (int lane = 0; lane < 8; lane++) push_command(in_lane(52'h0_0777_0000_0000 + 52'(lane), lane), 13'd64, 1'b0);
    wait_cycles(150);
    if (table_pending.size() == 0) bench_fail("bench: no counter request outstanding before the reset");
    keep_stale_at_reset = 1'b1;
    command_queue.delete();
    core_reset(300);
    table_delay_min = 30;
    table_delay_max = 30;
    release_stale(1);
    recover_after_core_reset();
    stale_during_requests();
    for (int lane = 0; lane < 8; lane++) push_command(in_lane(52'h0_0778_0000_0000 + 52'(lane), lane), 13'd64, 1'b0);
    push_random(10, 4);
    $display("stale counter-table responses delivered: %0d", stale_delivered);
    if (stale_delivered < 2) bench_fail("bench: fewer than two stale responses delivered");
    finish_run();
  endtask

  // CREDITS

  task automatic test_credits();
    int lane_a;
    int lane_b;

    watchdog_cycles = 150000;
    ing_up_delay = 1500;
    egress_up_delay = 2000;
    egress_limit = 1;
    fabric_delay_min = 1;
    fabric_delay_max = 3;
    power_on();
    start_fresh_key();

    // one egress credit at a time, the first 2,000 cycles after egr_up
    push_random(16, 6);
    wait_drain(40000);
    check_idle("single egress credit");

    // egress withheld with more than 64 records for one lane, then restored
    egress_limit = 63;
    wait_cycles(100);
    egress_withhold = 1'b1;
    wait_cycles(100);
    for (int i = 0; i < 70; i++) push_command(pool_page(4, i % 5), 13'd64, 1'b0);
    push_random(20, 6);
    wait_cycles(3000);
    if (lane_in_flight[4] > 64) bench_fail("more than 64 records in flight on one lane");
    egress_withhold = 1'b0;
    wait_drain(60000);

    // adjacent sequence numbers on a far and a near lane while the near lane's egress is busy
    egress_limit = 8;
    egress_credit_percent = 50;
    for (int pair = 0; pair < 4; pair++) begin
      lane_a = pair;
      lane_b = 7 - pair;
      push_command(pool_page(lane_a, 1), 13'd2048, 1'b0);
      push_command(pool_page(lane_b, 1), 13'd64, 1'b0);
      push_command(pool_page(lane_a, 3), 13'd64, 1'b1);
      push_command(pool_page(lane_b, 3), 13'd64, 1'b0);
      push_command(pool_page(lane_b, 5), 13'd1024, 1'b0);
      push_command(pool_page(lane_a, 5), 13'd64, 1'b0);
    end
    wait_drain(60000);

    // egress credits trickling in
    egress_limit = 63;
    egress_credit_percent = 5;
    push_random(10, 6);
    wait_drain(60000);
    egress_credit_percent = 100;
    check_idle("after egress trickle");

    // core reset, then fabric up late and a single egress credit again
    egress_limit = 1;
    core_reset(300);
    recover_after_core_reset();
    push_random(12, 6);
    wait_drain(40000);

    // Packet engine up 4,000 cycles after egr_up with 68 credits and no more. The record of the
    // recovery and seven records of 128 B need exactly 68 beats, so they all leave only if the
    // engine keeps every credit.
    egress_up_delay = 4000;
    core_reset(300);
    egress_limit = 63;
    egress_budget = 68;
    recover_after_core_reset();
    for (int lane = 0; lane < 7; lane++)
      push_command(in_lane(52'h0_0d00_0000_0000 + 52'(lane), lane), 13'd128, 1'(lane % 2));
    while (cycle < egress_up_cycle + 3990) @(negedge clk);
    if (trailer_queue.size() != 8 || egress_first_credit_cycle >= egress_up_cycle)
      bench_fail($sformatf("bench: %0d records waiting for the late packet engine, expected 8", trailer_queue.size()));
    wait_drain(40000);
    if (egress_first_credit_cycle < egress_up_cycle + 4000)
      bench_fail("bench: egress credit before the packet engine left reset");
    if (egress_budget != 0 || egress_outstanding != 0)
      bench_fail($sformatf("late packet engine: %0d credits not granted, %0d unspent", egress_budget, egress_outstanding));
    egress_budget = -1;
    egress_limit = 32;
    egress_up_delay = 0;
    ing_up_delay = 8;
    finish_run();
  endtask

  // RACES AROUND A COMMIT

  // Offsets in clk cycles from the COMMIT write. On the RTL in the working tree the response meets
  // the purge descriptor of lane 4 at 3 and the key of lane 3 at 1550, and the windows keep a
  // margin of two cycles either side.
  localparam int RACE_GAPS = 3;
  localparam int PURGE_OFFSET_FIRST = 1;
  localparam int PURGE_OFFSET_LAST = 5;
  localparam int KEY_OFFSET_FIRST = 1548;
  localparam int KEY_OFFSET_LAST = 1552;

  task automatic wait_flush_idle(input string label);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    read_status(status);
    while (status[STATUS_FLUSH_BUSY]) begin
      read_status(status);
      if (cycle - start > 40000) begin
        bench_fail($sformatf("%s: FLUSH_BUSY stuck", label));
        return;
      end
    end
  endtask

  task automatic wait_lane_request(input int lane, input bit held, input string label);
    longint unsigned start;
    start = cycle;
    while ((held ? held_response[lane] == null : !table_outstanding[lane]) && cycle - start < 20000) @(negedge clk);
    if (held ? held_response[lane] == null : !table_outstanding[lane])
      bench_fail($sformatf("bench: %s, lane %0d made no counter request", label, lane));
  endtask

  // COMMIT written a set number of AXI4-Lite cycles after FLUSH. A command is offered once the
  // flush has dropped ready, so it is taken in the first cycle ready is 1 again, which with the
  // right distance is the cycle the core takes the commit.
  task automatic flush_commit_race(input int gap);
    int flush_fires;

    program_key(fresh_key(), fresh_table_base(), fresh_sequence());
    hold_commands = 1'b1;
    push_command(pool_page(random_range(0, 7), 2 * gap + 1), 13'd128, 1'(gap % 2));
    wait_cycles(4);
    flush_fires = axi_w_fires;
    fork
      begin
        write_expect(REG_CTRL, 32'h2, RESP_OKAY, "FLUSH ahead of a commit");
        repeat (gap) axil_slot();
        commit_watch = 1'b1;
        commit_watch_low = 1'b0;
        commit_outcome_open = 1'b0;
        write_expect(REG_CTRL, 32'h1, RESP_OKAY, "COMMIT during a flush");
      end
      begin
        while (axi_w_fires == flush_fires) @(negedge clk);
        while (ing_cmd_ready === 1'b1) @(negedge clk);
        hold_commands = 1'b0;
      end
    join
    wait_ready(20000);
    wait_drain(20000);
    wait_flush_idle("flush ahead of a commit");
  endtask

  // A flush of lane 4 waits for a write acknowledgement while a commit sends the purge. The
  // acknowledgement reaches the lane bus in a set cycle after the COMMIT write.
  task automatic purge_response_race(input int offset);
    int commit_fires;

    one_record(in_lane(52'h0_0b00_0000_0080 + (52'(offset) << 20), 4), 13'd64);
    program_key(fresh_key(), fresh_table_base(), fresh_sequence());
    hold_next_write[4] = 1'b1;
    write_expect(REG_CTRL, 32'h2, RESP_OKAY, "FLUSH with a held write-back");
    wait_lane_request(4, 1'b1, "flush");
    commit_fires = axi_w_fires;
    commit_watch = 1'b1;
    commit_watch_low = 1'b0;
    commit_outcome_open = 1'b0;
    fork
      write_expect(REG_CTRL, 32'h1, RESP_OKAY, "COMMIT with a write-back outstanding");
      begin
        while (axi_w_fires == commit_fires) @(negedge clk);
        wait_cycles(offset);
        release_held(4);
      end
    join
    wait_ready(20000);
    wait_flush_idle("flush with a held write-back");
  endtask

  // A stale response of lane 3 from before a core reset reaches the lane bus in a set cycle of the
  // first commit after it, around the cycle the key is sent
  task automatic key_response_race(input int offset);
    int commit_fires;

    table_delay_min = 5000;
    table_delay_max = 5000;
    push_command(in_lane(52'h0_0c00_0000_0000 + (52'(offset) << 20), 3), 13'd64, 1'b0);
    wait_lane_request(3, 1'b0, "before the reset");
    keep_stale_at_reset = 1'b1;
    core_reset(300);
    table_delay_min = 1;
    table_delay_max = 20;
    wait_cycles(400);
    program_key(fresh_key(), fresh_table_base(), fresh_sequence());
    commit_fires = axi_w_fires;
    commit_watch = 1'b1;
    commit_watch_low = 1'b0;
    commit_outcome_open = 1'b0;
    fork
      write_expect(REG_CTRL, 32'h1, RESP_OKAY, "COMMIT after a core reset");
      begin
        while (axi_w_fires == commit_fires) @(negedge clk);
        wait_cycles(offset);
        release_stale_lane(3);
      end
    join
    wait_ready(20000);

    // every lane encrypts under the new key
    for (int lane = 0; lane < 8; lane++) push_command(in_lane(52'h0_0c80_0000_0000 + 52'(lane), lane), 13'd64, 1'b0);
    wait_drain(20000);
  endtask

  task automatic test_races();
    fabric_delay_min = 1;
    fabric_delay_max = 8;
    table_delay_min = 1;
    table_delay_max = 20;
    watchdog_cycles = 150000;
    power_on();
    start_fresh_key();
    push_random(24, 8);
    wait_drain(40000);

    for (int gap = 0; gap < RACE_GAPS; gap++) flush_commit_race(gap);
    for (int offset = PURGE_OFFSET_FIRST; offset <= PURGE_OFFSET_LAST; offset++) purge_response_race(offset);
    for (int offset = KEY_OFFSET_FIRST; offset <= KEY_OFFSET_LAST; offset++) key_response_race(offset);
    finish_run();
  endtask

  // RESETS ACROSS A FLUSH AND A STATUS WRITE

  // Groups 0 to 15 take cache entries 0x80 + 8 * group + lane, so no record of one evicts another
  function automatic logic [51:0] sweep_page(input int group, input int lane, input int phase);
    return in_lane({32'h0e00_0000 + 32'(phase * 64 + group), 12'h000, 8'h80 + 8'((group % 16) * 8 + lane)}, lane);
  endfunction

  task automatic dirty_group(input int group, input int phase);
    for (int lane = 0; lane < 8; lane++) push_command(sweep_page(group, lane, phase), 13'd64, 1'b0);
    wait_drain(20000);
  endtask

  function automatic int dirty_count();
    int count;
    count = 0;
    foreach (last_used[page])
      if (table_read(entry_address(epoch_base, engine_id, page)) !== last_used[page]) count++;
    return count;
  endfunction

  // A flush writes every dirty counter exactly once
  task automatic counted_flush(input string label);
    int expected;
    longint unsigned writes_before;
    expected = dirty_count();
    writes_before = table_writes_total;
    flush_and_check(label);
    if (table_writes_total - writes_before != longint'(expected))
      bench_fail($sformatf("%s: flush wrote %0d counters, %0d were dirty", label, table_writes_total - writes_before,
                           expected));
  endtask

  // Records on cached pages and a quiet spell: a flush left over from a reset would write them back
  task automatic no_spurious_flush(input int group, input int phase, input string label);
    longint unsigned writes_before;
    writes_before = table_writes_total;
    dirty_group(group, phase);
    wait_cycles(400);
    if (table_writes_total != writes_before)
      bench_fail($sformatf("%s: %0d counters written back with no FLUSH and no eviction", label,
                           table_writes_total - writes_before));
  endtask

  task automatic set_sticky(input int group);
    logic [31:0] status;
    wait_drain(20000);
    push_command(sweep_page(group, 1, 3), 13'd32, 1'b0);
    inject_read_error[2] = 1'b1;
    push_command(sweep_page(group, 2, 3), 13'd64, 1'b0);
    wait_drain(20000);
    if (inject_read_error[2]) bench_fail("bench: no counter read to fail");
    wait_cycles(20);
    read_status(status);
    if (status[10:8] != 3'b101)
      bench_fail($sformatf("STATUS %h after a length error and a table error", status));
  endtask

  task automatic expect_sticky(input logic [2:0] expected, input string label);
    logic [31:0] status;
    read_status(status);
    if (status[10:8] !== expected)
      bench_fail($sformatf("%s: sticky bits %b, expected %b", label, status[10:8], expected));
  endtask

  task automatic test_status_sweep();
    logic [31:0] status;
    int response;
    int responses [4];
    longint unsigned writes_before;
    int dirty;
    int taken_count;
    int cancelled_count;

    fabric_delay_min = 1;
    fabric_delay_max = 8;
    table_delay_min = 1;
    table_delay_max = 10;
    watchdog_cycles = 250000;
    power_on();
    start_fresh_key();

    // core reset in each cycle of a FLUSH write and its transfer to the core
    for (int offset = 0; offset < 16; offset++) begin
      dirty_group(offset, 0);
      fork
        axi_write(REG_CTRL, 32'h2, response);
        begin
          axil_slot();
          wait_cycles(offset);
          core_reset(300);
        end
        begin
          axil_slot();
          wait_cycles(offset + 150);
          read_status(status);
          if (status[STATUS_FLUSH_BUSY] || !status[STATUS_CORE_RESET])
            bench_fail($sformatf("offset %0d: STATUS %h during a core reset after FLUSH", offset, status));
        end
      join
      responses[response == RESP_ABORTED ? 3 : response]++;
      recover_after_core_reset();
      wait_drain(20000);
      read_status(status);
      if (status[STATUS_FLUSH_BUSY]) bench_fail($sformatf("offset %0d: FLUSH_BUSY after a core reset", offset));
      no_spurious_flush(offset, 1, "after a core reset during FLUSH");
      counted_flush("first FLUSH after a core reset");
    end
    $display("core reset across FLUSH: writes OKAY %0d, SLVERR %0d", responses[0], responses[2]);

    // core reset in each cycle of a STATUS write of 1 to LENGTH_ERROR. The reset keeps the
    // sticky bits, and the write clears its bit exactly when it answers OKAY.
    responses = '{default: 0};
    for (int offset = 0; offset < 16; offset++) begin
      set_sticky(offset);
      fork
        axi_write(REG_STATUS, 32'h400, response);
        begin
          axil_slot();
          wait_cycles(offset);
          core_reset(300);
        end
      join
      responses[response == RESP_ABORTED ? 3 : response]++;
      wait_cycles(150);
      expect_sticky({response != RESP_OKAY, 2'b01}, $sformatf("offset %0d, core reset across W1C", offset));
      recover_after_core_reset();
      expect_sticky({response != RESP_OKAY, 2'b01}, $sformatf("offset %0d, after the core reset", offset));
      write_expect(REG_STATUS, 32'h700, RESP_OKAY, "STATUS W1C");
      expect_sticky(3'b000, "after W1C");
    end
    $display("core reset across W1C: writes OKAY %0d, SLVERR %0d", responses[0], responses[2]);
    if (responses[0] == 0 || responses[2] == 0) bench_fail("core reset sweep over W1C did not reach both answers");

    // AXI4-Lite reset in each of 16 cycles from 4 cycles before a FLUSH write is offered. The flush
    // is either taken and complete or cancelled, and it never runs twice. A write offered during the
    // reset is held and taken after it.
    for (int offset = 0; offset < 16; offset++) begin
      dirty_group(offset, 2);
      dirty = dirty_count();
      writes_before = table_writes_total;
      fork
        begin
          repeat (2) axil_slot();
          axi_write(REG_CTRL, 32'h2, response);
        end
        begin
          axil_slot();
          wait_cycles(offset);
          axil_reset(16);
        end
      join
      wait_flush_idle("FLUSH after axil_rst_n");
      wait_cycles(1500);
      if (table_writes_total - writes_before == longint'(dirty) && dirty > 0) taken_count++;
      else if (table_writes_total == writes_before) cancelled_count++;
      else bench_fail($sformatf("offset %0d: FLUSH across axil_rst_n wrote %0d of %0d dirty counters", offset,
                                table_writes_total - writes_before, dirty));
      if (response == RESP_SLVERR && table_writes_total != writes_before)
        bench_fail($sformatf("offset %0d: FLUSH answered SLVERR but ran", offset));
      no_spurious_flush(offset, 2, "after axil_rst_n during FLUSH");
      counted_flush("FLUSH after axil_rst_n");
    end
    $display("AXI4-Lite reset across FLUSH: flushes taken %0d, cancelled %0d", taken_count, cancelled_count);

    // AXI4-Lite reset in each cycle of a STATUS write of 1: the reset clears every sticky bit,
    // none comes back by itself, and the next errors set them again
    for (int offset = 0; offset < 16; offset++) begin
      set_sticky(offset + 16);
      fork
        axi_write(REG_STATUS, 32'h400, response);
        begin
          axil_slot();
          wait_cycles(offset);
          axil_reset(16);
        end
      join
      wait_cycles(100);
      expect_sticky(3'b000, $sformatf("offset %0d, axil_rst_n across W1C", offset));
      read_status(status);
      if (!status[STATUS_READY]) bench_fail($sformatf("offset %0d: axil_rst_n disturbed the core", offset));
      set_sticky(offset + 32);
      write_expect(REG_STATUS, 32'h500, RESP_OKAY, "STATUS W1C");
      expect_sticky(3'b000, "after W1C");
    end
    finish_run();
  endtask

  // ONE LANE BUSY WITH PAGES

  // The seven other lanes first take 64 B records alone, then lane 5 takes 4 KiB pages back to
  // back among them, 48 records a lane between two pages. Their trailers wait for the page before
  // them, so the page (2,570 cycles) sets the pace if they run faster than 48 records in that time.
  // Even at the AES bound of 50 cycles a record, their rate beside the pages is then 93% of the
  // rate alone, and the check allows 80%. A window of 64 records for the whole engine would
  // allow 63 records a page.
  localparam int BUSY_LANE = 5;
  localparam int SMALL_PER_PAGE = 48;
  localparam int BUSY_ROUNDS = 6;
  localparam real BUSY_RATE_SHARE = 0.8;

  task automatic wait_lane_trailers(input int lane, input longint unsigned target, input int limit);
    longint unsigned start;
    start = cycle;
    while (lane_trailers[lane] < target && cycle - start < longint'(limit)) @(negedge clk);
    if (lane_trailers[lane] < target) bench_fail($sformatf("timeout at %0d of %0d trailers on lane %0d",
                                                           lane_trailers[lane], target, lane));
  endtask

  function automatic longint unsigned small_trailers();
    longint unsigned count;
    count = 0;
    for (int lane = 0; lane < 8; lane++) if (lane != BUSY_LANE) count += lane_trailers[lane];
    return count;
  endfunction

  task automatic wait_small_trailers(input longint unsigned target, input int limit);
    longint unsigned start;
    start = cycle;
    while (small_trailers() < target && cycle - start < longint'(limit)) @(negedge clk);
    if (small_trailers() < target) bench_fail($sformatf("timeout at %0d of %0d small trailers", small_trailers(), target));
  endtask

  task automatic push_small_round(input int round);
    for (int i = 0; i < SMALL_PER_PAGE; i++)
      for (int lane = 0; lane < 8; lane++)
        if (lane != BUSY_LANE)
          push_command(in_lane(52'h0_0f10_0000_0000 + 52'((i % 4) * 8 + lane), lane), 13'd64, 1'((i + round) % 2));
  endtask

  task automatic test_busy_lane();
    longint unsigned start_cycle;
    longint unsigned start_small;
    real alone;
    real rate;
    real page_cycles;

    fabric_delay_min = 1;
    fabric_delay_max = 24;
    table_delay_min = 1;
    table_delay_max = 20;
    egress_limit = 63;
    watchdog_cycles = 60000;
    power_on();
    start_fresh_key();

    // seven lanes alone
    for (int round = 0; round < 4; round++) push_small_round(round);
    wait_small_trailers(7 * SMALL_PER_PAGE, 20000);
    start_cycle = cycle;
    start_small = small_trailers();
    wait_small_trailers(4 * 7 * SMALL_PER_PAGE, 40000);
    alone = real'(small_trailers() - start_small) / real'(cycle - start_cycle);
    wait_drain(20000);

    // beside the busy lane, from the trailer of its second page to that of its last
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      push_command(in_lane(52'h0_0f00_0000_0000 + 52'(round % 2), BUSY_LANE), 13'd4096, 1'b0);
      push_small_round(round);
    end
    wait_lane_trailers(BUSY_LANE, 2, 20000);
    start_cycle = cycle;
    start_small = small_trailers();
    wait_lane_trailers(BUSY_LANE, BUSY_ROUNDS, 40000);
    rate = real'(small_trailers() - start_small) / real'(cycle - start_cycle);
    page_cycles = real'(cycle - start_cycle) / real'(BUSY_ROUNDS - 2);
    $display("64 B records a cycle: %0.4f alone, %0.4f beside the busy lane (%0.1f%%, %0.0f cycles a page), AES bound %0.4f",
             alone, rate, 100.0 * rate / alone, page_cycles, 7.0 / 50.0);
    if (rate < BUSY_RATE_SHARE * alone)
      bench_fail($sformatf("64 B records at %0.4f a cycle beside a busy lane, below %0.4f", rate,
                           BUSY_RATE_SHARE * alone));
    finish_run();
  endtask

  // COMMAND DISPATCH

  // Twenty 4 KiB pages of one lane offered back to back fill the lane's four descriptors and
  // the sixteen places in front of it. A page of another lane follows them.
  localparam int BURST_LANE = 6;
  localparam int BURST_OTHER_LANE = 1;
  localparam int BURST_PAGES = 20;
  localparam int BURST_TAKE_CYCLES = 200;
  localparam int OTHER_TAKE_CYCLES = 20;

  task automatic one_lane_burst();
    longint unsigned seen;
    longint unsigned offered [BURST_PAGES + 1];
    longint unsigned taken [BURST_PAGES + 1];
    longint unsigned start;
    int in_window;

    for (int i = 0; i < BURST_PAGES; i++)
      push_command(in_lane({32'h0d20_0000 + 32'(i), 4'h0, 8'h90 + 8'(i)}, BURST_LANE), 13'd4096, 1'b0);
    push_command(in_lane({32'h0d21_0000, 4'h0, 8'h40}, BURST_OTHER_LANE), 13'd4096, 1'b0);

    // take times, one command a cycle at most
    seen = commands_total;
    start = cycle;
    for (int i = 0; i <= BURST_PAGES; i++) begin
      while (commands_total == seen && cycle - start < 60000) @(negedge clk);
      if (commands_total == seen) begin
        bench_fail($sformatf("one-lane burst: %0d of %0d commands taken in 60000 cycles", i, BURST_PAGES + 1));
        return;
      end
      seen = commands_total;
      offered[i] = trailer_queue[$].offered_cycle;
      taken[i] = trailer_queue[$].taken_cycle;
    end

    in_window = 0;
    for (int i = 0; i < BURST_PAGES; i++) if (taken[i] <= offered[0] + BURST_TAKE_CYCLES) in_window++;
    $display("one-lane burst: %0d of %0d pages of lane %0d taken within %0d cycles of the first offer, the last after %0d; the page of lane %0d taken %0d cycles after its offer",
             in_window, BURST_PAGES, BURST_LANE, BURST_TAKE_CYCLES, taken[BURST_PAGES - 1] - offered[0],
             BURST_OTHER_LANE, taken[BURST_PAGES] - offered[BURST_PAGES]);
    if (in_window != BURST_PAGES)
      bench_fail($sformatf("one-lane burst: %0d of %0d pages taken within %0d cycles", in_window, BURST_PAGES,
                           BURST_TAKE_CYCLES));
    if (taken[BURST_PAGES] - offered[BURST_PAGES] > OTHER_TAKE_CYCLES)
      bench_fail($sformatf("one-lane burst: page of lane %0d behind the burst taken %0d cycles after its offer",
                           BURST_OTHER_LANE, taken[BURST_PAGES] - offered[BURST_PAGES]));
    wait_drain(60000);
  endtask

  // A 4 KiB page P1 streams into lane 3 and a 64 B record P2 follows 60 cycles after it. The
  // table answers P2 in the cycle a beat of P1 enters the ingress port, and a stale response of
  // lane 3 for a page P3 comes a set number of cycles after (or before) it. Without a real
  // response the stale one meets a beat while nothing of lane 3 is outstanding.
  localparam int STALE_LANE = 3;
  localparam int SECOND_PAGE_DELAY = 60;

  task automatic stale_beside_real(input int variant, input bit with_real, input int real_offset,
                                   input int stale_offset, input string label);
    logic [51:0] first_page;
    logic [51:0] second_page;
    logic [51:0] stale_page;
    longint unsigned taken;
    longint unsigned start;
    int delivered_before;
    int expected;

    first_page = in_lane({32'h0d30_0000 + 32'(variant), 4'h0, 8'h20 + 8'(2 * variant)}, STALE_LANE);
    second_page = in_lane({32'h0d31_0000 + 32'(variant), 4'h0, 8'h21 + 8'(2 * variant)}, STALE_LANE);
    stale_page = in_lane({32'h0d32_0000 + 32'(variant), 4'h0, 8'h60 + 8'(variant)}, STALE_LANE);
    delivered_before = aligned_delivered;
    expected = with_real ? 2 : 1;

    // P1
    push_command(first_page, 13'd4096, 1'b0);
    while (command_queue.size() != 0) @(negedge clk);
    taken = cycle;
    if (with_real) arm_aligned(STALE_LANE, 1'b1, second_page, real_offset, stale_offset, stale_page);

    // P2, or the stale response alone once P1's counter is in
    while (cycle < taken + SECOND_PAGE_DELAY - 1) @(negedge clk);
    if (with_real) begin
      push_command(second_page, 13'd64, 1'b0);
    end else begin
      while (table_outstanding[STALE_LANE] && cycle - taken < 2000) @(negedge clk);
      arm_aligned(STALE_LANE, 1'b0, '0, 0, stale_offset, stale_page);
    end

    start = cycle;
    while (align_armed && cycle - start < 2000) @(negedge clk);
    if (align_armed) begin
      bench_fail($sformatf("bench: %s, no beat of lane %0d met the responses", label, STALE_LANE));
      align_armed = 1'b0;
      return;
    end
    if (fabric_queue[STALE_LANE].size() == 0 || fabric_queue[STALE_LANE][0].id !== first_page)
      bench_fail($sformatf("bench: %s, P1 no longer streaming when the responses met a beat", label));
    while (aligned_delivered < delivered_before + expected) @(negedge clk);
    if (!with_real) push_command(second_page, 13'd64, 1'b0);

    wait_drain(20000);
    $display("stale counter response %s: P1 and P2 done %0d cycles after the beat", label, cycle - align_beat_cycle);
  endtask

  task automatic test_dispatch();
    fabric_delay_min = 1;
    fabric_delay_max = 1;
    table_delay_min = 10;
    table_delay_max = 10;
    table_ready_percent = 100;
    egress_limit = 63;
    stall_cycles = 5000;
    watchdog_cycles = 100000;
    power_on();

    // the low ten sequence bits wrap in the middle of the burst, while its commands wait in the lane queue
    start_key(fresh_key(), fresh_table_base(), 64'h0000_0007_0001_03f6, 1'b1);
    one_lane_burst();

    stale_beside_real(0, 1'b0, 0, 0, "with nothing outstanding");
    stale_beside_real(1, 1'b1, 1, 0, "one cycle before the real one");
    stale_beside_real(2, 1'b1, 0, 3, "three cycles after the real one");
    stale_beside_real(3, 1'b1, 0, 2, "two cycles after the real one");
    stale_beside_real(4, 1'b1, 0, 1, "one cycle after the real one");

    // every lane afterwards
    for (int lane = 0; lane < 8; lane++) push_command(in_lane(52'h0_0d40_0000_0000 + 52'(lane), lane), 13'd64, 1'b0);
    wait_drain(20000);
    $display("stale counter-table responses delivered: %0d", stale_delivered);
    finish_run();
  endtask
