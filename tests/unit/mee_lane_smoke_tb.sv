module mee_lane_smoke_tb #(
  parameter int GHASH_DIGIT_BITS = 32
);

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;
  logic         in_up = 1'b0;
  logic         in_valid = 1'b0;
  logic [1:0]   in_kind = 2'd0;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_credit_data;
  logic         in_credit_desc;
  logic         in_credit_key;
  logic         out_up;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic         out_last;
  logic [127:0] out_data;
  logic         out_cipher_req;
  logic         out_grant_cipher = 1'b0;
  logic         out_grant_trailer = 1'b0;
  logic         out_ctr_credit = 1'b0;
  logic         trl_ready;
  logic [9:0]   trl_seq;

  mee_lane #(
    .GHASH_DIGIT_BITS (GHASH_DIGIT_BITS)
  ) dut (.*);

  always #0.5 clk = ~clk;

  // REFERENCE MODEL
  // The S-box comes from the field inverse and the affine map of the AES standard (FIPS-197), section 5.1.1.
  logic [7:0] sbox_table [256];

  function automatic logic [7:0] byte_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_byte(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  initial begin
    for (int x = 0; x < 256; x++) begin
      automatic logic [7:0] inverse = 8'd1;
      if (x == 0) inverse = 8'd0;
      else for (int i = 0; i < 254; i++) inverse = byte_multiply(inverse, 8'(x));
      sbox_table[x] = inverse ^ rotate_byte(inverse, 1) ^ rotate_byte(inverse, 2) ^ rotate_byte(inverse, 3)
                    ^ rotate_byte(inverse, 4) ^ 8'h63;
    end
  end

  function automatic logic [7:0] state_byte(input logic [127:0] state, input int n);
    return state[127 - 8 * n -: 8];
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [127:0] round_key = key;
    logic [127:0] state = block ^ key;
    logic [127:0] next;
    logic [7:0]   round_constant = 8'h01;
    logic [31:0]  word;
    for (int round = 1; round <= 10; round++) begin
      word = {sbox_table[round_key[23:16]] ^ round_constant, sbox_table[round_key[15:8]],
              sbox_table[round_key[7:0]], sbox_table[round_key[31:24]]};
      round_key[127:96] ^= word;
      round_key[95:64] ^= round_key[127:96];
      round_key[63:32] ^= round_key[95:64];
      round_key[31:0] ^= round_key[63:32];
      round_constant = byte_multiply(round_constant, 8'h02);
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          next[127 - 8 * (row + 4 * column) -: 8] = sbox_table[state_byte(state, row + 4 * ((column + row) % 4))];
        end
      end
      state = next;
      if (round != 10) begin
        for (int column = 0; column < 4; column++) begin
          logic [7:0] a [4];
          for (int row = 0; row < 4; row++) a[row] = state_byte(state, row + 4 * column);
          for (int row = 0; row < 4; row++) begin
            next[127 - 8 * (row + 4 * column) -: 8] = byte_multiply(a[row], 8'h02) ^ byte_multiply(a[(row + 1) % 4], 8'h03)
                                                    ^ a[(row + 2) % 4] ^ a[(row + 3) % 4];
          end
        end
        state = next;
      end
      state ^= round_key;
    end
    return state;
  endfunction

  // GF(2^128) product with the bit order of GCM (NIST SP 800-38D, section 6.3)
  function automatic logic [127:0] gcm_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  // TEST STATE
  localparam logic [127:0] KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [1:0]   ENGINE_ID = 2'd2;
  localparam logic [63:0]  ALL_ONES = '1;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  typedef struct {
    logic [63:0] sequence_number;
    logic [51:0] id;
    logic        kind;
    int          blocks;
    int          operation;
    logic        table_error;
  } record_t;

  typedef struct {
    logic [127:0] value;
    logic         last;
  } block_t;

  typedef struct {
    logic [255:0] value;
    int           cipher_before;
  } trailer_t;

  typedef struct {
    int           due;
    logic [127:0] message;
  } response_t;

  record_t      records [$];
  logic [127:0] plaintext [int];
  int           finished = 0;
  logic [63:0]  counter_table [logic [51:0]];
  logic [63:0]  counter_used [logic [51:0]];
  int           write_count [logic [51:0]];
  int           read_count [logic [51:0]];
  block_t       expect_cipher [$];
  trailer_t     expect_trailer [$];
  int           cipher_received = 0;
  int           cipher_expected_total = 0;
  int           trailers_received = 0;

  logic [127:0] desc_queue [$];
  block_t       data_queue [$];
  logic [127:0] key_queue [$];
  response_t    responses [$];
  int           data_credits = 0;
  int           desc_credits = 0;
  int           key_credits = 0;
  int           data_credit_total = 0;
  int           desc_credit_total = 0;
  int           key_credit_total = 0;
  int           beats_sent = 0;
  int           descs_sent = 0;
  int           keys_sent = 0;
  logic         second_half_pending = 1'b0;
  logic [127:0] second_half_data;
  logic [1:0]   second_half_kind;
  logic         second_half_last;

  int           cipher_requested = 0;
  int           cipher_granted = 0;
  logic         trailer_wait = 1'b0;
  logic         grant_blocked = 1'b0;
  logic [1:0]   expect_kind [2];
  logic         expect_valid [2];
  logic         trailer_half = 1'b0;
  logic [127:0] trailer_low;
  logic         counter_credit_started = 1'b0;
  int           counter_credit_due = -1;
  int           requests_seen = 0;
  int           stale_sent = 0;

  // Test plan for the counter table: fail the second write-back of page D and the first read of page H.
  localparam logic [51:0] PAGE_A = 52'h00012_3456_7801;
  localparam logic [51:0] PAGE_B = 52'h0000a_bcde_f002;
  localparam logic [51:0] PAGE_D = 52'h00055_5555_5501;
  localparam logic [51:0] PAGE_E = 52'h00033_0000_0042;
  localparam logic [51:0] PAGE_G = 52'h00077_0000_0001;
  localparam logic [51:0] PAGE_H = 52'h00099_0000_0003;
  localparam logic [51:0] PAGE_X = 52'h000aa_0000_0004;

  function automatic logic inject_error(input logic [51:0] page, input logic write);
    if (write) return page == PAGE_D && write_count[page] == 2;
    return page == PAGE_H && read_count[page] == 1;
  endfunction

  function automatic logic [63:0] table_value(input logic [51:0] page);
    return counter_table.exists(page) ? counter_table[page] : 64'd0;
  endfunction

  // RECORD BOOKKEEPING
  task automatic add_record(input logic [51:0] id, input logic kind, input int bytes, input int operation);
    record_t record;
    int      index = records.size();
    record.sequence_number = 64'd1000 + 64'(index);
    record.id = id;
    record.kind = kind;
    record.blocks = bytes / 16;
    record.operation = operation;
    record.table_error = 1'b0;
    records.push_back(record);
    desc_queue.push_back({record.sequence_number, id, 8'(record.blocks - 1), kind, 3'(operation)});
    if (operation == 0) begin
      for (int i = 0; i < record.blocks; i++) begin
        block_t block;
        block.value = {$urandom, $urandom, $urandom, $urandom};
        block.last = i == record.blocks - 1;
        plaintext[index * 256 + i] = block.value;
        data_queue.push_back(block);
      end
    end
  endtask

  task automatic check_table(input string when);
    foreach (counter_used[page]) begin
      if (table_value(page) !== counter_used[page]) begin
        fail($sformatf("%s: table %h holds %h, last used %h", when, page, table_value(page), counter_used[page]));
      end
    end
  endtask

  // A descriptor's credit returns when the counter unit has finished it, so its outcome is known here.
  task automatic finish_descriptor();
    record_t      record = records[finished];
    logic [127:0] hash = aes_encrypt(KEY, '0);
    logic [63:0]  counter;
    logic [127:0] digest;
    logic [127:0] mask;
    logic [2:0]   status;
    logic [12:0]  length;
    if (record.operation == 2 || record.operation == 3) begin
      check_table(record.operation == 2 ? "flush" : "purge");
      finished++;
      return;
    end
    if (!counter_used.exists(record.id)) counter_used[record.id] = table_value(record.id);
    if (record.operation == 1) status = 3'd1;
    else if (record.table_error) status = 3'd2;
    else if (counter_used[record.id] == ALL_ONES) status = 3'd3;
    else status = 3'd0;
    if (status != 3'd0) begin
      trailer_t trailer;
      trailer.value = {128'd0, record.sequence_number, record.id, 8'd0, record.kind, status};
      trailer.cipher_before = cipher_expected_total;
      expect_trailer.push_back(trailer);
      finished++;
      return;
    end
    counter_used[record.id] = counter_used[record.id] + 64'd1;
    counter = counter_used[record.id];
    length = 13'(record.blocks * 16);
    digest = gcm_multiply({12'd0, record.id, counter}, hash);
    digest = gcm_multiply(digest ^ {record.sequence_number, 47'd0, record.kind, 3'd0, length}, hash);
    for (int i = 0; i < record.blocks; i++) begin
      block_t block;
      block.value = plaintext[finished * 256 + i] ^ aes_encrypt(KEY, {counter, record.id, ENGINE_ID, record.kind, 1'b0, 8'(i)});
      block.last = i == record.blocks - 1;
      expect_cipher.push_back(block);
      digest = gcm_multiply(digest ^ block.value, hash);
    end
    cipher_expected_total += record.blocks;
    mask = aes_encrypt(KEY, {counter, record.id, ENGINE_ID, record.kind, 1'b1, 8'h00});
    begin
      trailer_t trailer;
      trailer.value = {digest ^ mask, record.sequence_number, record.id, 8'd0, record.kind, 3'd0};
      trailer.cipher_before = cipher_expected_total;
      expect_trailer.push_back(trailer);
    end
    finished++;
  endtask

  // BUS MODEL
  // Every input is driven and every output sampled on the falling edge.
  always @(negedge clk) begin
    cycle++;
    in_valid = 1'b0;
    out_grant_cipher = 1'b0;
    out_grant_trailer = 1'b0;
    out_ctr_credit = 1'b0;

    if (rst_n) begin
      // credits
      if (in_credit_data) begin
        data_credits++;
        data_credit_total++;
      end
      if (in_credit_key) begin
        key_credits++;
        key_credit_total++;
      end
      if (in_credit_desc) begin
        desc_credits++;
        desc_credit_total++;
        if (desc_credit_total > 4) finish_descriptor();
      end

      // output bus
      if (expect_valid[1] && !(out_valid && out_kind == expect_kind[1])) begin
        fail($sformatf("granted kind %0d missing from the output bus", expect_kind[1]));
      end
      if (out_valid) begin
        case (out_kind)
          2'd0: begin
            if (!expect_valid[1] || expect_kind[1] != 2'd0) fail("CIPHER beat without a grant");
            if (expect_cipher.size() == 0) begin
              fail($sformatf("unexpected ciphertext %h", out_data));
            end else begin
              automatic block_t block = expect_cipher.pop_front();
              if (out_data !== block.value || out_last !== block.last) begin
                fail($sformatf("ciphertext %0d is %h last %b, expected %h last %b", cipher_received, out_data, out_last,
                               block.value, block.last));
              end
            end
            cipher_received++;
          end
          2'd1: begin
            if (!expect_valid[1] || expect_kind[1] != 2'd1) fail("TRAILER beat without a grant");
            if (!trailer_half) begin
              trailer_low = out_data;
              trailer_half = 1'b1;
              if (out_last) fail("first trailer half marked last");
            end else begin
              trailer_half = 1'b0;
              if (!out_last) fail("second trailer half not marked last");
              if (expect_trailer.size() == 0) begin
                fail("unexpected trailer");
              end else begin
                automatic trailer_t trailer = expect_trailer.pop_front();
                if ({out_data, trailer_low} !== trailer.value) begin
                  fail($sformatf("trailer %0d is %h, expected %h", trailers_received, {out_data, trailer_low}, trailer.value));
                end
                if (cipher_received < trailer.cipher_before) fail("trailer before the ciphertext of its record");
              end
              trailers_received++;
            end
          end
          2'd2: begin
            automatic logic [51:0] page = out_data[115:64];
            automatic logic        write = out_data[127];
            response_t   response;
            if (expect_valid[1]) fail("CTR_REQ in a granted cycle");
            if (!out_last) fail("CTR_REQ not marked last");
            requests_seen++;
            if (counter_credit_due >= 0) fail("second CTR_REQ on one credit");
            counter_credit_due = cycle + 3;
            if (write) write_count[page] = write_count.exists(page) ? write_count[page] + 1 : 1;
            else read_count[page] = read_count.exists(page) ? read_count[page] + 1 : 1;
            response.due = cycle + 4 + ($urandom % 12);
            if (inject_error(page, write)) begin
              response.message = {64'd0, 1'b1, 8'd0, 3'd5, page};
              records[finished].table_error = 1'b1;
            end else if (write) begin
              counter_table[page] = out_data[63:0];
              response.message = {64'd0, 1'b0, 8'd0, 3'd5, page};
            end else begin
              response.message = {table_value(page), 1'b0, 8'd0, 3'd5, page};
            end
            responses.push_back(response);
          end
          default: fail("unknown output kind");
        endcase
      end
      if (out_cipher_req) cipher_requested++;
      if (trl_ready && !trailer_wait && expect_trailer.size() != 0 && trl_seq !== expect_trailer[0].value[73:64]) begin
        fail($sformatf("trl_seq %h, expected %h", trl_seq, expect_trailer[0].value[73:64]));
      end
      if (trl_ready && !trailer_wait && expect_trailer.size() != 0 && cipher_granted < expect_trailer[0].cipher_before) begin
        fail("trl_ready before every block of the record was granted");
      end
      if (!trl_ready) trailer_wait = 1'b0;

      // counter-request credit
      if (out_up && !counter_credit_started) begin
        counter_credit_started = 1'b1;
        out_ctr_credit = 1'b1;
      end else if (counter_credit_due == cycle) begin
        counter_credit_due = -1;
        out_ctr_credit = 1'b1;
      end

      // grants
      // Ciphertext grants pause for 250 of every 700 cycles, so trailers wait on their blocks.
      for (int i = 1; i > 0; i--) begin
        expect_valid[i] = expect_valid[i - 1];
        expect_kind[i] = expect_kind[i - 1];
      end
      expect_valid[0] = 1'b0;
      if (grant_blocked) begin
        grant_blocked = 1'b0;
        expect_valid[0] = 1'b1;
        expect_kind[0] = 2'd1;
      end else if (trl_ready && !trailer_wait && ($urandom % 4 == 0)) begin
        out_grant_trailer = 1'b1;
        trailer_wait = 1'b1;
        grant_blocked = 1'b1;
        expect_valid[0] = 1'b1;
        expect_kind[0] = 2'd1;
      end else if (cipher_requested > cipher_granted && ($urandom % 3 != 0) && (cycle % 700) >= 250) begin
        out_grant_cipher = 1'b1;
        cipher_granted++;
        expect_valid[0] = 1'b1;
        expect_kind[0] = 2'd0;
      end

      // input bus
      if (second_half_pending) begin
        in_valid = 1'b1;
        in_kind = second_half_kind;
        in_last = second_half_last;
        in_data = second_half_data;
        second_half_pending = 1'b0;
      end else if (responses.size() != 0 && responses[0].due <= cycle) begin
        automatic response_t response = responses.pop_front();
        in_valid = 1'b1;
        in_kind = 2'd2;
        in_last = 1'b1;
        in_data = response.message;
      end else if (data_queue.size() >= 2 && data_credits != 0) begin
        automatic block_t first = data_queue.pop_front();
        automatic block_t second = data_queue.pop_front();
        data_credits--;
        beats_sent++;
        in_valid = 1'b1;
        in_kind = 2'd1;
        in_last = 1'b0;
        in_data = first.value;
        second_half_pending = 1'b1;
        second_half_kind = 2'd1;
        second_half_last = second.last;
        second_half_data = second.value;
      end else if (desc_queue.size() != 0 && desc_credits != 0) begin
        desc_credits--;
        descs_sent++;
        in_valid = 1'b1;
        in_kind = 2'd0;
        in_last = 1'b1;
        in_data = desc_queue.pop_front();
      end else if (key_queue.size() != 0 && key_credits != 0) begin
        key_credits--;
        keys_sent++;
        in_valid = 1'b1;
        in_kind = 2'd3;
        in_last = 1'b0;
        in_data = key_queue.pop_front();
        second_half_pending = 1'b1;
        second_half_kind = 2'd3;
        second_half_last = 1'b1;
        second_half_data = {126'd0, ENGINE_ID};
      end else if (stale_sent < 2 && requests_seen == 2 + 3 * stale_sent) begin
        // unmatched response, must be dropped
        stale_sent++;
        in_valid = 1'b1;
        in_kind = 2'd2;
        in_last = 1'b1;
        in_data = {64'h0bad, 1'b0, 8'd0, 3'd5, PAGE_A ^ 52'h100};
      end
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int start = cycle;
    while ((finished < records.size() || expect_cipher.size() != 0 || expect_trailer.size() != 0
            || data_queue.size() != 0 || desc_queue.size() != 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (cycle - start >= limit) fail($sformatf("not idle after %0d cycles", limit));
    wait_cycles(20);
  endtask

  initial begin
    for (int i = 0; i < 2; i++) expect_valid[i] = 1'b0;

    // reference self-check
    wait_cycles(1);
    if (aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) fail("AES reference");
    begin
      automatic logic [127:0] hash = aes_encrypt('0, '0);
      automatic logic [127:0] value = gcm_multiply(128'h0388dace60b6a392f328c2b971b2fe78, hash);
      value = gcm_multiply(value ^ 128'd128, hash);
      if (value !== 128'hf38cbb1ad69223dcc3457ae5b6b0f885) fail("GHASH reference");
    end

    // reset, then credits only once the bus is up
    wait_cycles(10);
    if (out_up !== 1'b0) fail("out_up during reset");
    rst_n = 1'b1;
    wait_cycles(40);
    if (data_credit_total + desc_credit_total + key_credit_total != 0) fail("credit before in_up");
    if (out_up !== 1'b1) fail("out_up after reset");
    in_up = 1'b1;
    wait_cycles(10);
    if (data_credit_total != 2 || key_credit_total != 1) fail("initial data or key credits");
    if (desc_credit_total != 0) fail("descriptor credit before the cache is written invalid");
    wait_cycles(300);
    if (desc_credit_total != 4) fail($sformatf("initial descriptor credits %0d", desc_credit_total));

    // key and H
    key_queue.push_back(KEY);
    wait_cycles(40);
    if (key_credit_total != 2) fail("key credit not returned");
    if (dut.u_pads.hash_key !== aes_encrypt(KEY, '0)) fail("hash key");

    // traffic
    counter_table[PAGE_A] = 64'd5;
    counter_table[PAGE_X] = ALL_ONES;
    add_record(PAGE_A, 1'b0, 64, 0);        // miss on an invalid entry
    add_record(PAGE_B, 1'b1, 4096, 0);      // device-state record, 4 KiB
    add_record(PAGE_A, 1'b0, 64, 0);        // hit
    add_record(PAGE_D, 1'b0, 128, 0);       // miss with dirty victim A
    add_record(PAGE_E, 1'b0, 4160, 1);      // refused
    add_record(52'd0, 1'b0, 16, 2);         // flush
    wait_idle(20000);
    add_record(PAGE_D, 1'b0, 64, 0);        // hit, D dirty again
    add_record(PAGE_G, 1'b0, 64, 0);        // victim write-back of D fails
    add_record(PAGE_H, 1'b1, 64, 0);        // read fails
    add_record(PAGE_X, 1'b0, 64, 0);        // table counter exhausted
    add_record(PAGE_X, 1'b0, 64, 0);        // cached counter exhausted
    add_record(PAGE_G, 1'b0, 192, 0);       // victim D written back now
    add_record(52'd0, 1'b0, 16, 3);         // purge
    add_record(PAGE_A, 1'b0, 64, 0);        // reads the table again
    add_record(PAGE_B, 1'b1, 64, 0);        // was cached clean, read again after the purge
    wait_idle(20000);

    // results
    if (write_count[PAGE_D] != 3) fail($sformatf("page D written back %0d times", write_count[PAGE_D]));
    if (read_count[PAGE_A] != 2) fail($sformatf("page A read %0d times", read_count[PAGE_A]));
    if (requests_seen != 14) fail($sformatf("%0d counter requests, expected 14", requests_seen));
    if (read_count[PAGE_B] != 2) fail($sformatf("page B read %0d times", read_count[PAGE_B]));
    if (stale_sent != 2) fail("stale responses not sent");
    if (cipher_requested != cipher_received) fail("cipher requests and blocks differ");
    if (data_credit_total != 2 + beats_sent) fail($sformatf("data credits %0d for %0d beats", data_credit_total, beats_sent));
    if (desc_credit_total != 4 + descs_sent) fail($sformatf("descriptor credits %0d for %0d", desc_credit_total, descs_sent));
    if (key_credit_total != 1 + keys_sent) fail("key credits");
    $display("records %0d, ciphertext blocks %0d, trailers %0d, counter requests %0d, cycles %0d",
             records.size(), cipher_received, trailers_received, requests_seen, cycle);
    if (errors == 0) $display("PASS mee_lane_smoke");
    else $display("FAIL mee_lane_smoke: %0d errors", errors);
    $finish;
  end

endmodule
