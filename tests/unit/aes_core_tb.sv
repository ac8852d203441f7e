module aes_core_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] key = '0;
  logic         start = 1'b0;
  logic [127:0] block_in = '0;
  logic         ready;
  logic         done;
  logic [127:0] block_out;

  aes_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key       (key),
    .start     (start),
    .block_in  (block_in),
    .ready     (ready),
    .done      (done),
    .block_out (block_out)
  );

  always #5 clk = ~clk;

  // REFERENCE MODEL
  // The S-box is derived from the field inverse and the affine map, not copied from the design.
  logic [7:0] sbox_table [256];

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) result ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return result;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic void build_sbox();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse = '0;
      for (int y = 1; y < 256; y++) begin
        if (gf_multiply(8'(x), 8'(y)) == 8'h01) inverse = 8'(y);
      end
      sbox_table[x] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2) ^ rotate_left(inverse, 3)
                      ^ rotate_left(inverse, 4) ^ 8'h63;
    end
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] cipher_key, input logic [127:0] plaintext);
    logic [7:0]  s [16];
    logic [7:0]  t [16];
    logic [7:0]  k [16];
    logic [7:0]  rcon = 8'h01;
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      s[i] = plaintext[127 - 8 * i -: 8] ^ cipher_key[127 - 8 * i -: 8];
      k[i] = cipher_key[127 - 8 * i -: 8];
    end
    for (int round = 1; round <= 10; round++) begin
      // key schedule
      k[0] ^= sbox_table[k[13]] ^ rcon;
      k[1] ^= sbox_table[k[14]];
      k[2] ^= sbox_table[k[15]];
      k[3] ^= sbox_table[k[12]];
      for (int i = 4; i < 16; i++) k[i] ^= k[i - 4];
      rcon = gf_multiply(rcon, 8'h02);
      // sub bytes and shift rows
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) t[r + 4 * c] = sbox_table[s[r + 4 * ((c + r) % 4)]];
      end
      // mix columns
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          if (round == 10) begin
            s[r + 4 * c] = t[r + 4 * c];
          end else begin
            s[r + 4 * c] = gf_multiply(t[r + 4 * c], 8'h02) ^ gf_multiply(t[(r + 1) % 4 + 4 * c], 8'h03)
                           ^ t[(r + 2) % 4 + 4 * c] ^ t[(r + 3) % 4 + 4 * c];
          end
        end
      end
      for (int i = 0; i < 16; i++) s[i] ^= k[i];
    end
    for (int i = 0; i < 16; i++) result[127 - 8 * i -: 8] = s[i];
    return result;
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [127:0] expected;
    longint       start_edge;
  } pending_t;

  pending_t     pending [$];
  longint       cycle = 0;
  longint       last_start_edge = -1;
  longint       start_gap = 0;
  int           errors = 0;
  int           results = 0;
  logic [127:0] expected_override [$];
  bit           break_check = 1'b0;
  int           takes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && start && ready) begin
      automatic pending_t entry;
      entry.expected = expected_override.size() != 0 ? expected_override.pop_front() : aes_encrypt(key, block_in);
      if (break_check) entry.expected[0] = ~entry.expected[0];
      entry.start_edge = cycle;
      pending.push_back(entry);
      start_gap = last_start_edge < 0 ? 0 : cycle - last_start_edge;
      last_start_edge = cycle;
      takes++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && done) begin
      if (pending.size() == 0) begin
        $display("FAIL unexpected done at edge %0d", cycle - 1);
        errors++;
      end else begin
        automatic pending_t entry;
        entry = pending.pop_front();
        results++;
        if (block_out !== entry.expected) begin
          $display("FAIL block_out %h expected %h", block_out, entry.expected);
          errors++;
        end
        if (cycle - 1 != entry.start_edge + 10) begin
          $display("FAIL done at edge %0d for start at edge %0d", cycle - 1, entry.start_edge);
          errors++;
        end
      end
    end
  end

  // STIMULUS
  task automatic run_block(input logic [127:0] plaintext);
    int takes_seen;
    @(negedge clk);
    block_in = plaintext;
    start = 1'b1;
    takes_seen = takes;
    do @(negedge clk); while (takes == takes_seen);
    start = 1'b0;
  endtask

  task automatic drain();
    while (pending.size() != 0) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  initial begin
    logic [127:0] blocks [3];
    break_check = $test$plusargs("break");
    build_sbox();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(ready === 1'b1, "ready low when idle");

    // Known answers: the AES standard (FIPS-197), appendix C.1 and appendix B
    key = 128'h000102030405060708090a0b0c0d0e0f;
    expected_override.push_back(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    run_block(128'h00112233445566778899aabbccddeeff);
    drain();
    key = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    expected_override.push_back(128'h3925841d02dc09fbdc118597196a0b32);
    run_block(128'h3243f6a8885a308d313198a2e0370734);
    drain();
    check(results == 2, "known-answer blocks missing");

    // Three blocks back to back, start held high
    key = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 3; i++) blocks[i] = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    start = 1'b1;
    for (int i = 0; i < 3; i++) begin
      automatic int takes_seen = takes;
      block_in = blocks[i];
      do @(negedge clk); while (takes == takes_seen);
      if (i > 0) check(start_gap == 10, $sformatf("block %0d started %0d cycles after the previous one", i, start_gap));
    end
    start = 1'b0;
    drain();
    check(results == 5, "back-to-back blocks missing");

    // Key change while idle
    key = {$urandom, $urandom, $urandom, $urandom};
    run_block(blocks[0]);
    drain();
    check(results == 6, "block after key change missing");

    // Reset in the middle of a block
    run_block(blocks[1]);
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    pending.delete();
    @(negedge clk);
    rst_n = 1'b1;
    check(ready === 1'b1 && done === 1'b0, "not idle after reset");
    repeat (12) @(negedge clk);
    check(results == 6, "aborted block completed");
    run_block(blocks[2]);
    drain();
    check(results == 7, "block after reset missing");

    // Random blocks with random gaps
    for (int n = 0; n < 2000; n++) begin
      if (n % 500 == 0) begin
        start = 1'b0;
        drain();
        key = {$urandom, $urandom, $urandom, $urandom};
      end
      @(negedge clk);
      start = $urandom_range(0, 3) != 0;
      block_in = {$urandom, $urandom, $urandom, $urandom};
    end
    start = 1'b0;
    drain();

    if (errors == 0 && results > 7) $display("PASS aes_core_tb %0d blocks", results);
    else $display("FAIL aes_core_tb %0d errors, %0d blocks", errors, results);
    $finish;
  end

  initial begin
    repeat (20000) @(posedge clk);
    $display("FAIL aes_core_tb timeout");
    $finish;
  end

endmodule
