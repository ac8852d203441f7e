// Smoke testbench of the engine top with registers, commit, dispatch, data path and egress order.
module mee_engine_smoke_tb;

  localparam logic [31:0] SEQ_FIRST = 32'h0000_0100;
  localparam logic [63:0] TABLE     = 64'h0000_0040_0000_0000;
  localparam logic [1:0]  ENGINE    = 2'd2;

  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic [16:0]  scan_out;
  logic         ing_up;
  logic         ing_cmd_valid;
  logic         ing_cmd_ready;
  logic [51:0]  ing_cmd_page;
  logic [12:0]  ing_cmd_len;
  logic         ing_cmd_kind;
  logic         ing_rd_valid;
  logic         ing_rd_ready;
  logic [2:0]   ing_rd_lane;
  logic [51:0]  ing_rd_page;
  logic [12:0]  ing_rd_len;
  logic         ing_rd_kind;
  logic         ing_valid;
  logic [2:0]   ing_lane;
  logic [255:0] ing_data;
  logic         ing_last;
  logic [7:0]   ing_credit;
  logic         ctr_req_valid;
  logic         ctr_req_ready;
  logic         ctr_req_write;
  logic [54:0]  ctr_req_tag;
  logic [63:0]  ctr_req_addr;
  logic [63:0]  ctr_req_data;
  logic         ctr_rsp_valid;
  logic [54:0]  ctr_rsp_tag;
  logic [63:0]  ctr_rsp_data;
  logic         ctr_rsp_error;
  logic         egr_up;
  logic         egr_valid;
  logic [2:0]   egr_lane;
  logic         egr_kind;
  logic         egr_last;
  logic [255:0] egr_data;
  logic         egr_credit;
  logic         awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready, rvalid, rready;
  logic [11:0]  awaddr, araddr;
  logic [31:0]  wdata, rdata;
  logic [1:0]   bresp, rresp;

  mee_engine dut (
    .clk (clk), .axil_clk (axil_clk), .rst_n (rst_n), .axil_rst_n (axil_rst_n),
    .engine_id (ENGINE), .scan_en (1'b0), .scan_in (17'd0), .scan_out (scan_out),
    .ing_up (ing_up), .ing_cmd_valid (ing_cmd_valid), .ing_cmd_ready (ing_cmd_ready),
    .ing_cmd_page (ing_cmd_page), .ing_cmd_len (ing_cmd_len), .ing_cmd_kind (ing_cmd_kind),
    .ing_rd_valid (ing_rd_valid), .ing_rd_ready (ing_rd_ready), .ing_rd_lane (ing_rd_lane),
    .ing_rd_page (ing_rd_page), .ing_rd_len (ing_rd_len), .ing_rd_kind (ing_rd_kind),
    .ing_valid (ing_valid), .ing_lane (ing_lane), .ing_data (ing_data), .ing_last (ing_last),
    .ing_credit (ing_credit),
    .ctr_req_valid (ctr_req_valid), .ctr_req_ready (ctr_req_ready), .ctr_req_write (ctr_req_write),
    .ctr_req_tag (ctr_req_tag), .ctr_req_addr (ctr_req_addr), .ctr_req_data (ctr_req_data),
    .ctr_rsp_valid (ctr_rsp_valid), .ctr_rsp_tag (ctr_rsp_tag), .ctr_rsp_data (ctr_rsp_data),
    .ctr_rsp_error (ctr_rsp_error),
    .egr_up (egr_up), .egr_valid (egr_valid), .egr_lane (egr_lane), .egr_kind (egr_kind),
    .egr_last (egr_last), .egr_data (egr_data), .egr_credit (egr_credit),
    .s_axil_awvalid (awvalid), .s_axil_awready (awready), .s_axil_awaddr (awaddr),
    .s_axil_wvalid (wvalid), .s_axil_wready (wready), .s_axil_wdata (wdata), .s_axil_wstrb (4'hF),
    .s_axil_bvalid (bvalid), .s_axil_bready (bready), .s_axil_bresp (bresp),
    .s_axil_arvalid (arvalid), .s_axil_arready (arready), .s_axil_araddr (araddr),
    .s_axil_rvalid (rvalid), .s_axil_rready (rready), .s_axil_rdata (rdata), .s_axil_rresp (rresp)
  );

  // CLOCKS
  // Both clocks are set in one process so that their rising edges fall in one time step.
  int tick = 0;
  longint cycle = 0;
  int errors = 0;
  bit standin = !$test$plusargs("real_lane");   // block and trailer contents follow the stand-in lane

  initial begin
    clk = 0;
    axil_clk = 0;
    forever begin
      #5;
      tick++;
      clk = tick[0];
      axil_clk = (tick % 4 == 1) || (tick % 4 == 2);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [2:0] lane_of(input logic [51:0] page);
    logic [2:0] lane;
    lane = 0;
    for (int i = 0; i < 52; i++) lane[i % 3] ^= page[i];
    return lane;
  endfunction

  // AXI4-LITE MASTER
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(posedge axil_clk); #1;
    awvalid = 1; awaddr = addr; wvalid = 1; wdata = data;
    do @(posedge axil_clk); while (!(awready && wready));
    #1; awvalid = 0; wvalid = 0; bready = 1;
    while (!bvalid) @(posedge axil_clk);
    resp = bresp;
    @(posedge axil_clk); #1; bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge axil_clk); #1;
    arvalid = 1; araddr = addr;
    do @(posedge axil_clk); while (!arready);
    #1; arvalid = 0; rready = 1;
    while (!rvalid) @(posedge axil_clk);
    data = rdata;
    @(posedge axil_clk); #1; rready = 0;
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want, input string what);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== want) fail($sformatf("%s: bresp %0d, expected %0d", what, resp, want));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== want) fail($sformatf("%s: read %h, expected %h under %h", what, data, want, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int limit, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      axi_read(12'h008, data);
      tries++;
    end while (((data & mask) !== want) && tries < limit);
    if ((data & mask) !== want) fail($sformatf("%s: STATUS %h", what, data));
  endtask

  // COMMAND SOURCE
  typedef struct { logic [51:0] page; logic [12:0] len; logic kind; } command_t;
  command_t commands[$];
  command_t expected_reads[$];
  int commands_taken = 0;
  longint ready_seen_cycle = -1;

  always @(posedge clk) begin
    if (ing_cmd_valid && ing_cmd_ready) begin
      commands_taken++;
      if (commands[0].len[5:0] == 0 && commands[0].len >= 64 && commands[0].len <= 4096) expected_reads.push_back(commands[0]);
      void'(commands.pop_front());
    end
    if (ing_cmd_ready && ready_seen_cycle < 0) ready_seen_cycle = cycle;
  end

  always @(negedge clk) begin
    ing_cmd_valid <= commands.size() > 0 && rst_n;
    if (commands.size() > 0) begin
      ing_cmd_page <= commands[0].page;
      ing_cmd_len  <= commands[0].len;
      ing_cmd_kind <= commands[0].kind;
    end
  end

  // FABRIC
  // Beats are sent back to back to one lane while it has credits, to hit the wait path.
  int credits [8];
  int beats_left [8][$];
  longint beat_sent_cycle [logic [127:0]];
  int reads_seen = 0;
  int beat_serial = 0;
  int last_lane = 0;
  int latency_four = 0;
  int latency_five = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 8; l++) if (ing_credit[l]) credits[l]++;
    if (ing_rd_valid && ing_rd_ready) begin
      command_t want;
      reads_seen++;
      if (expected_reads.size() == 0) fail("read request without a command");
      else begin
        want = expected_reads.pop_front();
        if (ing_rd_page !== want.page || ing_rd_len !== want.len || ing_rd_kind !== want.kind)
          fail($sformatf("read request %h/%0d differs from command %h/%0d", ing_rd_page, ing_rd_len, want.page, want.len));
        if (ing_rd_lane !== lane_of(want.page)) fail($sformatf("read lane %0d, hash gives %0d", ing_rd_lane, lane_of(want.page)));
      end
      beats_left[ing_rd_lane].push_back(int'(ing_rd_len) / 32);
    end
    if (ing_valid) begin
      beat_sent_cycle[ing_data[255:128]] = cycle;
    end
  end

  always @(negedge clk) begin
    int pick;
    pick = -1;
    ing_valid <= 0;
    if (credits[last_lane] > 0 && beats_left[last_lane].size() > 0) pick = last_lane;
    else for (int l = 0; l < 8; l++) if (pick < 0 && credits[l] > 0 && beats_left[l].size() > 0) pick = l;
    if (pick >= 0 && rst_n) begin
      credits[pick]--;
      beat_serial++;
      ing_valid <= 1;
      ing_lane  <= 3'(pick);
      ing_data  <= {32'(pick), 32'(beat_serial), 64'hB, 32'(pick), 32'(beat_serial), 64'hA};
      beats_left[pick][0]--;
      ing_last  <= beats_left[pick][0] == 0;
      if (beats_left[pick][0] == 0) void'(beats_left[pick].pop_front());
      last_lane = pick;
    end
  end

  // INGRESS LATENCY
  for (genvar l = 0; l < 8; l++) begin : ingress_probe
    logic upper;
    always @(posedge clk) begin
      if (!rst_n) upper <= 0;
      else if (dut.in_valid[l] && dut.in_kind[l] == 2'd1) begin
        if (upper) begin
          longint sent;
          sent = beat_sent_cycle.exists(dut.in_data[l]) ? beat_sent_cycle[dut.in_data[l]] : -1;
          if (sent < 0) fail($sformatf("lane %0d got an unknown upper half", l));
          else if (cycle - sent == 4) latency_four++;
          else if (cycle - sent == 5) latency_five++;
          else fail($sformatf("lane %0d ingress latency %0d", l, cycle - sent));
        end
        upper <= !upper;
      end
    end
  end

  // COUNTER TABLE
  typedef struct { longint due; logic [54:0] tag; } response_t;
  response_t responses[$];
  int table_requests = 0;

  always @(posedge clk) begin
    ctr_rsp_valid <= 0;
    if (ctr_req_valid && ctr_req_ready) begin
      response_t r;
      logic [63:0] want;
      table_requests++;
      want = TABLE + {6'd0, ENGINE, ctr_req_tag[51:0], 3'd0};
      if (ctr_req_addr !== want) fail($sformatf("counter address %h, expected %h", ctr_req_addr, want));
      r.due = cycle + 7;
      r.tag = ctr_req_tag;
      responses.push_back(r);
    end
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      ctr_rsp_valid <= 1;
      ctr_rsp_tag   <= responses[0].tag;
      ctr_rsp_data  <= 64'd5;
      ctr_rsp_error <= 0;
      void'(responses.pop_front());
    end
  end

  always @(negedge clk) ctr_req_ready <= ($urandom % 3) != 0;

  // PACKET ENGINE
  // Eight credits circulate, returned a few cycles after each beat.
  int egress_owed = 0;
  int egress_credits_held = 0;
  int granted_initial = 0;
  longint next_trailer_seq;
  int trailers_seen = 0;
  int refused_seen = 0;
  int cipher_seen = 0;
  int blocks_done [logic [63:0]];
  int latency_egress_bad = 0;
  longint lane_out_cycle [logic [127:0]];

  always @(posedge clk) begin
    egr_credit <= 0;
    if (!rst_n) begin
      granted_initial = 0;
      egress_owed = 0;
    end else if (egr_up) begin
      if (granted_initial < 8) begin
        egr_credit <= 1;
        granted_initial++;
        egress_credits_held++;
      end else if (egress_owed > 0 && cycle % 3 == 0) begin
        egr_credit <= 1;
        egress_owed--;
        egress_credits_held++;
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (dut.out_valid[l] && dut.out_kind[l] != 2'd2) lane_out_cycle[dut.out_data[l]] = cycle;
    end
    if (egr_valid) begin
      egress_credits_held--;
      egress_owed++;
      if (egress_credits_held < 0) fail("beat sent without an egress credit");
      if (egr_kind == 0) begin
        logic [63:0] seq;
        cipher_seen++;
        seq = egr_data[127:64];
        if (egr_data[255:128] !== 0) fail("ciphertext beat with nonzero upper half");
        if (!lane_out_cycle.exists(egr_data[127:0]) || cycle - lane_out_cycle[egr_data[127:0]] != 3)
          fail($sformatf("ciphertext egress latency wrong on lane %0d", egr_lane));
        if (standin && int'(egr_data[15:8]) != blocks_done[seq]) fail($sformatf("block %0d of seq %h out of order", egr_data[15:8], seq));
        blocks_done[seq] = blocks_done[seq] + 1;
        if (standin && egr_last !== (egr_data[15:8] == egr_data[7:0] - 8'd1)) fail("egr_last wrong on ciphertext");
      end else begin
        logic [63:0] seq;
        seq = egr_data[127:64];
        trailers_seen++;
        if (seq != next_trailer_seq) fail($sformatf("trailer seq %h, expected %h", seq, next_trailer_seq));
        next_trailer_seq = seq + 1;
        if (!egr_last) fail("trailer without egr_last");
        if (egr_data[2:0] == 3'd1) refused_seen++;
        else if (standin && blocks_done[seq] == 0) fail($sformatf("trailer %h before its ciphertext", seq));
        if (standin && egr_data[255:192] !== ~seq) fail("trailer halves assembled wrongly");
        if (lane_of(egr_data[63:12]) != egr_lane) fail("trailer from the wrong lane");
      end
    end
  end

  // SEQUENCE
  logic [1:0] resp;
  logic [31:0] data;

  initial begin
    rst_n = 0;
    axil_rst_n = 0;
    ing_up = 0;
    awvalid = 0; wvalid = 0; bready = 0; arvalid = 0; rready = 0;
    awaddr = 0; araddr = 0; wdata = 0;
    ing_cmd_valid = 0; ing_valid = 0; egr_credit = 0; ctr_rsp_valid = 0; ing_rd_ready = 1;
    next_trailer_seq = {32'd0, SEQ_FIRST};
    for (int l = 0; l < 8; l++) credits[l] = 0;
    repeat (300) @(posedge clk);
    #1 rst_n = 1;
    axil_rst_n = 1;
    repeat (20) @(posedge clk);
    #1 ing_up = 1;

    // registers and refusals
    expect_read(12'h000, 32'hFFFF_FFFF, 32'h4D45_4501, "ID");
    expect_read(12'h008, 32'h0000_000F, 32'h0, "STATUS after reset");
    expect_write(12'h004, 32'h1, 2'b10, "COMMIT before WRITTEN");
    expect_write(12'h004, 32'h2, 2'b10, "FLUSH before READY");
    expect_write(12'h010, 32'h0123_4567, 2'b00, "KEY0");
    expect_write(12'h014, 32'h89AB_CDEF, 2'b00, "KEY1");
    expect_write(12'h018, 32'h0F1E_2D3C, 2'b00, "KEY2");
    expect_read(12'h00C, 32'hFFFF_FFFF, 32'h07, "WRITTEN partial");
    expect_write(12'h01C, 32'h4B5A_6978, 2'b00, "KEY3");
    expect_write(12'h020, TABLE[31:0], 2'b00, "TABLE_BASE_LO");
    expect_write(12'h024, TABLE[63:32], 2'b00, "TABLE_BASE_HI");
    expect_write(12'h028, SEQ_FIRST, 2'b00, "SEQ_START_LO");
    expect_write(12'h004, 32'h1, 2'b10, "COMMIT without SEQ_START_HI");
    expect_write(12'h02C, 32'h0, 2'b00, "SEQ_START_HI");
    expect_read(12'h00C, 32'hFFFF_FFFF, 32'h3F, "WRITTEN full");
    expect_read(12'h010, 32'hFFFF_FFFF, 32'h0, "KEY0 reads 0");
    expect_read(12'h024, 32'hFFFF_FFFF, TABLE[63:32], "TABLE_BASE_HI readback");
    expect_read(12'h400, 32'hFFFF_FFFF, 32'h0, "unmapped read");
    expect_write(12'h400, 32'h5, 2'b00, "unmapped write");
    expect_write(12'h004, 32'h3, 2'b10, "COMMIT and FLUSH together");

    // commit
    expect_write(12'h004, 32'h1, 2'b00, "COMMIT");
    expect_read(12'h008, 32'h0000_0002, 32'h2, "COMMIT_PENDING");
    expect_write(12'h010, 32'h1, 2'b10, "KEY0 while pending");
    expect_write(12'h028, 32'h1, 2'b10, "SEQ_START_LO while pending");
    expect_write(12'h004, 32'h1, 2'b10, "COMMIT while pending");
    expect_read(12'h00C, 32'hFFFF_FFFF, 32'h0, "WRITTEN after commit");
    wait_status(32'h3, 32'h1, 2000, "READY after commit");
    if (dut.key !== 128'h4B5A_6978_0F1E_2D3C_89AB_CDEF_0123_4567) fail("staged key differs");
    repeat (4) @(posedge clk);
    if (ready_seen_cycle < 0) fail("ing_cmd_ready never rose after the commit");

    // traffic: one record per lane at least, a far lane twice, one refused length
    for (int i = 0; i < 24; i++) begin
      command_t c;
      c.page = 52'(64'h1234_5678 * (i + 3)) ^ 52'(i * 7);
      c.len  = (i % 5 == 0) ? 13'd256 : (i % 3 == 0) ? 13'd128 : 13'd64;
      if (i == 9) c.len = 13'd100;
      if (i == 17) c.len = 13'd4096;
      c.kind = i[0];
      commands.push_back(c);
    end
    fork
      begin
        wait (trailers_seen == 24);
      end
      begin
        repeat (60000) @(posedge clk);
        fail($sformatf("timeout: %0d trailers, %0d commands taken", trailers_seen, commands_taken));
        $display("merger next_seq %h credits %0d trl_ready %b", dut.u_egress_merger.next_seq, dut.u_egress_merger.credits, dut.trl_ready);
        for (int l = 0; l < 8; l++) $display("lane %0d trl_seq %h pending %0d inflight %0d", l, dut.trl_seq[l], dut.u_egress_merger.pending[l], dut.u_dispatcher.inflight[l]);
      end
    join_any
    disable fork;
    if (refused_seen != 1) fail($sformatf("%0d error trailers, expected 1", refused_seen));
    if (table_requests == 0) fail("no counter-table request seen");
    if (latency_five == 0) fail("no back-to-back beat was exercised");
    repeat (20) @(posedge clk);
    expect_read(12'h008, 32'h0000_0700, 32'h0400, "LENGTH_ERROR sticky");
    expect_write(12'h008, 32'h0000_0400, 2'b00, "STATUS W1C");
    expect_read(12'h008, 32'h0000_0700, 32'h0, "LENGTH_ERROR cleared");

    // flush
    expect_write(12'h004, 32'h2, 2'b00, "FLUSH");
    expect_write(12'h004, 32'h2, 2'b10, "FLUSH while busy");
    wait_status(32'h4, 32'h0, 200, "FLUSH_BUSY falls");

    // core reset alone
    #1 rst_n = 0;
    repeat (10) @(posedge clk);
    expect_read(12'h008, 32'h0000_000F, 32'h8, "CORE_RESET in reset");
    expect_write(12'h020, 32'h1, 2'b10, "write during core reset");
    repeat (300) @(posedge clk);
    #1 rst_n = 1;
    repeat (10) @(posedge clk);
    expect_read(12'h00C, 32'hFFFF_FFFF, 32'h0, "WRITTEN after core reset");
    expect_read(12'h020, 32'hFFFF_FFFF, TABLE[31:0], "TABLE_BASE kept over core reset");
    expect_write(12'h004, 32'h1, 2'b10, "COMMIT after core reset without keys");
    if (ing_cmd_ready) fail("ing_cmd_ready high without a key");

    // AXI reset alone does not disturb the core
    #1 axil_rst_n = 0;
    repeat (40) @(posedge clk);
    #1 axil_rst_n = 1;
    repeat (10) @(posedge clk);
    expect_read(12'h020, 32'hFFFF_FFFF, 32'h0, "TABLE_BASE cleared by AXI reset");
    if (dut.u_key_commit.commit_state != 0) fail("AXI reset started a commit");

    $display("ingress latency: %0d beats at 4 cycles, %0d at 5; %0d ciphertext beats, %0d trailers, %0d table requests",
             latency_four, latency_five, cipher_seen, trailers_seen, table_requests);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
