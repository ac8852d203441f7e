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

  localparam int READ_DEPTH      = 4;
  localparam int LANE_DEPTH      = 16;
  localparam int LANE_POINTER_BITS = $clog2(LANE_DEPTH);
  localparam int LANE_COUNT_BITS   = $clog2(LANE_DEPTH + 1);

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

  // READ QUEUE
  // Reads leave in command order, apart from the lane queues, so a lane that is slow to take
  // descriptors holds back no other lane.
  logic [1:0]                   read_write;
  logic [1:0]                   read_read;
  logic [2:0]                   read_count;
  logic                         read_push;
  logic                         read_pop;
  logic [READ_DEPTH-1:0][2:0]   read_entry_lane;
  logic [READ_DEPTH-1:0][51:0]  read_entry_page;
  logic [READ_DEPTH-1:0][12:0]  read_entry_len;
  logic [READ_DEPTH-1:0]        read_entry_kind;

  assign read_push = cmd_taken && cmd_legal;
  assign read_pop  = (read_count != 3'd0) && !read_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write <= 2'd0;
      read_read  <= 2'd0;
      read_count <= 3'd0;
    end else begin
      if (read_push) begin
        read_write <= read_write + 2'd1;
      end
      if (read_pop) begin
        read_read <= read_read + 2'd1;
      end
      read_count <= read_count + {2'd0, read_push} - {2'd0, read_pop};
    end
  end

  for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : read_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (read_push && (read_write == 2'(entry))),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (slot_clk)
    );

    logic [2:0]  slot_lane;
    logic [51:0] slot_page;
    logic [12:0] slot_len;
    logic        slot_kind;

    always_ff @(posedge slot_clk) begin
      slot_lane <= cmd_lane;
      slot_page <= cmd_page;
      slot_len  <= cmd_len;
      slot_kind <= cmd_kind;
    end

    assign read_entry_lane[entry] = slot_lane;
    assign read_entry_page[entry] = slot_page;
    assign read_entry_len[entry]  = slot_len;
    assign read_entry_kind[entry] = slot_kind;
  end

  assign read_load = read_pop;
  assign read_lane = read_entry_lane[read_read];
  assign read_page = read_entry_page[read_read];
  assign read_len  = read_entry_len[read_read];
  assign read_kind = read_entry_kind[read_read];

  // SEQUENCE RECOVERY
  // Lane queues keep the low ten bits of a sequence number. Every command taken after a queued
  // one is still in flight, because trailers leave in sequence order, so at most 512 numbers
  // lie between the two, the low bits wrap at most once in between, and the high bits are those
  // of sequence_next or one less.
  logic [63:10] sequence_high_previous;
  logic         sequence_wrap;

  assign sequence_wrap = cmd_taken && !seq_load && (&sequence_next[9:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_high_previous <= '1;
    end else if (seq_load) begin
      sequence_high_previous <= seq_start[63:10] - 54'd1;
    end else if (cmd_taken && (&sequence_next[9:0])) begin
      sequence_high_previous <= sequence_next[63:10];
    end
  end

  // LANE QUEUE WRITE STAGE
  // A taken command enters its lane's queue one cycle later, from registers of its own, so that
  // the page hash lies between the port registers and this stage, and the lane decode between
  // this stage and the queue slots' clock gates and the queue heads. The stage holds at most one
  // command, and the counts below include it.
  logic        push_valid;
  logic [2:0]  push_lane;
  logic [71:0] push_entry;
  logic        push_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= cmd_taken;
    end
  end

  // Loaded every cycle and used only with push_valid, like the port registers before them.
  always_ff @(posedge clk) begin
    push_lane  <= cmd_lane;
    push_entry <= {cmd_page, sequence_next[9:0], cmd_len[11:4] - 8'd1, cmd_kind, cmd_legal};
    push_wrap  <= sequence_wrap;
  end

  // COMMAND READY
  // The fast term needs room for every command that may still be taken before the counts are
  // updated: the one in the write stage, the one taken at the port, the one at the pins and the
  // next. The exact term judges the command held at the pins, which the fabric keeps while
  // ready is low, against counts that include the write stage.
  logic [7:0][6:0]              inflight;
  logic [7:0][LANE_COUNT_BITS-1:0] lane_waiting;
  logic [7:0]                   lane_room;
  logic [7:0]                   lane_full;
  logic [7:0]                   lane_pushing;
  logic                         ready_fast;
  logic                         ready_exact;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_limit
    assign lane_pushing[lane] = push_valid && (push_lane == 3'(lane));
    assign lane_room[lane] = (inflight[lane] <= (RECORDS_MAX - 7'd4)) &&
                             (lane_waiting[lane] <= LANE_COUNT_BITS'(LANE_DEPTH - 4));
    assign lane_full[lane] = ((inflight[lane] + 7'(lane_pushing[lane])) == RECORDS_MAX) ||
                             ((lane_waiting[lane] + LANE_COUNT_BITS'(lane_pushing[lane])) ==
                              LANE_COUNT_BITS'(LANE_DEPTH));
  end

  assign ready_fast  = (&lane_room) && (({1'b0, read_count} + {3'd0, cmd_taken} + {3'd0, cmd_ready}) < 4'(READ_DEPTH));
  assign ready_exact = cmd_valid && !cmd_taken && !cmd_ready && (read_count != 3'(READ_DEPTH)) && !lane_full[cmd_lane];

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

  wait_register_single: assert property (@(posedge clk) disable iff (!rst_n)
    !(wait_load && wait_valid && !(|take_wait)));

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
    logic [LANE_POINTER_BITS-1:0]  queue_write;
    logic [LANE_POINTER_BITS-1:0]  queue_read;
    logic                          queue_push;
    logic                          queue_pop;
    logic [LANE_DEPTH-1:0][71:0]   queue_entry;
    logic [71:0]                   queue_head;
    logic [51:0]                   head_page;
    logic [9:0]                    head_sequence_low;
    logic [7:0]                    head_size;
    logic                          head_kind;
    logic                          head_legal;
    logic [63:10]                  head_sequence_high;
    logic [127:0]                  head_desc;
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
    logic         send_head;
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

    // lane queue
    // Each entry keeps a flag of its own that says whether the low sequence bits have wrapped
    // since it was written, so that the high bits come from a register select at send.
    logic [LANE_DEPTH-1:0]         queue_wrapped;
    logic [LANE_DEPTH-1:0]         read_next;
    logic [71:0]                   command_entry;

    assign queue_push    = lane_pushing[lane];
    assign queue_pop     = send_head;
    assign command_entry = push_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write        <= '0;
        queue_read         <= '0;
        read_next          <= LANE_DEPTH'(2);
        lane_waiting[lane] <= '0;
      end else begin
        if (queue_push) begin
          queue_write <= queue_write + 1'b1;
        end
        if (queue_pop) begin
          queue_read <= queue_read + 1'b1;
          read_next  <= {read_next[LANE_DEPTH-2:0], read_next[LANE_DEPTH-1]};
        end
        lane_waiting[lane] <= lane_waiting[lane] + LANE_COUNT_BITS'(queue_push) - LANE_COUNT_BITS'(queue_pop);
      end
    end

    for (genvar entry = 0; entry < LANE_DEPTH; entry++) begin : queue_slot
      logic slot_clk;
      logic slot_write;

      assign slot_write = queue_push && (queue_write == LANE_POINTER_BITS'(entry));

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_write),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .gated_clk (slot_clk)
      );

      logic [71:0] slot_command;

      always_ff @(posedge slot_clk) begin
        slot_command <= command_entry;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_wrapped[entry] <= 1'b0;
        end else if (slot_write) begin
          queue_wrapped[entry] <= push_wrap || sequence_wrap;
        end else if (sequence_wrap) begin
          queue_wrapped[entry] <= 1'b1;
        end
      end

      assign queue_entry[entry] = slot_command;
    end

    // lane queue head
    // The head is a register of its own, loaded with the entry that will be at the head next
    // cycle, so that the lane bus sees a register and not a select after the read pointer. A
    // command written into that entry comes straight from the write stage, and the late pop
    // selects last.
    logic        stay_from_command;
    logic        step_from_command;
    logic [71:0] step_entry;
    logic        step_wrapped;
    logic        head_wrapped;

    assign stay_from_command = queue_push && (queue_write == queue_read);
    assign step_from_command = queue_push && (queue_write == queue_read + 1'b1);

    always_comb begin
      step_entry   = '0;
      step_wrapped = 1'b0;
      for (int entry = 0; entry < LANE_DEPTH; entry++) begin
        step_entry   = step_entry | (queue_entry[entry] & {72{read_next[entry]}});
        step_wrapped = step_wrapped | (queue_wrapped[entry] & read_next[entry]);
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop) begin
        queue_head   <= step_from_command ? command_entry : step_entry;
        head_wrapped <= (step_from_command ? push_wrap : step_wrapped) || sequence_wrap;
      end else begin
        queue_head   <= stay_from_command ? command_entry : queue_head;
        head_wrapped <= (stay_from_command ? push_wrap : head_wrapped) || sequence_wrap;
      end
    end

    lane_head_matches_queue: assert property (@(posedge clk) disable iff (!rst_n)
      (lane_waiting[lane] != '0) |->
        ({queue_head, head_wrapped} == {queue_entry[queue_read], queue_wrapped[queue_read]}));

    assign head_sequence_high = head_wrapped ? sequence_high_previous : sequence_next[63:10];
    assign {head_page, head_sequence_low, head_size, head_kind, head_legal} = queue_head;
    assign head_desc = {head_sequence_high, head_sequence_low, head_page, head_size, head_kind,
                        head_legal ? OP_RECORD : OP_REFUSED};

    lane_queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
      !(queue_push && !queue_pop && (lane_waiting[lane] == LANE_COUNT_BITS'(LANE_DEPTH))));

    // counter response holding register
    // The counter-table port passes on only the response that the lane awaits, and the lane
    // sends no other request before this one has reached it, so nothing can overwrite it.
    lane_response_single: assert property (@(posedge clk) disable iff (!rst_n)
      !(rsp_load && rsp_held && !send_response));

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
    assign send_head       = desc_free && !flush_pending[lane] && !purge_pending[lane] &&
                             (lane_waiting[lane] != '0);
    assign send_desc       = send_flush || send_purge || send_head;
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
        inflight[lane]   <= inflight[lane] + {6'd0, lane_pushing[lane]} - {6'd0, departure_seen};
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

  assign pipe_empty_now = !cmd_ready && !cmd_taken && !push_valid && (read_count == 3'd0) &&
                          (lane_waiting == '0);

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
