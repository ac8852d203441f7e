// Key staging, the commit and flush sequences, and the core side of the register handshakes.
module key_commit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         axil_reset_n,    // synchronized reset of the register block

  // REGISTER BLOCK
  input  logic         commit_req,
  input  logic         flush_req,
  input  logic [127:0] cfg_key,
  input  logic [63:0]  cfg_table_base,
  input  logic [63:0]  cfg_seq_start,
  output logic         commit_ack,
  output logic         flush_ack,
  output logic         ready,
  output logic         commit_busy,
  output logic         flush_active,
  output logic         event_req,
  output logic [2:0]   event_data,      // table error, counter exhausted, length error
  input  logic         event_ack,

  // STATUS EVENTS
  input  logic         length_error,
  input  logic         counter_exhausted,
  input  logic         trailer_table_error,
  input  logic         response_table_error,

  // DISPATCHER
  output logic         cmd_block,
  output logic         flush_start,
  output logic         purge_start,
  output logic         key_start,
  output logic         seq_load,
  output logic [63:0]  seq_start,
  output logic [127:0] key,
  output logic [63:0]  table_base,
  input  logic         pipe_empty,
  input  logic         lanes_idle,
  input  logic         flush_send_busy,
  input  logic         flush_busy,
  input  logic         purge_busy,
  input  logic         key_busy
);

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_DRAIN,
    COMMIT_PURGE,
    COMMIT_KEY
  } commit_state_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SEND,
    FLUSH_WAIT
  } flush_state_t;

  commit_state_t commit_state;
  flush_state_t  flush_state;
  logic          axil_up;
  logic [1:0]    commit_settle;
  logic [1:0]    flush_settle;
  logic          commit_settled;
  logic          flush_settled;
  logic          commit_take;
  logic          flush_take;
  logic          switch_now;
  logic          flush_blocking;
  logic [63:0]   staged_table_base;
  logic          staging_clk;
  logic          base_clk;
  logic [2:0]    event_seen;
  logic [2:0]    event_pending;
  logic [2:0]    event_all;

  // Each wait state looks at the dispatcher's registered status only from its third
  // cycle on, after the request it raised has reached that status.
  assign commit_settled = commit_settle[1];
  assign flush_settled  = flush_settle[1];

  assign commit_take = (commit_state == COMMIT_IDLE) && commit_req && !commit_ack && axil_up;
  assign flush_take  = (flush_state == FLUSH_IDLE) && flush_req && !flush_ack && axil_up;
  assign switch_now  = (commit_state == COMMIT_PURGE) && commit_settled && !purge_busy;

  assign cmd_block = !ready || commit_busy || flush_blocking;

  // OTHER DOMAIN RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_up <= 1'b0;
    end else begin
      axil_up <= axil_reset_n;
    end
  end

  // COMMIT SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state  <= COMMIT_IDLE;
      commit_settle <= 2'd0;
      commit_ack    <= 1'b0;
      commit_busy   <= 1'b0;
      ready         <= 1'b0;
      purge_start   <= 1'b0;
      key_start     <= 1'b0;
      seq_load      <= 1'b0;
    end else begin
      purge_start <= 1'b0;
      key_start   <= 1'b0;
      seq_load    <= 1'b0;
      if (commit_settle != 2'd3) begin
        commit_settle <= commit_settle + 2'd1;
      end
      if (commit_ack && !commit_req) begin
        commit_ack <= 1'b0;
      end
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_take) begin
            commit_state  <= COMMIT_DRAIN;
            commit_settle <= 2'd0;
            commit_ack    <= 1'b1;
            commit_busy   <= 1'b1;
            ready         <= 1'b0;
          end
        end
        COMMIT_DRAIN: begin
          if (commit_settled && lanes_idle) begin
            commit_state  <= COMMIT_PURGE;
            commit_settle <= 2'd0;
            purge_start   <= 1'b1;
          end
        end
        COMMIT_PURGE: begin
          if (switch_now) begin
            commit_state  <= COMMIT_KEY;
            commit_settle <= 2'd0;
            key_start     <= 1'b1;
            seq_load      <= 1'b1;
          end
        end
        default: begin
          if (commit_settled && !key_busy) begin
            commit_state <= COMMIT_IDLE;
            commit_busy  <= 1'b0;
            ready        <= 1'b1;
          end
        end
      endcase
    end
  end

  // STAGING REGISTERS
  // The staged copy is owned here until every lane has its key, so an AXI4-Lite reset
  // during the drain cannot change the key that the lanes load.
  clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (commit_take),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      key <= 128'd0;
    end else begin
      key <= cfg_key;
    end
  end

  always_ff @(posedge staging_clk) begin
    staged_table_base <= cfg_table_base;
    seq_start         <= cfg_seq_start;
  end

  // ACTIVE TABLE BASE
  // The old base stays in use through the purge write-back.
  clock_gate u_base_gate (
    .clk       (clk),
    .enable    (switch_now),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    table_base <= staged_table_base;
  end

  // FLUSH SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state    <= FLUSH_IDLE;
      flush_settle   <= 2'd0;
      flush_ack      <= 1'b0;
      flush_active   <= 1'b0;
      flush_blocking <= 1'b0;
      flush_start    <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      if (flush_settle != 2'd3) begin
        flush_settle <= flush_settle + 2'd1;
      end
      if (flush_ack && !flush_req) begin
        flush_ack <= 1'b0;
      end
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_take) begin
            flush_state    <= FLUSH_DRAIN;
            flush_settle   <= 2'd0;
            flush_ack      <= 1'b1;
            flush_active   <= 1'b1;
            flush_blocking <= 1'b1;
          end
        end
        FLUSH_DRAIN: begin
          if (flush_settled && pipe_empty) begin
            flush_state  <= FLUSH_SEND;
            flush_settle <= 2'd0;
            flush_start  <= 1'b1;
          end
        end
        FLUSH_SEND: begin
          if (flush_settled && !flush_send_busy) begin
            flush_state    <= FLUSH_WAIT;
            flush_settle   <= 2'd0;
            flush_blocking <= 1'b0;
          end
        end
        default: begin
          if (flush_settled && !flush_busy) begin
            flush_state  <= FLUSH_IDLE;
            flush_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // STATUS EVENTS
  // Events wait as a level for the register block's acknowledge. While that block is
  // in reset they are dropped, so nothing older than its reset reaches the sticky bits.
  assign event_all = event_pending | event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen    <= 3'd0;
      event_pending <= 3'd0;
      event_req     <= 1'b0;
      event_data    <= 3'd0;
    end else begin
      event_seen <= {length_error, counter_exhausted, trailer_table_error || response_table_error};
      if (!axil_up) begin
        event_pending <= 3'd0;
        event_req     <= 1'b0;
      end else if (!event_req && !event_ack && (event_all != 3'd0)) begin
        event_pending <= 3'd0;
        event_req     <= 1'b1;
        event_data    <= event_all;
      end else begin
        event_pending <= event_all;
        if (event_req && event_ack) begin
          event_req <= 1'b0;
        end
      end
    end
  end

endmodule
