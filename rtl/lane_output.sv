// Cipher path, GHASH sequencing, ciphertext queue and output bus of a lane.
module lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RECORD QUEUE
  input  logic         record_valid,
  input  logic [63:0]  record_sequence,
  input  logic [63:0]  record_counter,
  input  logic [51:0]  record_id,
  input  logic         record_kind,
  input  logic [7:0]   record_last_block,
  input  logic [1:0]   record_status,
  output logic         record_done,

  // PLAINTEXT AND PADS
  input  logic         block_valid,
  input  logic [127:0] block_data,
  output logic         block_pop,
  input  logic         pad_valid,
  input  logic [127:0] pad_data,
  output logic         pad_pop,

  // GHASH
  output logic         hash_clear,
  output logic         hash_absorb_valid,
  output logic [127:0] hash_absorb_block,
  input  logic         hash_absorb_ready,
  input  logic [127:0] hash_digest,

  // TRAILERS
  output logic         trailer_push,
  output logic [255:0] trailer_data,
  input  logic [255:0] trailer_head,
  output logic         trailer_grant,      // registered trailer grant
  output logic         cipher_record_granted,

  // COUNTER REQUESTS
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [51:0]  request_page,
  input  logic [63:0]  request_counter,
  output logic         request_taken,

  // OUTPUT BUS
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         out_cipher_req,
  input  logic         out_grant_cipher,
  input  logic         out_grant_trailer,
  input  logic         out_ctr_credit
);

  localparam logic [1:0] KIND_CIPHER = 2'd0;
  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_CTR_REQ = 2'd2;

  // CIPHER PATH STATE
  typedef enum logic [3:0] {
    WAIT_RECORD,
    MASK,             // take the tag-mask pad
    CLEAR,
    HEADER_ID,        // absorb A0
    HEADER_SEQUENCE,  // absorb A1
    BLOCKS,
    TAG,
    DROP,             // discard the data of a failed record
    ERROR_TRAILER
  } state_t;

  state_t       state;
  logic [7:0]   block_index;
  logic         last_index;
  logic         cipher_fire;
  logic         cipher_room;
  logic [127:0] cipher_block;
  logic [12:0]  record_length;
  logic [127:0] header_id;
  logic [127:0] header_sequence;

  assign last_index = block_index == record_last_block;
  assign cipher_block = block_data ^ pad_data;
  assign record_length = {({1'b0, record_last_block} + 9'd1), 4'd0};
  assign header_id = {12'd0, record_id, record_counter};
  assign header_sequence = {record_sequence, 47'd0, record_kind, 3'd0, record_length};

  // GHASH INPUT REGISTER
  // GHASH multiplies its first digit in the cycle that takes a block, so every block reaches it from a register.
  logic         absorb_pending;
  logic         absorb_free;
  logic         header_load;
  logic         absorb_load;
  logic         absorb_clock;
  logic [127:0] absorb_value;

  assign absorb_free = ~absorb_pending | hash_absorb_ready;
  assign header_load = ((state == HEADER_ID) | (state == HEADER_SEQUENCE)) & absorb_free;
  assign cipher_fire = (state == BLOCKS) & block_valid & pad_valid & cipher_room & absorb_free;
  assign absorb_load = header_load | cipher_fire;

  assign hash_clear = (state == CLEAR) & hash_absorb_ready & ~absorb_pending;
  assign hash_absorb_valid = absorb_pending;
  assign hash_absorb_block = absorb_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absorb_pending <= 1'b0;
    end else begin
      absorb_pending <= absorb_load | (absorb_pending & ~hash_absorb_ready);
    end
  end

  clock_gate u_absorb_gate (
    .clk       (clk),
    .enable    (absorb_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (absorb_clock)
  );

  always_ff @(posedge absorb_clock) begin
    case (state)
      HEADER_ID:       absorb_value <= header_id;
      HEADER_SEQUENCE: absorb_value <= header_sequence;
      default:         absorb_value <= cipher_block;
    endcase
  end

  assign block_pop = cipher_fire | ((state == DROP) & block_valid);
  assign pad_pop = cipher_fire | ((state == MASK) & pad_valid);

  // TAG MASK
  logic         mask_clock;
  logic [127:0] tag_mask;

  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    ((state == MASK) & pad_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    tag_mask <= pad_data;
  end

  // TRAILER ASSEMBLY
  logic tag_ready;

  assign tag_ready = (state == TAG) & hash_absorb_ready & ~absorb_pending;
  assign trailer_push = tag_ready | (state == ERROR_TRAILER);
  assign trailer_data = {
    (state == TAG) ? (hash_digest ^ tag_mask) : 128'd0,
    record_sequence,
    record_id,
    8'd0,
    record_kind,
    (state == TAG) ? 3'd0 : {1'b0, record_status}
  };
  assign record_done = trailer_push;

  // CIPHER PATH CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WAIT_RECORD;
      block_index <= 8'd0;
    end else begin
      case (state)
        WAIT_RECORD: begin
          block_index <= 8'd0;
          if (record_valid) begin
            case (record_status)
              2'd0:    state <= MASK;
              2'd1:    state <= ERROR_TRAILER;
              default: state <= DROP;
            endcase
          end
        end

        MASK: begin
          if (pad_valid) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          if (hash_clear) begin
            state <= HEADER_ID;
          end
        end

        HEADER_ID: begin
          if (header_load) begin
            state <= HEADER_SEQUENCE;
          end
        end

        HEADER_SEQUENCE: begin
          if (header_load) begin
            state <= BLOCKS;
          end
        end

        BLOCKS: begin
          if (cipher_fire) begin
            block_index <= block_index + 8'd1;
            if (last_index) begin
              state <= TAG;
            end
          end
        end

        TAG: begin
          if (tag_ready) begin
            state <= WAIT_RECORD;
          end
        end

        DROP: begin
          if (block_valid) begin
            block_index <= block_index + 8'd1;
            if (last_index) begin
              state <= ERROR_TRAILER;
            end
          end
        end

        ERROR_TRAILER: begin
          state <= WAIT_RECORD;
        end

        default: begin
          state <= WAIT_RECORD;
        end
      endcase
    end
  end

  // GRANT REGISTERS
  logic grant_cipher;
  logic second_half;
  logic ctr_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_cipher  <= 1'b0;
      trailer_grant <= 1'b0;
      ctr_credit    <= 1'b0;
    end else begin
      grant_cipher  <= out_grant_cipher;
      trailer_grant <= out_grant_trailer;
      ctr_credit    <= out_ctr_credit;
    end
  end

  // CIPHERTEXT QUEUE
  logic [2:0]   cipher_write_pointer;
  logic [2:0]   cipher_read_pointer;
  logic [3:0]   cipher_write;
  logic [3:0]   cipher_clock;
  logic [127:0] cipher_entry [4];
  logic         cipher_entry_last [4];
  logic [127:0] cipher_head;
  logic         cipher_head_last;
  logic         cipher_queued;

  assign cipher_room = cipher_write_pointer != {~cipher_read_pointer[2], cipher_read_pointer[1:0]};
  assign cipher_queued = cipher_write_pointer != cipher_read_pointer;
  assign cipher_head = cipher_entry[cipher_read_pointer[1:0]];
  assign cipher_head_last = cipher_entry_last[cipher_read_pointer[1:0]];
  assign cipher_record_granted = grant_cipher & cipher_head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cipher_write_pointer <= 3'd0;
      cipher_read_pointer  <= 3'd0;
      out_cipher_req       <= 1'b0;
    end else begin
      if (cipher_fire) begin
        cipher_write_pointer <= cipher_write_pointer + 3'd1;
      end
      if (grant_cipher) begin
        cipher_read_pointer <= cipher_read_pointer + 3'd1;
      end
      out_cipher_req <= cipher_fire;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_cipher
    assign cipher_write[entry] = cipher_fire & (cipher_write_pointer[1:0] == entry);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (cipher_write[entry]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (cipher_clock[entry])
    );

    logic [127:0] stored;
    logic         stored_last;

    always_ff @(posedge cipher_clock[entry]) begin
      stored      <= cipher_block;
      stored_last <= last_index;
    end

    assign cipher_entry[entry] = stored;
    assign cipher_entry_last[entry] = stored_last;
  end

  // OUTPUT REGISTER
  // A counter request goes out only in a cycle that no grant claims and only with the credit in hand.
  logic request_credit;
  logic request_send;

  assign request_send = request_valid & request_credit & ~grant_cipher & ~trailer_grant & ~second_half;
  assign request_taken = request_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_kind       <= KIND_CIPHER;
      out_last       <= 1'b0;
      second_half    <= 1'b0;
      request_credit <= 1'b0;
    end else begin
      second_half    <= trailer_grant;
      request_credit <= (request_credit & ~request_send) | ctr_credit;
      out_valid      <= grant_cipher | trailer_grant | second_half | request_send;
      if (grant_cipher) begin
        out_kind <= KIND_CIPHER;
        out_last <= cipher_head_last;
      end else if (trailer_grant || second_half) begin
        out_kind <= KIND_TRAILER;
        out_last <= second_half;
      end else begin
        out_kind <= KIND_CTR_REQ;
        out_last <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_cipher) begin
      out_data <= cipher_head;
    end else if (trailer_grant) begin
      out_data <= trailer_head[127:0];
    end else if (second_half) begin
      out_data <= trailer_head[255:128];
    end else begin
      out_data <= {request_write, 11'd0, request_page, request_counter};
    end
  end

  // GRANT RULES
  // Checks start at the first reset, because the state before it is random
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      grant_without_block: assert (!(grant_cipher && !cipher_queued));
      grant_over_trailer: assert (!(second_half && (grant_cipher || trailer_grant)));
      double_grant: assert (!(grant_cipher && trailer_grant));
      credit_overflow: assert (!(ctr_credit && request_credit && !request_send));
    end
  end

endmodule
