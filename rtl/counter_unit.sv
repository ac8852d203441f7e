// Counter cache with lookup, miss, flush and purge, one operation at a time, and the record queue behind it.
module counter_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         cache_ready,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_done,

  // COUNTER TABLE
  input  logic         response_valid,
  input  logic [127:0] response_data,
  output logic         request_valid,
  output logic         request_write,
  output logic [51:0]  request_page,
  output logic [63:0]  request_counter,
  input  logic         request_taken,

  // RECORD QUEUE, PAD SIDE
  output logic         pad_record_valid,
  output logic [63:0]  pad_record_counter,
  output logic [51:0]  pad_record_id,
  output logic         pad_record_kind,
  output logic [7:0]   pad_record_last_block,
  output logic [1:0]   pad_record_status,
  input  logic         pad_record_take,

  // RECORD QUEUE, CIPHER SIDE
  output logic         cipher_record_valid,
  output logic [63:0]  cipher_record_sequence,
  output logic [63:0]  cipher_record_counter,
  output logic [51:0]  cipher_record_id,
  output logic         cipher_record_kind,
  output logic [7:0]   cipher_record_last_block,
  output logic [1:0]   cipher_record_status,
  input  logic         cipher_record_done
);

  localparam logic [2:0] OP_RECORD = 3'd0;
  localparam logic [2:0] OP_REFUSED = 3'd1;
  localparam logic [2:0] OP_FLUSH = 3'd2;
  localparam logic [2:0] OP_PURGE = 3'd3;

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_TABLE_ERROR = 2'd2;
  localparam logic [1:0] STATUS_EXHAUSTED = 2'd3;

  // DESCRIPTOR FIELDS
  logic [63:0] desc_sequence;
  logic [51:0] desc_id;
  logic [7:0]  desc_last_block;
  logic        desc_kind;
  logic [2:0]  desc_operation;

  assign desc_sequence = desc_data[127:64];
  assign desc_id = desc_data[63:12];
  assign desc_last_block = desc_data[11:4];
  assign desc_kind = desc_data[3];
  assign desc_operation = desc_data[2:0];

  // STATE
  typedef enum logic [3:0] {
    CLEAR,          // write every entry invalid
    IDLE,
    READ,           // SRAM read in flight
    CAPTURE,        // SRAM output registered
    COMPARE,        // tag compare and increment registered
    UPDATE,         // write back and emit, or start a miss or a write-back
    VICTIM_REQUEST,
    VICTIM_WAIT,
    FILL_REQUEST,
    FILL_WAIT,
    CLEAN,          // flush: write the entry back clean
    NEXT            // flush: step to the next entry
  } state_t;

  state_t      state;
  logic [7:0]  index;
  logic        walking;        // flush or purge in progress
  logic        purging;
  logic        entry_valid;
  logic        entry_dirty;
  logic [51:0] entry_page;
  logic [63:0] entry_counter;
  logic        hit;
  logic        exhausted;
  logic [63:0] counter_next;

  // RECORD QUEUE CONTROL
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_pad_pointer;
  logic [1:0]  queue_cipher_pointer;
  logic        queue_full;
  logic        emit;
  logic [1:0]  emit_status;

  assign queue_full = queue_write_pointer == {~queue_cipher_pointer[1], queue_cipher_pointer[0]};

  // RESPONSE MATCH
  // Only the page bits of the tag are compared, because the lane does not know its own index.
  logic        response_match;
  logic        response_error;
  logic [63:0] response_counter;

  assign response_counter = response_data[127:64];
  assign response_error = response_data[63];
  assign response_match = response_valid & (response_data[51:0] == entry_page)
                        & ((state == VICTIM_WAIT) | (state == FILL_WAIT));

  // SRAM
  logic         ram_enable;
  logic         ram_write;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;
  logic         write_increment;

  assign write_increment = (state == UPDATE) & ~exhausted;
  assign ram_enable = (state == CLEAR) | (state == READ) | (state == CLEAN)
                    | ((state == UPDATE) & ~walking & hit);
  assign ram_write = state != READ;
  assign ram_write_data = {
    state != CLEAR,
    write_increment | ((state == UPDATE) & entry_dirty),
    10'd0,
    entry_page,
    write_increment ? counter_next : entry_counter
  };

  counter_cache_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (index),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // CONTROL
  assign request_valid = (state == VICTIM_REQUEST) | (state == FILL_REQUEST);
  assign request_write = state == VICTIM_REQUEST;
  assign request_page = entry_page;
  assign request_counter = request_write ? entry_counter : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= CLEAR;
      index       <= 8'd0;
      walking     <= 1'b0;
      purging     <= 1'b0;
      cache_ready <= 1'b0;
      desc_done   <= 1'b0;
      emit        <= 1'b0;
      emit_status <= STATUS_GOOD;
    end else begin
      desc_done <= 1'b0;
      emit      <= 1'b0;
      case (state)
        CLEAR: begin
          index <= index + 8'd1;
          if (index == 8'd255) begin
            state       <= IDLE;
            cache_ready <= 1'b1;
            desc_done   <= purging;
            purging     <= 1'b0;
          end
        end

        IDLE: begin
          if (desc_valid && !desc_done) begin
            case (desc_operation)
              OP_RECORD: begin
                if (!queue_full && !emit) begin
                  index <= desc_id[7:0];
                  state <= READ;
                end
              end
              OP_REFUSED: begin
                if (!queue_full && !emit) begin
                  emit        <= 1'b1;
                  emit_status <= STATUS_REFUSED;
                  desc_done   <= 1'b1;
                end
              end
              OP_FLUSH,
              OP_PURGE: begin
                index   <= 8'd0;
                walking <= 1'b1;
                purging <= desc_operation == OP_PURGE;
                state   <= READ;
              end
              default: begin
                desc_done <= 1'b1;
              end
            endcase
          end
        end

        READ: begin
          state <= CAPTURE;
        end

        CAPTURE: begin
          state <= COMPARE;
        end

        COMPARE: begin
          state <= UPDATE;
        end

        UPDATE: begin
          if (walking) begin
            state <= (entry_valid && entry_dirty) ? VICTIM_REQUEST : NEXT;
          end else if (hit) begin
            emit        <= 1'b1;
            emit_status <= exhausted ? STATUS_EXHAUSTED : STATUS_GOOD;
            desc_done   <= 1'b1;
            state       <= IDLE;
          end else begin
            state <= (entry_valid && entry_dirty) ? VICTIM_REQUEST : FILL_REQUEST;
          end
        end

        VICTIM_REQUEST: begin
          if (request_taken) begin
            state <= VICTIM_WAIT;
          end
        end

        VICTIM_WAIT: begin
          if (response_match) begin
            if (walking) begin
              state <= response_error ? NEXT : CLEAN;
            end else if (response_error) begin
              emit        <= 1'b1;
              emit_status <= STATUS_TABLE_ERROR;
              desc_done   <= 1'b1;
              state       <= IDLE;
            end else begin
              state <= FILL_REQUEST;
            end
          end
        end

        FILL_REQUEST: begin
          if (request_taken) begin
            state <= FILL_WAIT;
          end
        end

        FILL_WAIT: begin
          if (response_match) begin
            if (response_error) begin
              emit        <= 1'b1;
              emit_status <= STATUS_TABLE_ERROR;
              desc_done   <= 1'b1;
              state       <= IDLE;
            end else begin
              state <= COMPARE;
            end
          end
        end

        CLEAN: begin
          state <= NEXT;
        end

        NEXT: begin
          index <= index + 8'd1;
          if (index == 8'd255) begin
            walking <= 1'b0;
            if (purging) begin
              state <= CLEAR;
            end else begin
              desc_done <= 1'b1;
              state     <= IDLE;
            end
          end else begin
            state <= READ;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // WORKING ENTRY
  // The SRAM output is registered before the compare because of its long clock-to-output time.
  // A miss moves the page into the working entry, so requests and response matching read one register.
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      entry_valid   <= ram_read_data[127];
      entry_dirty   <= ram_read_data[126];
      entry_page    <= ram_read_data[115:64];
      entry_counter <= ram_read_data[63:0];
    end else if ((state == UPDATE) && !walking && !hit && !(entry_valid && entry_dirty)) begin
      entry_page <= desc_id;
    end else if ((state == VICTIM_WAIT) && response_match && !walking && !response_error) begin
      entry_page <= desc_id;
    end else if ((state == FILL_WAIT) && response_match && !response_error) begin
      entry_valid   <= 1'b1;
      entry_dirty   <= 1'b0;
      entry_counter <= response_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      hit          <= entry_valid & (entry_page == desc_id);
      exhausted    <= &entry_counter;
      counter_next <= entry_counter + 64'd1;
    end
  end

  // RECORD QUEUE
  // The pad generator takes an entry first and the cipher path frees it, so the cipher side never passes the pad side.
  logic [1:0]   queue_write;
  logic [1:0]   queue_clock;
  logic [63:0]  queue_sequence [2];
  logic [63:0]  queue_counter [2];
  logic [51:0]  queue_id [2];
  logic         queue_kind [2];
  logic [7:0]   queue_last_block [2];
  logic [1:0]   queue_status [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer  <= 2'd0;
      queue_pad_pointer    <= 2'd0;
      queue_cipher_pointer <= 2'd0;
    end else begin
      if (emit) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (pad_record_take) begin
        queue_pad_pointer <= queue_pad_pointer + 2'd1;
      end
      if (cipher_record_done) begin
        queue_cipher_pointer <= queue_cipher_pointer + 2'd1;
      end
    end
  end

  // The descriptor stays at the head of its queue until desc_done, one cycle after the entry is written.
  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    assign queue_write[entry] = emit & (queue_write_pointer[0] == entry);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_write[entry]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (queue_clock[entry])
    );

    logic [63:0] stored_sequence;
    logic [63:0] stored_counter;
    logic [51:0] stored_id;
    logic        stored_kind;
    logic [7:0]  stored_last_block;
    logic [1:0]  stored_status;

    always_ff @(posedge queue_clock[entry]) begin
      stored_sequence   <= desc_sequence;
      stored_counter    <= counter_next;
      stored_id         <= desc_id;
      stored_kind       <= desc_kind;
      stored_last_block <= desc_last_block;
      stored_status     <= emit_status;
    end

    assign queue_sequence[entry] = stored_sequence;
    assign queue_counter[entry] = stored_counter;
    assign queue_id[entry] = stored_id;
    assign queue_kind[entry] = stored_kind;
    assign queue_last_block[entry] = stored_last_block;
    assign queue_status[entry] = stored_status;
  end

  assign pad_record_valid = queue_pad_pointer != queue_write_pointer;
  assign pad_record_counter = queue_counter[queue_pad_pointer[0]];
  assign pad_record_id = queue_id[queue_pad_pointer[0]];
  assign pad_record_kind = queue_kind[queue_pad_pointer[0]];
  assign pad_record_last_block = queue_last_block[queue_pad_pointer[0]];
  assign pad_record_status = queue_status[queue_pad_pointer[0]];

  assign cipher_record_valid = queue_cipher_pointer != queue_pad_pointer;
  assign cipher_record_sequence = queue_sequence[queue_cipher_pointer[0]];
  assign cipher_record_counter = queue_counter[queue_cipher_pointer[0]];
  assign cipher_record_id = queue_id[queue_cipher_pointer[0]];
  assign cipher_record_kind = queue_kind[queue_cipher_pointer[0]];
  assign cipher_record_last_block = queue_last_block[queue_cipher_pointer[0]];
  assign cipher_record_status = queue_status[queue_cipher_pointer[0]];

  // OPERATION RULES
  // Checks start at the first reset, because the state before it is random
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      known_operation: assert (!(state == IDLE && desc_valid && desc_operation[2]));
      queue_overflow: assert (!(emit && queue_full));
    end
  end

endmodule
