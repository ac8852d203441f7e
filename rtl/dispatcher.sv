// Command dispatch, sequence stamps and the eight lane input buses.
module dispatcher (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        engine_id,

  // INGRESS PORT
  input  logic              fabric_up,
  input  logic              cmd_valid,
  input  logic              cmd_taken,
  input  logic              cmd_ready,
  input  logic [51:0]       cmd_page,
  input  logic [12:0]       cmd_len,
  input  logic              cmd_kind,
  output logic              cmd_ready_next,
  input  logic              beat_valid,
  input  logic [2:0]        beat_lane,
  input  logic [255:0]      beat_data,
  input  logic              beat_last,
  input  logic              read_busy,
  output logic              read_load,
  output logic [2:0]        read_lane,
  output logic [51:0]       read_page,
  output logic [12:0]       read_len,
  output logic              read_kind,
  output logic [7:0]        credit_return,

  // KEY COMMIT
  input  logic              cmd_block,
  input  logic              flush_start,
  input  logic              purge_start,
  input  logic              key_start,
  input  logic              seq_load,
  input  logic [63:0]       seq_start,
  input  logic [127:0]      key,
  output logic              pipe_empty,
  output logic              lanes_idle,
  output logic              flush_send_busy,
  output logic              flush_busy,
  output logic              purge_busy,
  output logic              key_busy,

  // COUNTER-TABLE RESPONSES
  input  logic              rsp_valid,
  input  logic [54:0]       rsp_tag,
  input  logic [63:0]       rsp_data,
  input  logic              rsp_error,

  // TRAILER DEPARTURES
  input  logic [7:0]        departure,

  // LANE INPUT BUSES
  output logic [7:0]        in_up,
  output logic [7:0]        in_valid,
  output logic [7:0][1:0]   in_kind,
  output logic [7:0]        in_last,
  output logic [7:0][127:0] in_data,
  input  logic [7:0]        in_credit_data,
  input  logic [7:0]        in_credit_desc,
  input  logic [7:0]        in_credit_key
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] KIND_DESC    = 2'd0;
  localparam logic [1:0] KIND_DATA    = 2'd1;
  localparam logic [1:0] KIND_CTR_RSP = 2'd2;
  localparam logic [1:0] KIND_KEY     = 2'd3;

  localparam logic [2:0] OP_RECORD  = 3'd0;
  localparam logic [2:0] OP_REFUSED = 3'd1;
  localparam logic [2:0] OP_FLUSH   = 3'd2;
  localparam logic [2:0] OP_PURGE   = 3'd3;

  localparam logic [6:0] RECORDS_MAX = 7'd64;
  localparam logic [2:0] DESC_CREDITS = 3'd4;

  // LANE HASH AND LENGTH CHECK
  logic [2:0] cmd_lane;
  logic       cmd_legal;

  always_comb begin
    cmd_lane = 3'd0;
    for (int bit_index = 0; bit_index < 52; bit_index++) begin
      cmd_lane[bit_index % 3] = cmd_lane[bit_index % 3] ^ cmd_page[bit_index];
    end
  end

  assign cmd_legal = (cmd_len[5:0] == 6'd0) && (cmd_len[12:6] != 7'd0) && (!cmd_len[12] || (cmd_len[11:6] == 6'd0));

  // SEQUENCE STAMP
  logic [63:0] sequence_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_next <= 64'd0;
    end else if (seq_load) begin
      sequence_next <= seq_start;
    end else if (cmd_taken) begin
      sequence_next <= sequence_next + 64'd1;
    end
  end

  // COMMAND QUEUE
  // The queue keeps command order for the read requests. Its head is sent as DESC and
  // issued as a read in the same cycle.
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic                         queue_pop;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_lane;
  logic [QUEUE_DEPTH-1:0]       queue_legal;
  logic [QUEUE_DEPTH-1:0]       queue_kind;
  logic [QUEUE_DEPTH-1:0][12:0] queue_len;
  logic [QUEUE_DEPTH-1:0][51:0] queue_page;
  logic [QUEUE_DEPTH-1:0][63:0] queue_seq;
  logic                         head_valid;
  logic [2:0]                   head_lane;
  logic                         head_legal;
  logic [12:0]                  head_len;
  logic [127:0]                 head_desc;
  logic [7:0]                   send_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (cmd_taken) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, cmd_taken} - {2'd0, queue_pop};
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (cmd_taken && (queue_write == 2'(entry))),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (entry_clk)
    );

    logic [2:0]  entry_lane;
    logic        entry_legal;
    logic        entry_kind;
    logic [12:0] entry_len;
    logic [51:0] entry_page;
    logic [63:0] entry_seq;

    always_ff @(posedge entry_clk) begin
      entry_lane  <= cmd_lane;
      entry_legal <= cmd_legal;
      entry_kind  <= cmd_kind;
      entry_len   <= cmd_len;
      entry_page  <= cmd_page;
      entry_seq   <= sequence_next;
    end

    assign queue_lane[entry]  = entry_lane;
    assign queue_legal[entry] = entry_legal;
    assign queue_kind[entry]  = entry_kind;
    assign queue_len[entry]   = entry_len;
    assign queue_page[entry]  = entry_page;
    assign queue_seq[entry]   = entry_seq;
  end

  // HEAD REGISTER
  // The head is a registered copy of entry queue_read, loaded with the entry that will be at
  // the head next cycle, because the eight lane buses lie too far from the queue for a select
  // after queue_read. A command written into that entry comes straight from the pins. The pop
  // arrives late from the lane arbiters, so it selects last, between staying and stepping.
  logic [1:0]  read_step;
  logic        stay_from_command;
  logic        step_from_command;
  logic        head_kind;
  logic [51:0] head_page;
  logic [63:0] head_seq;
  logic [2:0]  stay_lane;
  logic        stay_legal;
  logic        stay_kind;
  logic [12:0] stay_len;
  logic [51:0] stay_page;
  logic [63:0] stay_seq;
  logic [2:0]  step_lane;
  logic        step_legal;
  logic        step_kind;
  logic [12:0] step_len;
  logic [51:0] step_page;
  logic [63:0] step_seq;

  assign read_step         = queue_read + 2'd1;
  assign stay_from_command = cmd_taken && (queue_write == queue_read);
  assign step_from_command = cmd_taken && (queue_write == read_step);

  assign stay_lane  = stay_from_command ? cmd_lane      : head_lane;
  assign stay_legal = stay_from_command ? cmd_legal     : head_legal;
  assign stay_kind  = stay_from_command ? cmd_kind      : head_kind;
  assign stay_len   = stay_from_command ? cmd_len       : head_len;
  assign stay_page  = stay_from_command ? cmd_page      : head_page;
  assign stay_seq   = stay_from_command ? sequence_next : head_seq;

  assign step_lane  = step_from_command ? cmd_lane      : queue_lane[read_step];
  assign step_legal = step_from_command ? cmd_legal     : queue_legal[read_step];
  assign step_kind  = step_from_command ? cmd_kind      : queue_kind[read_step];
  assign step_len   = step_from_command ? cmd_len       : queue_len[read_step];
  assign step_page  = step_from_command ? cmd_page      : queue_page[read_step];
  assign step_seq   = step_from_command ? sequence_next : queue_seq[read_step];

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_lane  <= step_lane;
      head_legal <= step_legal;
      head_kind  <= step_kind;
      head_len   <= step_len;
      head_page  <= step_page;
      head_seq   <= step_seq;
    end else begin
      head_lane  <= stay_lane;
      head_legal <= stay_legal;
      head_kind  <= stay_kind;
      head_len   <= stay_len;
      head_page  <= stay_page;
      head_seq   <= stay_seq;
    end
  end

  head_matches_queue: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid |-> ({head_lane, head_legal, head_kind, head_len, head_page, head_seq} ==
                    {queue_lane[queue_read], queue_legal[queue_read], queue_kind[queue_read],
                     queue_len[queue_read], queue_page[queue_read], queue_seq[queue_read]}));

  assign head_valid = queue_count != 3'd0;
  assign head_desc  = {head_seq, head_page, head_len[11:4] - 8'd1, head_kind, head_legal ? OP_RECORD : OP_REFUSED};

  assign queue_pop = |send_head;
  assign read_load = queue_pop && head_legal;
  assign read_lane = head_lane;
  assign read_page = head_page;
  assign read_len  = head_len;
  assign read_kind = head_kind;

  // COMMAND READY
  // The fast term needs room for every command that may still be taken before the
  // counts are updated. The exact term judges the command held at the pins, which the
  // fabric keeps while ready is low.
  logic [7:0][6:0] inflight;
  logic [7:0]      lane_room;
  logic [7:0]      lane_full;
  logic            ready_fast;
  logic            ready_exact;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_limit
    assign lane_room[lane] = inflight[lane] <= (RECORDS_MAX - 7'd3);
    assign lane_full[lane] = inflight[lane] == RECORDS_MAX;
  end

  assign ready_fast  = (&lane_room) && (({1'b0, queue_count} + {3'd0, cmd_taken} + {3'd0, cmd_ready}) < 4'(QUEUE_DEPTH));
  assign ready_exact = cmd_valid && !cmd_taken && !cmd_ready && (queue_count != 3'(QUEUE_DEPTH)) && !lane_full[cmd_lane];

  assign cmd_ready_next = !cmd_block && (ready_fast || ready_exact);

  // SHARED WAIT REGISTER
  // A beat right behind another to the same lane waits here for one cycle. The two
  // data credits of a lane allow no third beat within that time.
  logic         wait_valid;
  logic [2:0]   wait_lane;
  logic         wait_last;
  logic [255:0] wait_data;
  logic         wait_load;
  logic         wait_clk;
  logic [7:0]   take_wait;
  logic [7:0]   take_port;

  assign wait_load = beat_valid && !take_port[beat_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else if (wait_load) begin
      wait_valid <= 1'b1;
    end else if (|take_wait) begin
      wait_valid <= 1'b0;
    end
  end

  clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (wait_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_lane <= beat_lane;
    wait_last <= beat_last;
    wait_data <= beat_data;
  end

  // LANE BUSES
  logic [7:0] flush_pending;
  logic [7:0] purge_pending;
  logic [7:0] key_pending;
  logic [7:0] key_upper;
  logic [7:0] key_credit;
  logic [7:0] desc_home;
  logic [7:0] flush_waiting;
  logic [7:0] lane_empty;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_bus
    logic         beat_held;
    logic         beat_upper;
    logic         beat_store_last;
    logic [255:0] beat_store;
    logic         beat_free;
    logic         beat_clk;
    logic         rsp_held;
    logic         rsp_load;
    logic [127:0] rsp_payload;
    logic         rsp_clk;
    logic [2:0]   desc_credit;
    logic [1:0]   data_owed;
    logic [2:0]   flush_wait;
    logic         credit_data_seen;
    logic         credit_desc_seen;
    logic         credit_key_seen;
    logic         departure_seen;
    logic         lane_quiet;
    logic         data_coming;
    logic         desc_free;
    logic         send_beat_upper;
    logic         send_key_upper;
    logic         send_beat_lower;
    logic         send_response;
    logic         send_key_lower;
    logic         send_flush;
    logic         send_purge;
    logic         send_desc;
    logic         send_any;
    logic [1:0]   bus_kind_next;
    logic         bus_last_next;
    logic [127:0] bus_data_next;
    logic         bus_clk;
    logic [127:0] bus_data;

    // beat holding register
    assign beat_free       = !beat_held || beat_upper;
    assign take_wait[lane] = wait_valid && (wait_lane == 3'(lane)) && beat_free;
    assign take_port[lane] = beat_valid && (beat_lane == 3'(lane)) && beat_free && !(wait_valid && (wait_lane == 3'(lane)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_held  <= 1'b0;
        beat_upper <= 1'b0;
      end else if (take_wait[lane] || take_port[lane]) begin
        beat_held  <= 1'b1;
        beat_upper <= 1'b0;
      end else if (send_beat_upper) begin
        beat_held  <= 1'b0;
        beat_upper <= 1'b0;
      end else if (send_beat_lower) begin
        beat_upper <= 1'b1;
      end
    end

    clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (take_wait[lane] || take_port[lane]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (beat_clk)
    );

    // The gate only opens with the lane's beat register free, so the select needs only the wait register.
    always_ff @(posedge beat_clk) begin
      if (wait_valid && (wait_lane == 3'(lane))) begin
        beat_store      <= wait_data;
        beat_store_last <= wait_last;
      end else begin
        beat_store      <= beat_data;
        beat_store_last <= beat_last;
      end
    end

    // counter response holding register
    // A second response for the lane before the first has left replaces it. Only a
    // stale response from before a core reset can do that, and the lane drops it.
    assign rsp_load = rsp_valid && (rsp_tag[54:52] == 3'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_held <= 1'b0;
      end else if (rsp_load) begin
        rsp_held <= 1'b1;
      end else if (send_response) begin
        rsp_held <= 1'b0;
      end
    end

    clock_gate u_rsp_gate (
      .clk       (clk),
      .enable    (rsp_load),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      rsp_payload <= {rsp_data, rsp_error, 8'd0, rsp_tag};
    end

    // arbitration, data first
    assign lane_quiet      = !beat_held && !key_upper[lane];
    assign data_coming     = (beat_valid && (beat_lane == 3'(lane))) || (wait_valid && (wait_lane == 3'(lane)));
    assign send_beat_upper = beat_held && beat_upper;
    assign send_key_upper  = key_upper[lane];
    assign send_beat_lower = beat_held && !beat_upper && !key_upper[lane];
    assign send_response   = lane_quiet && rsp_held;
    assign send_key_lower  = lane_quiet && !rsp_held && key_pending[lane] && key_credit[lane] && !data_coming;
    assign desc_free       = lane_quiet && !rsp_held && !send_key_lower && (desc_credit != 3'd0);
    assign send_flush      = desc_free && flush_pending[lane];
    assign send_purge      = desc_free && !flush_pending[lane] && purge_pending[lane];
    assign send_head[lane] = desc_free && !flush_pending[lane] && !purge_pending[lane] && head_valid &&
                             (head_lane == 3'(lane)) && (!head_legal || !read_busy);
    assign send_desc       = send_flush || send_purge || send_head[lane];
    assign send_any        = send_beat_upper || send_key_upper || send_beat_lower || send_response ||
                             send_key_lower || send_desc;

    always_comb begin
      bus_kind_next = KIND_DESC;
      bus_last_next = 1'b1;
      bus_data_next = head_desc;
      if (send_beat_upper) begin
        bus_kind_next = KIND_DATA;
        bus_last_next = beat_store_last;
        bus_data_next = beat_store[255:128];
      end else if (send_key_upper) begin
        bus_kind_next = KIND_KEY;
        bus_data_next = {126'd0, engine_id};
      end else if (send_beat_lower) begin
        bus_kind_next = KIND_DATA;
        bus_last_next = 1'b0;
        bus_data_next = beat_store[127:0];
      end else if (send_response) begin
        bus_kind_next = KIND_CTR_RSP;
        bus_data_next = rsp_payload;
      end else if (send_key_lower) begin
        bus_kind_next = KIND_KEY;
        bus_last_next = 1'b0;
        bus_data_next = key;
      end else if (send_flush) begin
        bus_data_next = {125'd0, OP_FLUSH};
      end else if (send_purge) begin
        bus_data_next = {125'd0, OP_PURGE};
      end
    end

    // lane bus register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_up[lane]    <= 1'b0;
        in_valid[lane] <= 1'b0;
        in_kind[lane]  <= KIND_DESC;
        in_last[lane]  <= 1'b0;
      end else begin
        in_up[lane]    <= 1'b1;
        in_valid[lane] <= send_any;
        if (send_any) begin
          in_kind[lane] <= bus_kind_next;
          in_last[lane] <= bus_last_next;
        end
      end
    end

    clock_gate u_bus_gate (
      .clk       (clk),
      .enable    (send_any),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_data <= bus_data_next;
    end

    assign in_data[lane] = bus_data;

    // credits and lane requests
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_data_seen    <= 1'b0;
        credit_desc_seen    <= 1'b0;
        credit_key_seen     <= 1'b0;
        departure_seen      <= 1'b0;
        desc_credit         <= 3'd0;
        key_credit[lane]    <= 1'b0;
        data_owed           <= 2'd0;
        flush_pending[lane] <= 1'b0;
        purge_pending[lane] <= 1'b0;
        key_pending[lane]   <= 1'b0;
        key_upper[lane]     <= 1'b0;
        flush_wait          <= 3'd0;
        inflight[lane]      <= 7'd0;
      end else begin
        credit_data_seen <= in_credit_data[lane];
        credit_desc_seen <= in_credit_desc[lane];
        credit_key_seen  <= in_credit_key[lane];
        departure_seen   <= departure[lane];
        desc_credit      <= desc_credit + {2'd0, credit_desc_seen} - {2'd0, send_desc};
        data_owed        <= data_owed + {1'b0, credit_data_seen} - {1'b0, credit_return[lane]};
        key_upper[lane]  <= send_key_lower;
        inflight[lane]   <= inflight[lane] + {6'd0, cmd_taken && (cmd_lane == 3'(lane))} - {6'd0, departure_seen};
        if (credit_key_seen) begin
          key_credit[lane] <= 1'b1;
        end else if (send_key_lower) begin
          key_credit[lane] <= 1'b0;
        end
        if (flush_start) begin
          flush_pending[lane] <= 1'b1;
        end else if (send_flush) begin
          flush_pending[lane] <= 1'b0;
        end
        if (purge_start) begin
          purge_pending[lane] <= 1'b1;
        end else if (send_purge) begin
          purge_pending[lane] <= 1'b0;
        end
        if (key_start) begin
          key_pending[lane] <= 1'b1;
        end else if (send_key_lower) begin
          key_pending[lane] <= 1'b0;
        end
        // Credits return in descriptor order, so the flush is done when every
        // descriptor sent before it, and the flush itself, has returned its credit.
        if (send_flush) begin
          flush_wait <= 3'd5 - desc_credit - {2'd0, credit_desc_seen};
        end else if (credit_desc_seen && (flush_wait != 3'd0)) begin
          flush_wait <= flush_wait - 3'd1;
        end
      end
    end

    assign credit_return[lane] = fabric_up && (data_owed != 2'd0);
    assign desc_home[lane]     = desc_credit == DESC_CREDITS;
    assign flush_waiting[lane] = flush_wait != 3'd0;
    assign lane_empty[lane]    = inflight[lane] == 7'd0;
  end

  // STATUS FOR THE COMMIT SEQUENCE
  logic pipe_empty_now;

  assign pipe_empty_now = !cmd_ready && !cmd_taken && (queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_empty      <= 1'b0;
      lanes_idle      <= 1'b0;
      flush_send_busy <= 1'b1;
      flush_busy      <= 1'b1;
      purge_busy      <= 1'b1;
      key_busy        <= 1'b1;
    end else begin
      pipe_empty      <= pipe_empty_now;
      lanes_idle      <= pipe_empty_now && (&lane_empty);
      flush_send_busy <= flush_start || (|flush_pending);
      flush_busy      <= flush_start || (|flush_pending) || (|flush_waiting);
      purge_busy      <= purge_start || (|purge_pending) || !(&desc_home);
      key_busy        <= key_start || (|key_pending) || (|key_upper) || !(&key_credit);
    end
  end

endmodule
