  // AES-128 AND GHASH MODELS

  // Blocks are packed with byte b0 of the AES standard in bits 127:120
  logic [7:0] sbox [256];

  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ term;
      term = term[7] ? ((term << 1) ^ 8'h1b) : (term << 1);
    end
    return product;
  endfunction

  // The S-box is derived from the field inverse and affine map, so no table is typed in
  task automatic build_sbox();
    logic [7:0] inverse;
    logic [7:0] affine;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h00;
      for (int y = 1; y < 256; y++) begin
        if (gf8_mul(8'(x), 8'(y)) == 8'h01) inverse = 8'(y);
      end
      affine = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
             ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox[x] = affine;
    end
  endtask

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox[word[31:24]], sbox[word[23:16]], sbox[word[15:8]], sbox[word[7:0]]};
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [31:0] words [44];
    logic [31:0] temp;
    logic [7:0]  rcon;
    logic [7:0]  state [16];
    logic [7:0]  shifted [16];
    logic [127:0] round_key;
    logic [7:0]  a0, a1, a2, a3;

    // key expansion
    for (int i = 0; i < 4; i++) words[i] = key[127 - 32 * i -: 32];
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = gf8_mul(rcon, 8'h02);
      end
      words[i] = words[i - 4] ^ temp;
    end

    // initial round
    round_key = {words[0], words[1], words[2], words[3]};
    for (int n = 0; n < 16; n++) state[n] = block[127 - 8 * n -: 8] ^ round_key[127 - 8 * n -: 8];

    for (int round = 1; round <= 10; round++) begin
      // sub bytes and shift rows
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          shifted[r + 4 * c] = sbox[state[r + 4 * ((c + r) % 4)]];
        end
      end

      // mix columns
      if (round != 10) begin
        for (int c = 0; c < 4; c++) begin
          a0 = shifted[4 * c];
          a1 = shifted[4 * c + 1];
          a2 = shifted[4 * c + 2];
          a3 = shifted[4 * c + 3];
          shifted[4 * c]     = gf8_mul(a0, 8'h02) ^ gf8_mul(a1, 8'h03) ^ a2 ^ a3;
          shifted[4 * c + 1] = a0 ^ gf8_mul(a1, 8'h02) ^ gf8_mul(a2, 8'h03) ^ a3;
          shifted[4 * c + 2] = a0 ^ a1 ^ gf8_mul(a2, 8'h02) ^ gf8_mul(a3, 8'h03);
          shifted[4 * c + 3] = gf8_mul(a0, 8'h03) ^ a1 ^ a2 ^ gf8_mul(a3, 8'h02);
        end
      end

      // add round key
      round_key = {words[4 * round], words[4 * round + 1], words[4 * round + 2], words[4 * round + 3]};
      for (int n = 0; n < 16; n++) state[n] = shifted[n] ^ round_key[127 - 8 * n -: 8];
    end

    for (int n = 0; n < 16; n++) aes_encrypt[127 - 8 * n -: 8] = state[n];
  endfunction

  // Multiplication in the GCM bit order: bit 127 is the coefficient of x^0
  function automatic logic [127:0] gf128_mul(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z = z ^ v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  // CONSTRUCTION

  function automatic logic [2:0] lane_of(input logic [51:0] page);
    logic [2:0] lane;
    lane = 3'b000;
    for (int i = 0; i < 52; i++) lane[i % 3] = lane[i % 3] ^ page[i];
    return lane;
  endfunction

  function automatic logic [127:0] data_seed(input logic [63:0] counter, input logic [51:0] id,
                                             input logic [1:0] engine, input logic kind, input int block);
    return {counter, id, engine, kind, 1'b0, 8'(block)};
  endfunction

  function automatic logic [127:0] mask_seed(input logic [63:0] counter, input logic [51:0] id,
                                             input logic [1:0] engine, input logic kind);
    return {counter, id, engine, kind, 1'b1, 8'h00};
  endfunction

  function automatic logic [127:0] header_first(input logic [51:0] id, input logic [63:0] counter);
    return {12'h000, id, counter};
  endfunction

  function automatic logic [127:0] header_second(input logic [63:0] sequence_number, input logic kind,
                                                 input logic [12:0] length);
    return {sequence_number, 47'h0, kind, 3'b000, length};
  endfunction

  function automatic logic [63:0] entry_address(input logic [63:0] base, input logic [1:0] engine,
                                                input logic [51:0] page);
    return base + {engine, page, 3'b000};
  endfunction

  // Plaintext of every record is a function of the bench's record number and block
  function automatic logic [127:0] plain_block(input int record, input int block);
    logic [31:0] r;
    logic [31:0] b;
    r = 32'(record);
    b = 32'(block);
    return {r * 32'h9e3779b1 ^ b, b * 32'h85ebca77 + r, 32'ha5a50000 ^ (r << 8) ^ b, ~(r + b * 32'h27d4eb2f)};
  endfunction

  // KNOWN ANSWERS

  // The AES standard (FIPS-197), Appendix C.1, and the GCM specification
  // (McGrew and Viega, The Galois/Counter Mode of Operation), test case 2
  task automatic check_known_answers();
    logic [127:0] value;
    logic [127:0] hash_key;
    logic [127:0] ghash;

    value = aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    if (value !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
      bench_fail($sformatf("AES model fails FIPS-197 C.1: %h", value));

    hash_key = aes_encrypt(128'h0, 128'h0);
    if (hash_key !== 128'h66e94bd4ef8a2c3b884cfa59ca342b2e)
      bench_fail($sformatf("AES model fails GCM test case 2 H: %h", hash_key));

    value = aes_encrypt(128'h0, 128'h2);
    if (value !== 128'h0388dace60b6a392f328c2b971b2fe78)
      bench_fail($sformatf("AES model fails GCM test case 2 ciphertext: %h", value));

    ghash = gf128_mul(value, hash_key);
    ghash = gf128_mul(ghash ^ 128'h80, hash_key);
    if (ghash !== 128'hf38cbb1ad69223dcc3457ae5b6b0f885)
      bench_fail($sformatf("GHASH model fails GCM test case 2: %h", ghash));
  endtask
