// Digit-serial GHASH multiplier over GF(2^128) with the bit order and reduction polynomial of GCM.
module ghash_unit #(
  parameter int GHASH_DIGIT_BITS = 32      // 16 or 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] hash_key,
  input  logic         clear,
  input  logic         absorb_valid,
  input  logic [127:0] absorb_block,
  output logic         absorb_ready,
  output logic [127:0] digest
);

  localparam int DIGITS = 128 / GHASH_DIGIT_BITS;
  localparam int COUNT_BITS = $clog2(DIGITS);

  // Internally bit i holds the coefficient of x^i, which is bit 127-i of the GCM value.
  function automatic logic [127:0] reflect(input logic [127:0] value);
    for (int i = 0; i < 128; i++) begin
      reflect[i] = value[127 - i];
    end
  endfunction

  // DIGIT STEP
  // Horner step base * x^D + digit * H, with the D overflow coefficients folded back by x^7 + x^2 + x + 1.
  function automatic logic [127:0] multiply_step(
    input logic [127:0]                  base,
    input logic [GHASH_DIGIT_BITS - 1:0] digit,
    input logic [127:0]                  hash
  );
    logic [127 + GHASH_DIGIT_BITS:0]       wide;
    logic [127 + 2 * GHASH_DIGIT_BITS:0]   hash_padded;
    logic [GHASH_DIGIT_BITS - 1:0]         digit_reversed;
    hash_padded = {{GHASH_DIGIT_BITS{1'b0}}, hash, {GHASH_DIGIT_BITS{1'b0}}};
    for (int j = 0; j < GHASH_DIGIT_BITS; j++) begin
      digit_reversed[j] = digit[GHASH_DIGIT_BITS - 1 - j];
    end
    // Coefficient i of digit * H is the sum over j of digit[j] & hash[i - j], one balanced tree per bit.
    for (int i = 0; i < 128 + GHASH_DIGIT_BITS; i++) begin
      wide[i] = ^(digit_reversed & hash_padded[i + GHASH_DIGIT_BITS -: GHASH_DIGIT_BITS]);
      if (i >= GHASH_DIGIT_BITS) begin
        wide[i] = wide[i] ^ base[i - GHASH_DIGIT_BITS];
      end
    end
    multiply_step = wide[127:0];
    for (int i = 0; i < GHASH_DIGIT_BITS; i++) begin
      multiply_step[i]     = multiply_step[i] ^ wide[128 + i];
      multiply_step[i + 1] = multiply_step[i + 1] ^ wide[128 + i];
      multiply_step[i + 2] = multiply_step[i + 2] ^ wide[128 + i];
      multiply_step[i + 7] = multiply_step[i + 7] ^ wide[128 + i];
    end
  endfunction

  // DATAPATH
  // The first digit is multiplied in the cycle that takes the block, so a multiply occupies exactly DIGITS cycles
  // and a new absorb is taken in the cycle right after the last digit is written.
  logic [127:0]                  accumulator;
  logic [127:0]                  hash_poly;
  logic [127:0]                  loaded;
  logic [127 - GHASH_DIGIT_BITS:0] operand;   // digits still to multiply, highest degree on top
  logic [COUNT_BITS - 1:0]       remaining;
  logic                          busy;
  logic                          take;
  logic [127:0]                  step_base;
  logic [GHASH_DIGIT_BITS - 1:0] step_digit;
  logic [127:0]                  product;

  assign hash_poly = reflect(hash_key);
  assign loaded = accumulator ^ reflect(absorb_block);
  assign absorb_ready = ~busy;
  assign take = absorb_valid & ~busy & ~clear;
  assign digest = reflect(accumulator);

  assign step_base = busy ? accumulator : '0;
  assign step_digit = busy ? operand[127 - GHASH_DIGIT_BITS -: GHASH_DIGIT_BITS] : loaded[127 -: GHASH_DIGIT_BITS];
  assign product = multiply_step(step_base, step_digit, hash_poly);

  always_ff @(posedge clk) begin
    if (clear && !busy) begin
      accumulator <= '0;
    end else if (take || busy) begin
      accumulator <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      operand <= loaded[127 - GHASH_DIGIT_BITS:0];
    end else if (busy) begin
      operand <= operand << GHASH_DIGIT_BITS;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      remaining <= '0;
    end else if (take) begin
      busy      <= 1'b1;
      remaining <= COUNT_BITS'(DIGITS - 2);
    end else if (busy) begin
      busy      <= remaining != '0;
      remaining <= remaining - 1'b1;
    end
  end

  // The caller never clears and absorbs in one cycle; clear wins if it does.
  clear_with_absorb: assert property (@(posedge clk) disable iff (!rst_n) !(clear && absorb_valid));

endmodule
