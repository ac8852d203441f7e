// Seed sequencer for the AES core, GHASH key computation and pad queue.
module pad_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // KEY
  input  logic         key_load,
  input  logic         engine_id_load,
  input  logic [127:0] message_data,
  output logic         key_done,
  output logic [127:0] hash_key,

  // RECORD QUEUE
  input  logic         record_valid,
  input  logic [63:0]  record_counter,
  input  logic [51:0]  record_id,
  input  logic         record_kind,
  input  logic [7:0]   record_last_block,
  input  logic [1:0]   record_status,
  output logic         record_take,

  // AES CORE
  output logic [127:0] aes_key,
  output logic         aes_start,
  output logic [127:0] aes_block_in,
  input  logic         aes_ready,
  input  logic         aes_done,
  input  logic [127:0] aes_block_out,

  // PAD QUEUE
  output logic         pad_valid,
  output logic [127:0] pad_data,
  input  logic         pad_pop
);

  typedef enum logic [1:0] {
    IDLE,
    HASH_START,
    HASH_WAIT,
    SEEDS
  } state_t;

  state_t      state;
  logic [1:0]  engine_id;
  logic [7:0]  last_block;
  logic [2:0]  pads_reserved;    // queued or in the AES core
  logic        record_start;

  // SEED
  // The upper seed bits change once a record, so they sit behind a clock gate. A key load clears the whole
  // seed, which is then the zero block that gives H.
  logic [118:0] seed_prefix;
  logic         seed_mask;
  logic [7:0]   seed_block;
  logic         prefix_enable;
  logic         prefix_clock;

  assign record_start = (state == IDLE) & record_valid & ~key_load & ~engine_id_load;
  assign record_take = record_start;
  assign prefix_enable = engine_id_load | (record_start & (record_status == 2'd0));

  clock_gate u_prefix_gate (
    .clk       (clk),
    .enable    (prefix_enable),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (prefix_clock)
  );

  always_ff @(posedge prefix_clock) begin
    if (engine_id_load) begin
      seed_prefix <= '0;
    end else begin
      seed_prefix <= {record_counter, record_id, engine_id, record_kind};
    end
  end

  assign aes_block_in = {seed_prefix, seed_mask, seed_block};
  assign aes_start = ((state == HASH_START) & aes_ready)
                   | ((state == SEEDS) & aes_ready & (pads_reserved != 3'd4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      engine_id  <= 2'd0;
      seed_mask  <= 1'b0;
      seed_block <= 8'd0;
      last_block <= 8'd0;
      key_done   <= 1'b0;
    end else begin
      key_done <= 1'b0;
      if (engine_id_load) begin
        engine_id  <= message_data[1:0];
        seed_mask  <= 1'b0;
        seed_block <= 8'd0;
        state      <= HASH_START;
      end else begin
        case (state)
          IDLE: begin
            if (record_start && record_status == 2'd0) begin
              seed_mask  <= 1'b1;
              seed_block <= 8'd0;
              last_block <= record_last_block;
              state      <= SEEDS;
            end
          end

          HASH_START: begin
            if (aes_start) begin
              state <= HASH_WAIT;
            end
          end

          HASH_WAIT: begin
            if (aes_done) begin
              key_done <= 1'b1;
              state    <= IDLE;
            end
          end

          SEEDS: begin
            if (aes_start) begin
              if (seed_mask) begin
                seed_mask <= 1'b0;
              end else if (seed_block == last_block) begin
                state <= IDLE;
              end else begin
                seed_block <= seed_block + 8'd1;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // KEY AND HASH KEY
  // Both change only while the lane is idle, because the top sends KEY only then.
  logic         key_clock;
  logic         hash_clock;
  logic         hash_write;
  logic [127:0] key_value;
  logic [127:0] hash_value;

  assign hash_write = (state == HASH_WAIT) & aes_done;

  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (key_clock)
  );

  clock_gate u_hash_gate (
    .clk       (clk),
    .enable    (hash_write),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (hash_clock)
  );

  always_ff @(posedge key_clock) begin
    key_value <= message_data;
  end

  always_ff @(posedge hash_clock) begin
    hash_value <= aes_block_out;
  end

  assign aes_key = key_value;
  assign hash_key = hash_value;

  // PAD QUEUE
  // A seed starts only with a queue slot reserved for its pad, so the queue never overflows.
  logic [2:0]   pad_write_pointer;
  logic [2:0]   pad_read_pointer;
  logic         pad_push;
  logic [3:0]   pad_write;
  logic [3:0]   pad_clock;
  logic [127:0] pad_entry [4];

  assign pad_push = aes_done & (state != HASH_WAIT);
  assign pad_valid = pad_write_pointer != pad_read_pointer;
  assign pad_data = pad_entry[pad_read_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_write_pointer <= 3'd0;
      pad_read_pointer  <= 3'd0;
      pads_reserved     <= 3'd0;
    end else begin
      if (pad_push) begin
        pad_write_pointer <= pad_write_pointer + 3'd1;
      end
      if (pad_pop) begin
        pad_read_pointer <= pad_read_pointer + 3'd1;
      end
      pads_reserved <= pads_reserved + {2'b0, aes_start & (state == SEEDS)} - {2'b0, pad_pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_pad
    assign pad_write[entry] = pad_push & (pad_write_pointer[1:0] == entry);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pad_write[entry]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (pad_clock[entry])
    );

    logic [127:0] stored;

    always_ff @(posedge pad_clock[entry]) begin
      stored <= aes_block_out;
    end

    assign pad_entry[entry] = stored;
  end

  // KEY RULES
  // Checks start at the first reset, because the state before it is random
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      key_while_busy: assert (!((key_load || engine_id_load) && (state != IDLE || pads_reserved != 3'd0)));
    end
  end

endmodule
