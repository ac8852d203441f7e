  // AXI4-LITE MASTER

  // AXI inputs change only at a falling edge of clk that follows a rising edge of axil_clk
  task automatic axil_slot();
    do @(negedge clk); while (!axil_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response);
    int b_start;
    int abort_start;
    int aw_start;
    int w_start;
    axil_slot();
    b_start = axi_b_fires;
    abort_start = axi_w_aborts;
    aw_start = axi_aw_fires;
    w_start = axi_w_fires;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    forever begin
      axil_slot();
      if (axi_aw_fires != aw_start) s_axil_awvalid = 1'b0;
      if (axi_w_fires != w_start) s_axil_wvalid = 1'b0;
      if (axi_b_fires != b_start) begin
        response = int'(axi_last_bresp);
        break;
      end
      if (axi_w_aborts != abort_start) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        response = RESP_ABORTED;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int r_start;
    int abort_start;
    int ar_start;
    axil_slot();
    r_start = axi_r_fires;
    abort_start = axi_r_aborts;
    ar_start = axi_ar_fires;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      axil_slot();
      if (axi_ar_fires != ar_start) s_axil_arvalid = 1'b0;
      if (axi_r_fires != r_start) begin
        response = int'(axi_last_rresp);
        data = axi_last_rdata;
        break;
      end
      if (axi_r_aborts != abort_start) begin
        s_axil_arvalid = 1'b0;
        response = RESP_ABORTED;
        data = '0;
        break;
      end
    end
  endtask

  // REGISTER ACCESS

  function automatic void shadow_apply(input logic [11:0] address, input logic [31:0] data);
    case (address)
      REG_KEY0, REG_KEY0 + 12'h4, REG_KEY0 + 12'h8, REG_KEY0 + 12'hc: begin
        shadow_key[(address - REG_KEY0) >> 2] = data;
        shadow_written[(address - REG_KEY0) >> 2] = 1'b1;
      end
      REG_TABLE_BASE_LO: shadow_base[31:0] = data;
      REG_TABLE_BASE_HI: shadow_base[63:32] = data;
      REG_SEQ_START_LO: begin
        shadow_sequence[31:0] = data;
        shadow_written[4] = 1'b1;
      end
      REG_SEQ_START_HI: begin
        shadow_sequence[63:32] = data;
        shadow_written[5] = 1'b1;
      end
      REG_CTRL: begin
        if (data[0]) begin
          pending_valid = 1'b1;
          pending_key = {shadow_key[3], shadow_key[2], shadow_key[1], shadow_key[0]};
          pending_base = shadow_base;
          pending_sequence = shadow_sequence;
          pending_grace_end = cycle + 6;
          shadow_written = '0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic string response_name(input int response);
    if (response == RESP_OKAY) return "OKAY";
    if (response == RESP_SLVERR) return "SLVERR";
    if (response == RESP_ABORTED) return "aborted";
    return $sformatf("resp %0d", response);
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output int response);
    axi_write(address, data, response);
    if (response == RESP_OKAY) shadow_apply(address, data);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected,
                              input string label);
    int response;
    reg_write(address, data, response);
    if (response != expected)
      bench_fail($sformatf("%s: write %h to %h answered %s, expected %s", label, data, address,
                           response_name(response), response_name(expected)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != RESP_OKAY)
      bench_fail($sformatf("read of %h answered %s", address, response_name(response)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      bench_fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  // SEQUENCING

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axil_reset(input int length);
    axil_slot();
    axil_rst_n = 1'b0;
    repeat (length) axil_slot();
    axil_rst_n = 1'b1;
  endtask

  task automatic wait_drain(input int limit);
    longint unsigned start;
    start = cycle;
    while (command_queue.size() != 0 || trailer_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > longint'(limit)) begin
        bench_fail($sformatf("drain timeout: %0d commands queued, %0d records in flight",
                             command_queue.size(), trailer_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit);
    longint unsigned start;
    start = cycle;
    while (pending_valid || !epoch_valid) begin
      @(negedge clk);
      if (cycle - start > longint'(limit)) begin
        bench_fail("timeout waiting for READY after a commit");
        return;
      end
    end
  endtask

  // Counter table answers pending and every lane back at two data credits
  task automatic check_idle(input string label);
    wait_cycles(80);
    for (int lane = 0; lane < 8; lane++) begin
      if (table_outstanding[lane])
        bench_fail($sformatf("%s: counter request of lane %0d unanswered at idle", label, lane));
      if (ing_up && fabric_credit[lane].size() != 2)
        bench_fail($sformatf("%s: lane %0d holds %0d data credits at idle, expected 2", label, lane,
                             fabric_credit[lane].size()));
    end
  endtask

  // KEYS

  logic [63:0] table_base_next = 64'h0000_1000_0000_0000;

  function automatic logic [63:0] fresh_table_base();
    table_base_next = table_base_next + 64'h0000_0100_0000_0000;
    return table_base_next ^ 64'(next_random() & 32'hffff_f000);
  endfunction

  function automatic logic [63:0] fresh_sequence();
    return sequence_next + 64'(random_range(1, 5000)) + 64'h1_0000;
  endfunction

  function automatic logic [127:0] fresh_key();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  task automatic program_key(input logic [127:0] key, input logic [63:0] base, input logic [63:0] sequence_start);
    write_expect(REG_KEY0, key[31:0], RESP_OKAY, "KEY0");
    write_expect(REG_KEY0 + 12'h4, key[63:32], RESP_OKAY, "KEY1");
    write_expect(REG_KEY0 + 12'h8, key[95:64], RESP_OKAY, "KEY2");
    write_expect(REG_KEY0 + 12'hc, key[127:96], RESP_OKAY, "KEY3");
    write_expect(REG_TABLE_BASE_LO, base[31:0], RESP_OKAY, "TABLE_BASE_LO");
    write_expect(REG_TABLE_BASE_HI, base[63:32], RESP_OKAY, "TABLE_BASE_HI");
    write_expect(REG_SEQ_START_LO, sequence_start[31:0], RESP_OKAY, "SEQ_START_LO");
    write_expect(REG_SEQ_START_HI, sequence_start[63:32], RESP_OKAY, "SEQ_START_HI");
    read_expect(REG_WRITTEN, 32'h3f, "WRITTEN after programming");
  endtask

  // Commands are held across the commit write, because a command taken in the cycles around it
  // could belong to either key
  task automatic commit_now(input bit hold, input bit wait_done);
    if (hold) begin
      hold_commands = 1'b1;
      wait_cycles(2);
    end
    commit_watch = 1'b1;
    commit_watch_low = 1'b0;
    commit_outcome_open = 1'b0;
    write_expect(REG_CTRL, 32'h1, RESP_OKAY, "COMMIT");
    while (cycle <= pending_grace_end) @(negedge clk);
    hold_commands = 1'b0;
    if (wait_done) wait_ready(60000);
  endtask

  task automatic start_key(input logic [127:0] key, input logic [63:0] base, input logic [63:0] sequence_start,
                           input bit hold);
    program_key(key, base, sequence_start);
    commit_now(hold, 1'b1);
  endtask

  task automatic start_fresh_key();
    start_key(fresh_key(), fresh_table_base(), fresh_sequence(), 1'b1);
  endtask

  // Both resets from time 0, released at their minimum lengths
  task automatic power_on();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    fork
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (20) axil_slot();
        axil_rst_n = 1'b1;
      end
    join
    wait_cycles(4);
    read_expect(REG_ID, 32'h4d454501, "ID");
  endtask

  // TRAFFIC

  // Bits 14:12 fix the lane, so the low 12 bits of a page stay as chosen
  function automatic logic [51:0] in_lane(input logic [51:0] id, input int lane);
    return id ^ {37'h0, lane_of(id) ^ 3'(lane), 12'h0};
  endfunction

  function automatic logic [12:0] random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 55) return 13'(64 * random_range(1, 4));
    if (pick < 85) return 13'(64 * random_range(5, 16));
    if (pick < 95) return 13'(64 * random_range(17, 63));
    return 13'd4096;
  endfunction

  // Even pages of one lane share their low 12 bits, so that they meet in the counter cache
  function automatic logic [51:0] pool_page(input int lane, input int index);
    logic [11:0] low;
    low = index % 2 == 0 ? 12'h5a0 : 12'(index * 37 + lane * 3);
    return in_lane({40'(index + 1) * 40'h0000_0001_3 << 3, low}, lane);
  endfunction

  task automatic push_random(input int count, input int pool);
    int lane;
    for (int i = 0; i < count; i++) begin
      lane = random_range(0, 7);
      push_command(pool_page(lane, random_range(0, pool - 1)), random_length(), 1'(chance(20)));
    end
  endtask

  task automatic wait_blocks(input longint unsigned target, input int limit);
    longint unsigned start;
    start = cycle;
    while (cipher_blocks_total < target) begin
      @(negedge clk);
      if (cycle - start > longint'(limit)) begin
        bench_fail($sformatf("timeout at %0d of %0d ciphertext blocks", cipher_blocks_total, target));
        return;
      end
    end
  endtask

  task automatic finish_run();
    wait_drain(200000);
    check_idle("end of run");
    if (table_stale.size() != 0) bench_fail("bench: stale responses never delivered");
    $display("records %0d, trailers %0d, ciphertext blocks %0d, counter reads %0d, writes %0d, commits %0d",
             commands_total, trailers_total, cipher_blocks_total, table_reads_total, table_writes_total,
             commits_applied);
    $display("status counts: good %0d, length %0d, table %0d, exhausted %0d", status_seen[0], status_seen[1],
             status_seen[2], status_seen[3]);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask
