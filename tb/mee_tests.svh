  // WORKLOAD

  // One 4 KiB page per lane, repeated, so every record after the first round hits in the cache
  task automatic test_workload();
    logic [51:0] page [8];
    longint unsigned first_blocks;
    realtime first_time;
    longint unsigned last_blocks;
    realtime last_time;
    real gbps;

    fabric_delay_min = 24;
    fabric_delay_max = 24;
    table_delay_min = 20;
    table_delay_max = 20;
    table_ready_percent = 100;
    egress_limit = 48;
    watchdog_cycles = 40000;
    power_on();
    start_fresh_key();

    for (int lane = 0; lane < 8; lane++) page[lane] = in_lane(52'h00042_0000_0000 + 52'(lane * 8'h51) << 15, lane);
    for (int round = 0; round < 5; round++) begin
      for (int lane = 0; lane < 8; lane++) push_command(page[lane], 13'd4096, 1'b0);
    end

    wait_blocks(8 * 256, 20000);
    first_blocks = cipher_blocks_total;
    first_time = $realtime;
    wait_blocks(4 * 8 * 256, 20000);
    last_blocks = cipher_blocks_total;
    last_time = $realtime;
    gbps = real'(last_blocks - first_blocks) * 128.0 / (last_time - first_time);
    $display("FIGURE throughput_gbps %0.2f", gbps);
    if (gbps < 102.0) bench_fail($sformatf("throughput %0.2f Gb/s below 102", gbps));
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
    finish_run();
  endtask

  // RESETS

  // Writes in every cycle of a core reset: SLVERR once the register block has seen it
  task automatic writes_across_core_reset(input int length);
    int response;
    logic [31:0] value;
    logic [31:0] last_okay;
    logic [31:0] data;
    bit done;

    last_okay = shadow_base[31:0];
    value = next_random();
    done = 1'b0;
    fork
      begin
        core_reset(length);
        done = 1'b1;
      end
      begin
        while (!done) begin
          value = value + 32'h1000;
          axi_write(REG_TABLE_BASE_LO, value, response);
          if (response == RESP_OKAY) begin
            last_okay = value;
            shadow_apply(REG_TABLE_BASE_LO, value);
          end
          if (axi_w_accept_cycle >= core_fall_cycle + 6 && (!rst_n || axi_w_accept_cycle < core_rise_cycle) &&
              response != RESP_SLVERR)
            bench_fail($sformatf("write during core reset answered %s", response_name(response)));
        end
        // first cycle after the release
        axi_write(REG_TABLE_BASE_LO, value + 32'h1, response);
        if (response == RESP_OKAY) begin
          last_okay = value + 32'h1;
          shadow_apply(REG_TABLE_BASE_LO, value + 32'h1);
        end
      end
    join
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
    writes_across_core_reset(300);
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
      writes_across_core_reset(300);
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
    longint unsigned writes_before;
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

    // error on a dirty write-back, then recovery of the victim
    one_record(pool_page(0, 0), 13'd64);
    writes_before = table_writes_total;
    attempts = 0;
    while (table_writes_total == writes_before && attempts < 260) begin
      inject_write_error[0] = 1'b1;
      one_record(pool_page(0, 2 * attempts + 2), 13'd64);
      attempts++;
    end
    inject_write_error[0] = 1'b0;
    if (table_writes_total == writes_before) bench_fail("no write-back after 260 pages in one lane");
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
    egress_limit = 1;
    fabric_delay_min = 1;
    fabric_delay_max = 3;
    power_on();
    start_fresh_key();

    // one egress credit at a time, granted in the first cycle egr_up is seen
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
    egress_limit = 32;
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
