module ghash_unit_tb #(
  parameter int DIGIT_BITS = 32
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] hash_key = '0;
  logic         clear = 1'b0;
  logic         absorb_valid = 1'b0;
  logic [127:0] absorb_block = '0;
  logic         absorb_ready;
  logic [127:0] digest;

  ghash_unit #(
    .GHASH_DIGIT_BITS (DIGIT_BITS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hash_key     (hash_key),
    .clear        (clear),
    .absorb_valid (absorb_valid),
    .absorb_block (absorb_block),
    .absorb_ready (absorb_ready),
    .digest       (digest)
  );

  localparam int DIGITS = 128 / DIGIT_BITS;

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // Bit-serial product of NIST SP 800-38D, section 6.3, algorithm 1.
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? (v >> 1) ^ {8'he1, 120'h0} : v >> 1;
    end
    return z;
  endfunction

  // SCOREBOARD
  logic [127:0] model = '0;
  bit           model_known = 1'b0;       // the digest is undefined from reset to the first clear
  longint       cycle = 0;
  longint       last_take_edge = -1;
  longint       take_gap = 0;
  int           takes = 0;
  int           checks = 0;
  int           errors = 0;
  bit           break_check = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      model_known <= 1'b0;
    end else if (absorb_ready && clear) begin
      model       <= '0;
      model_known <= 1'b1;
    end else if (absorb_ready && absorb_valid) begin
      model <= gf_multiply(model ^ absorb_block, hash_key);
      take_gap = last_take_edge < 0 ? 0 : cycle - last_take_edge;
      last_take_edge = cycle;
      takes++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && absorb_ready && model_known) begin
      logic [127:0] expected;
      expected = model;
      if (break_check) expected[64] = ~expected[64];
      checks++;
      if (digest !== expected) begin
        $display("FAIL digest %h expected %h", digest, expected);
        errors++;
      end
    end
  end

  // STIMULUS
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  task automatic clear_digest();
    @(negedge clk);
    while (!absorb_ready) @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
  endtask

  task automatic absorb(input logic [127:0] block);
    int takes_seen = takes;
    absorb_block = block;
    absorb_valid = 1'b1;
    do @(negedge clk); while (takes == takes_seen);
    absorb_valid = 1'b0;
  endtask

  task automatic settle();
    while (!absorb_ready) @(negedge clk);
  endtask

  initial begin
    break_check = $test$plusargs("break");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Known answer: McGrew and Viega, "The Galois/Counter Mode of Operation", appendix B, test case 2
    hash_key = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    clear_digest();
    absorb(128'h0388dace60b6a392f328c2b971b2fe78);
    absorb(128'h00000000000000000000000000000080);
    settle();
    check(digest === (128'hf38cbb1ad69223dcc3457ae5b6b0f885 ^ (break_check ? 128'h1 : 128'h0)),
          $sformatf("test case 2 digest %h", digest));

    // Back to back with absorb_valid held high
    hash_key = {$urandom, $urandom, $urandom, $urandom};
    clear_digest();
    absorb_valid = 1'b1;
    for (int i = 0; i < 6; i++) begin
      automatic int takes_seen = takes;
      absorb_block = {$urandom, $urandom, $urandom, $urandom};
      do @(negedge clk); while (takes == takes_seen);
      if (i > 0) check(take_gap == DIGITS, $sformatf("absorb %0d taken %0d cycles after the previous one", i, take_gap));
    end
    absorb_valid = 1'b0;
    settle();

    // Reset in the middle of a multiply
    absorb({$urandom, $urandom, $urandom, $urandom});
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(absorb_ready === 1'b1, "not idle after reset");
    clear_digest();

    // Random records with random gaps
    for (int record = 0; record < 200; record++) begin
      hash_key = {$urandom, $urandom, $urandom, $urandom};
      clear_digest();
      for (int n = $urandom_range(1, 20); n > 0; n--) begin
        absorb({$urandom, $urandom, $urandom, $urandom});
        repeat ($urandom_range(0, 1) * $urandom_range(0, 6)) @(negedge clk);
      end
      settle();
    end
    @(negedge clk);

    if (errors == 0 && takes > 200) $display("PASS ghash_unit_tb digit bits %0d, %0d absorbs, %0d digest checks", DIGIT_BITS, takes, checks);
    else $display("FAIL ghash_unit_tb digit bits %0d, %0d errors", DIGIT_BITS, errors);
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL ghash_unit_tb timeout");
    $finish;
  end

endmodule
