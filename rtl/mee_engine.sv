// Biskra-MEE engine: eight lanes on a spine with shared dispatch, counter-table port and egress.
module mee_engine (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic [1:0]   engine_id,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // INGRESS
  input  logic         ing_up,
  input  logic         ing_cmd_valid,
  output logic         ing_cmd_ready,
  input  logic [51:0]  ing_cmd_page,
  input  logic [12:0]  ing_cmd_len,
  input  logic         ing_cmd_kind,
  output logic         ing_rd_valid,
  input  logic         ing_rd_ready,
  output logic [2:0]   ing_rd_lane,
  output logic [51:0]  ing_rd_page,
  output logic [12:0]  ing_rd_len,
  output logic         ing_rd_kind,
  input  logic         ing_valid,
  input  logic [2:0]   ing_lane,
  input  logic [255:0] ing_data,
  input  logic         ing_last,
  output logic [7:0]   ing_credit,

  // COUNTER TABLE
  output logic         ctr_req_valid,
  input  logic         ctr_req_ready,
  output logic         ctr_req_write,
  output logic [54:0]  ctr_req_tag,
  output logic [63:0]  ctr_req_addr,
  output logic [63:0]  ctr_req_data,
  input  logic         ctr_rsp_valid,
  input  logic [54:0]  ctr_rsp_tag,
  input  logic [63:0]  ctr_rsp_data,
  input  logic         ctr_rsp_error,

  // EGRESS
  output logic         egr_up,
  output logic         egr_valid,
  output logic [2:0]   egr_lane,
  output logic         egr_kind,
  output logic         egr_last,
  output logic [255:0] egr_data,
  input  logic         egr_credit,

  // AXI4-LITE
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  localparam int LANE_RESET_STAGES = 3;

  // RESETS
  logic core_rst_n;
  logic axil_reset_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  reset_synchronizer u_axil_reset (
    .clk         (axil_clk),
    .rst_n_async (axil_rst_n),
    .rst_n_sync  (axil_reset_n)
  );

  // ENGINE ID
  // The strap is static; a register at the pin takes its input delay off the counter-table
  // address sum, where the unregistered strap missed setup at the slow corner.
  logic [1:0] engine_id_q;

  always_ff @(posedge clk) begin
    engine_id_q <= engine_id;
  end

  // LANE SIGNALS
  logic [7:0]        lane_rst_n;
  logic [7:0]        in_up;
  logic [7:0]        in_valid;
  logic [7:0][1:0]   in_kind;
  logic [7:0]        in_last;
  logic [7:0][127:0] in_data;
  logic [7:0]        in_credit_data;
  logic [7:0]        in_credit_desc;
  logic [7:0]        in_credit_key;
  logic [7:0]        out_up;
  logic [7:0]        out_valid;
  logic [7:0][1:0]   out_kind;
  logic [7:0]        out_last;
  logic [7:0][127:0] out_data;
  logic [7:0]        out_cipher_req;
  logic [7:0]        out_grant_cipher;
  logic [7:0]        out_grant_trailer;
  logic [7:0]        out_ctr_credit;
  logic [7:0]        trl_ready;
  logic [7:0][9:0]   trl_seq;

  // INTERNAL BUSES
  logic              fabric_up;
  logic              cmd_valid;
  logic              cmd_taken;
  logic              cmd_ready;
  logic [51:0]       cmd_page;
  logic [12:0]       cmd_len;
  logic              cmd_kind;
  logic              cmd_ready_next;
  logic              beat_valid;
  logic [2:0]        beat_lane;
  logic [255:0]      beat_data;
  logic              beat_last;
  logic              read_busy;
  logic              read_load;
  logic [2:0]        read_lane;
  logic [51:0]       read_page;
  logic [12:0]       read_len;
  logic              read_kind;
  logic [7:0]        credit_return;
  logic              cmd_block;
  logic              flush_start;
  logic              purge_start;
  logic              key_start;
  logic              seq_load;
  logic [63:0]       seq_start;
  logic [127:0]      key;
  logic [63:0]       table_base;
  logic              pipe_empty;
  logic              lanes_idle;
  logic              flush_send_busy;
  logic              flush_busy;
  logic              purge_busy;
  logic              key_busy;
  logic              rsp_valid;
  logic [54:0]       rsp_tag;
  logic [63:0]       rsp_data;
  logic              rsp_error;
  logic              response_table_error;
  logic [7:0]        departure;
  logic              length_error;
  logic              trailer_table_error;
  logic              counter_exhausted;
  logic [7:0]        egress_valid;
  logic [7:0]        egress_trailer;
  logic [7:0]        egress_last;
  logic [7:0][127:0] egress_data;
  logic [7:0]        request_valid;
  logic [7:0]        request_write;
  logic [7:0][51:0]  request_page;
  logic [7:0][63:0]  request_counter;
  logic [7:0]        request_taken;
  logic              commit_req;
  logic              flush_req;
  logic [127:0]      cfg_key;
  logic [63:0]       cfg_table_base;
  logic [63:0]       cfg_seq_start;
  logic              event_ack;
  logic              commit_ack;
  logic              flush_ack;
  logic              core_ready;
  logic              commit_busy;
  logic              flush_active;
  logic              event_req;
  logic [2:0]        event_data;

  // LANE RESET PIPELINE
  // Each lane gets its own copy of the core reset, delayed by plain registers that are
  // placed along the spine toward the lane.
  for (genvar lane = 0; lane < 8; lane++) begin : lane_reset
    logic [LANE_RESET_STAGES-1:0] stage;

    // Synthesis would merge the eight equal pipelines into one, and the copies placed toward
    // each lane would be lost.
    (* keep *)
    always_ff @(posedge clk) begin
      stage <= {stage[LANE_RESET_STAGES-2:0], core_rst_n};
    end

    assign lane_rst_n[lane] = stage[LANE_RESET_STAGES-1];
  end

  // WEST ZONE
  ingress_port u_ingress_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ing_up         (ing_up),
    .ing_cmd_valid  (ing_cmd_valid),
    .ing_cmd_ready  (ing_cmd_ready),
    .ing_cmd_page   (ing_cmd_page),
    .ing_cmd_len    (ing_cmd_len),
    .ing_cmd_kind   (ing_cmd_kind),
    .ing_rd_valid   (ing_rd_valid),
    .ing_rd_ready   (ing_rd_ready),
    .ing_rd_lane    (ing_rd_lane),
    .ing_rd_page    (ing_rd_page),
    .ing_rd_len     (ing_rd_len),
    .ing_rd_kind    (ing_rd_kind),
    .ing_valid      (ing_valid),
    .ing_lane       (ing_lane),
    .ing_data       (ing_data),
    .ing_last       (ing_last),
    .ing_credit     (ing_credit),
    .fabric_up      (fabric_up),
    .cmd_valid      (cmd_valid),
    .cmd_taken      (cmd_taken),
    .cmd_ready      (cmd_ready),
    .cmd_page       (cmd_page),
    .cmd_len        (cmd_len),
    .cmd_kind       (cmd_kind),
    .cmd_ready_next (cmd_ready_next),
    .beat_valid     (beat_valid),
    .beat_lane      (beat_lane),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .read_busy      (read_busy),
    .read_load      (read_load),
    .read_lane      (read_lane),
    .read_page      (read_page),
    .read_len       (read_len),
    .read_kind      (read_kind),
    .credit_return  (credit_return)
  );

  dispatcher u_dispatcher (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .engine_id       (engine_id_q),
    .fabric_up       (fabric_up),
    .cmd_valid       (cmd_valid),
    .cmd_taken       (cmd_taken),
    .cmd_ready       (cmd_ready),
    .cmd_page        (cmd_page),
    .cmd_len         (cmd_len),
    .cmd_kind        (cmd_kind),
    .cmd_ready_next  (cmd_ready_next),
    .beat_valid      (beat_valid),
    .beat_lane       (beat_lane),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .read_busy       (read_busy),
    .read_load       (read_load),
    .read_lane       (read_lane),
    .read_page       (read_page),
    .read_len        (read_len),
    .read_kind       (read_kind),
    .credit_return   (credit_return),
    .cmd_block       (cmd_block),
    .flush_start     (flush_start),
    .purge_start     (purge_start),
    .key_start       (key_start),
    .seq_load        (seq_load),
    .seq_start       (seq_start),
    .key             (key),
    .pipe_empty      (pipe_empty),
    .lanes_idle      (lanes_idle),
    .flush_send_busy (flush_send_busy),
    .flush_busy      (flush_busy),
    .purge_busy      (purge_busy),
    .key_busy        (key_busy),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .departure       (departure),
    .in_up           (in_up),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_last         (in_last),
    .in_data         (in_data),
    .in_credit_data  (in_credit_data),
    .in_credit_desc  (in_credit_desc),
    .in_credit_key   (in_credit_key)
  );

  counter_table_port u_counter_table_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .engine_id       (engine_id_q),
    .table_base      (table_base),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_page    (request_page),
    .request_counter (request_counter),
    .request_taken   (request_taken),
    .ctr_req_valid   (ctr_req_valid),
    .ctr_req_ready   (ctr_req_ready),
    .ctr_req_write   (ctr_req_write),
    .ctr_req_tag     (ctr_req_tag),
    .ctr_req_addr    (ctr_req_addr),
    .ctr_req_data    (ctr_req_data),
    .ctr_rsp_valid   (ctr_rsp_valid),
    .ctr_rsp_tag     (ctr_rsp_tag),
    .ctr_rsp_data    (ctr_rsp_data),
    .ctr_rsp_error   (ctr_rsp_error),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .table_error     (response_table_error)
  );

  key_commit u_key_commit (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .axil_reset_n         (axil_reset_n),
    .commit_req           (commit_req),
    .flush_req            (flush_req),
    .cfg_key              (cfg_key),
    .cfg_table_base       (cfg_table_base),
    .cfg_seq_start        (cfg_seq_start),
    .commit_ack           (commit_ack),
    .flush_ack            (flush_ack),
    .ready                (core_ready),
    .commit_busy          (commit_busy),
    .flush_active         (flush_active),
    .event_req            (event_req),
    .event_data           (event_data),
    .event_ack            (event_ack),
    .length_error         (length_error),
    .counter_exhausted    (counter_exhausted),
    .trailer_table_error  (trailer_table_error),
    .response_table_error (response_table_error),
    .cmd_block            (cmd_block),
    .flush_start          (flush_start),
    .purge_start          (purge_start),
    .key_start            (key_start),
    .seq_load             (seq_load),
    .seq_start            (seq_start),
    .key                  (key),
    .table_base           (table_base),
    .pipe_empty           (pipe_empty),
    .lanes_idle           (lanes_idle),
    .flush_send_busy      (flush_send_busy),
    .flush_busy           (flush_busy),
    .purge_busy           (purge_busy),
    .key_busy             (key_busy)
  );

  axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .rst_n          (axil_reset_n),
    .core_reset_n   (core_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .commit_req     (commit_req),
    .flush_req      (flush_req),
    .cfg_key        (cfg_key),
    .cfg_table_base (cfg_table_base),
    .cfg_seq_start  (cfg_seq_start),
    .event_ack      (event_ack),
    .commit_ack     (commit_ack),
    .flush_ack      (flush_ack),
    .core_ready     (core_ready),
    .commit_busy    (commit_busy),
    .flush_active   (flush_active),
    .event_req      (event_req),
    .event_data     (event_data)
  );

  // SPINE DOCKS
  for (genvar lane = 0; lane < 8; lane++) begin : dock
    lane_dock u_lane_dock (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .out_up          (out_up[lane]),
      .out_valid       (out_valid[lane]),
      .out_kind        (out_kind[lane]),
      .out_last        (out_last[lane]),
      .out_data        (out_data[lane]),
      .out_ctr_credit  (out_ctr_credit[lane]),
      .egress_valid    (egress_valid[lane]),
      .egress_trailer  (egress_trailer[lane]),
      .egress_last     (egress_last[lane]),
      .egress_data     (egress_data[lane]),
      .request_valid   (request_valid[lane]),
      .request_write   (request_write[lane]),
      .request_page    (request_page[lane]),
      .request_counter (request_counter[lane]),
      .request_taken   (request_taken[lane])
    );
  end

  // EAST ZONE
  egress_merger u_egress_merger (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dock_valid        (egress_valid),
    .dock_trailer      (egress_trailer),
    .dock_last         (egress_last),
    .dock_data         (egress_data),
    .cipher_req        (out_cipher_req),
    .trl_ready         (trl_ready),
    .trl_seq           (trl_seq),
    .grant_cipher      (out_grant_cipher),
    .grant_trailer     (out_grant_trailer),
    .egr_up            (egr_up),
    .egr_valid         (egr_valid),
    .egr_lane          (egr_lane),
    .egr_kind          (egr_kind),
    .egr_last          (egr_last),
    .egr_data          (egr_data),
    .egr_credit        (egr_credit),
    .seq_load          (seq_load),
    .seq_start         (seq_start),
    .departure         (departure),
    .length_error      (length_error),
    .table_error       (trailer_table_error),
    .counter_exhausted (counter_exhausted)
  );

  // LANES
  // North row lanes 0 to 3 and south row lanes 4 to 7, lane l in column l mod 4. The
  // scan chains of the top flops are stitched by the flow, so bit 16 is tied here.
  assign scan_out[16] = 1'b0;

  mee_lane u_lane_0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .in_up             (in_up[0]),
    .in_valid          (in_valid[0]),
    .in_kind           (in_kind[0]),
    .in_last           (in_last[0]),
    .in_data           (in_data[0]),
    .in_credit_data    (in_credit_data[0]),
    .in_credit_desc    (in_credit_desc[0]),
    .in_credit_key     (in_credit_key[0]),
    .out_up            (out_up[0]),
    .out_valid         (out_valid[0]),
    .out_kind          (out_kind[0]),
    .out_last          (out_last[0]),
    .out_data          (out_data[0]),
    .out_cipher_req    (out_cipher_req[0]),
    .out_grant_cipher  (out_grant_cipher[0]),
    .out_grant_trailer (out_grant_trailer[0]),
    .out_ctr_credit    (out_ctr_credit[0]),
    .trl_ready         (trl_ready[0]),
    .trl_seq           (trl_seq[0])
  );

  mee_lane u_lane_1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .in_up             (in_up[1]),
    .in_valid          (in_valid[1]),
    .in_kind           (in_kind[1]),
    .in_last           (in_last[1]),
    .in_data           (in_data[1]),
    .in_credit_data    (in_credit_data[1]),
    .in_credit_desc    (in_credit_desc[1]),
    .in_credit_key     (in_credit_key[1]),
    .out_up            (out_up[1]),
    .out_valid         (out_valid[1]),
    .out_kind          (out_kind[1]),
    .out_last          (out_last[1]),
    .out_data          (out_data[1]),
    .out_cipher_req    (out_cipher_req[1]),
    .out_grant_cipher  (out_grant_cipher[1]),
    .out_grant_trailer (out_grant_trailer[1]),
    .out_ctr_credit    (out_ctr_credit[1]),
    .trl_ready         (trl_ready[1]),
    .trl_seq           (trl_seq[1])
  );

  mee_lane u_lane_2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .in_up             (in_up[2]),
    .in_valid          (in_valid[2]),
    .in_kind           (in_kind[2]),
    .in_last           (in_last[2]),
    .in_data           (in_data[2]),
    .in_credit_data    (in_credit_data[2]),
    .in_credit_desc    (in_credit_desc[2]),
    .in_credit_key     (in_credit_key[2]),
    .out_up            (out_up[2]),
    .out_valid         (out_valid[2]),
    .out_kind          (out_kind[2]),
    .out_last          (out_last[2]),
    .out_data          (out_data[2]),
    .out_cipher_req    (out_cipher_req[2]),
    .out_grant_cipher  (out_grant_cipher[2]),
    .out_grant_trailer (out_grant_trailer[2]),
    .out_ctr_credit    (out_ctr_credit[2]),
    .trl_ready         (trl_ready[2]),
    .trl_seq           (trl_seq[2])
  );

  mee_lane u_lane_3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .in_up             (in_up[3]),
    .in_valid          (in_valid[3]),
    .in_kind           (in_kind[3]),
    .in_last           (in_last[3]),
    .in_data           (in_data[3]),
    .in_credit_data    (in_credit_data[3]),
    .in_credit_desc    (in_credit_desc[3]),
    .in_credit_key     (in_credit_key[3]),
    .out_up            (out_up[3]),
    .out_valid         (out_valid[3]),
    .out_kind          (out_kind[3]),
    .out_last          (out_last[3]),
    .out_data          (out_data[3]),
    .out_cipher_req    (out_cipher_req[3]),
    .out_grant_cipher  (out_grant_cipher[3]),
    .out_grant_trailer (out_grant_trailer[3]),
    .out_ctr_credit    (out_ctr_credit[3]),
    .trl_ready         (trl_ready[3]),
    .trl_seq           (trl_seq[3])
  );

  mee_lane u_lane_4 (
    .clk               (clk),
    .rst_n             (lane_rst_n[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .in_up             (in_up[4]),
    .in_valid          (in_valid[4]),
    .in_kind           (in_kind[4]),
    .in_last           (in_last[4]),
    .in_data           (in_data[4]),
    .in_credit_data    (in_credit_data[4]),
    .in_credit_desc    (in_credit_desc[4]),
    .in_credit_key     (in_credit_key[4]),
    .out_up            (out_up[4]),
    .out_valid         (out_valid[4]),
    .out_kind          (out_kind[4]),
    .out_last          (out_last[4]),
    .out_data          (out_data[4]),
    .out_cipher_req    (out_cipher_req[4]),
    .out_grant_cipher  (out_grant_cipher[4]),
    .out_grant_trailer (out_grant_trailer[4]),
    .out_ctr_credit    (out_ctr_credit[4]),
    .trl_ready         (trl_ready[4]),
    .trl_seq           (trl_seq[4])
  );

  mee_lane u_lane_5 (
    .clk               (clk),
    .rst_n             (lane_rst_n[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .in_up             (in_up[5]),
    .in_valid          (in_valid[5]),
    .in_kind           (in_kind[5]),
    .in_last           (in_last[5]),
    .in_data           (in_data[5]),
    .in_credit_data    (in_credit_data[5]),
    .in_credit_desc    (in_credit_desc[5]),
    .in_credit_key     (in_credit_key[5]),
    .out_up            (out_up[5]),
    .out_valid         (out_valid[5]),
    .out_kind          (out_kind[5]),
    .out_last          (out_last[5]),
    .out_data          (out_data[5]),
    .out_cipher_req    (out_cipher_req[5]),
    .out_grant_cipher  (out_grant_cipher[5]),
    .out_grant_trailer (out_grant_trailer[5]),
    .out_ctr_credit    (out_ctr_credit[5]),
    .trl_ready         (trl_ready[5]),
    .trl_seq           (trl_seq[5])
  );

  mee_lane u_lane_6 (
    .clk               (clk),
    .rst_n             (lane_rst_n[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .in_up             (in_up[6]),
    .in_valid          (in_valid[6]),
    .in_kind           (in_kind[6]),
    .in_last           (in_last[6]),
    .in_data           (in_data[6]),
    .in_credit_data    (in_credit_data[6]),
    .in_credit_desc    (in_credit_desc[6]),
    .in_credit_key     (in_credit_key[6]),
    .out_up            (out_up[6]),
    .out_valid         (out_valid[6]),
    .out_kind          (out_kind[6]),
    .out_last          (out_last[6]),
    .out_data          (out_data[6]),
    .out_cipher_req    (out_cipher_req[6]),
    .out_grant_cipher  (out_grant_cipher[6]),
    .out_grant_trailer (out_grant_trailer[6]),
    .out_ctr_credit    (out_ctr_credit[6]),
    .trl_ready         (trl_ready[6]),
    .trl_seq           (trl_seq[6])
  );

  mee_lane u_lane_7 (
    .clk               (clk),
    .rst_n             (lane_rst_n[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14]),
    .in_up             (in_up[7]),
    .in_valid          (in_valid[7]),
    .in_kind           (in_kind[7]),
    .in_last           (in_last[7]),
    .in_data           (in_data[7]),
    .in_credit_data    (in_credit_data[7]),
    .in_credit_desc    (in_credit_desc[7]),
    .in_credit_key     (in_credit_key[7]),
    .out_up            (out_up[7]),
    .out_valid         (out_valid[7]),
    .out_kind          (out_kind[7]),
    .out_last          (out_last[7]),
    .out_data          (out_data[7]),
    .out_cipher_req    (out_cipher_req[7]),
    .out_grant_cipher  (out_grant_cipher[7]),
    .out_grant_trailer (out_grant_trailer[7]),
    .out_ctr_credit    (out_ctr_credit[7]),
    .trl_ready         (trl_ready[7]),
    .trl_seq           (trl_seq[7])
  );

endmodule
