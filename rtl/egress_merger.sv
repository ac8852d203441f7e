// Egress grants, trailer order, trailer assembly and the egress port register.
module egress_merger (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // DOCKS
  input  logic [7:0]        dock_valid,
  input  logic [7:0]        dock_trailer,
  input  logic [7:0]        dock_last,
  input  logic [7:0][127:0] dock_data,

  // LANE SIDEBAND
  input  logic [7:0]        cipher_req,
  input  logic [7:0]        trl_ready,
  input  logic [7:0][9:0]   trl_seq,
  output logic [7:0]        grant_cipher,
  output logic [7:0]        grant_trailer,

  // PINS
  output logic              egr_up,
  output logic              egr_valid,
  output logic [2:0]        egr_lane,
  output logic              egr_kind,
  output logic              egr_last,
  output logic [255:0]      egr_data,
  input  logic              egr_credit,

  // RECORD ACCOUNTING
  input  logic              seq_load,
  input  logic [63:0]       seq_start,
  output logic [7:0]        departure,
  output logic              length_error,
  output logic              table_error,
  output logic              counter_exhausted
);

  localparam int SCHEDULE_DEPTH = 5;

  localparam logic [2:0] STATUS_LENGTH    = 3'd1;
  localparam logic [2:0] STATUS_TABLE     = 3'd2;
  localparam logic [2:0] STATUS_EXHAUSTED = 3'd3;

  logic [7:0]      cipher_req_seen;
  logic [7:0]      trl_ready_seen;
  logic [7:0][9:0] trl_seq_seen;
  logic            credit_seen;
  logic            seq_load_seen;
  logic [7:0][4:0] pending;          // blocks announced and not yet granted
  logic [5:0]      credits;
  logic [63:0]     next_seq;
  logic [2:0]      round_robin;
  logic            hold;             // cycle after a trailer grant
  logic            trailer_found;
  logic [2:0]      trailer_lane;
  logic            cipher_found;
  logic [2:0]      cipher_lane;
  logic            grant_allowed;
  logic            grant_trailer_now;
  logic            grant_cipher_now;
  logic            grant_any;

  logic [SCHEDULE_DEPTH-1:0]      schedule_valid;
  logic [SCHEDULE_DEPTH-1:0]      schedule_trailer;
  logic [SCHEDULE_DEPTH-1:0][2:0] schedule_lane;
  logic            select_active;
  logic [2:0]      select_lane;

  logic            merge_valid;
  logic            merge_trailer;
  logic            merge_last;
  logic [2:0]      merge_lane;
  logic [127:0]    merge_data;
  logic [127:0]    assembly;
  logic            egress_load;
  logic            trailer_out;
  logic            merge_clk;
  logic            assembly_clk;
  logic            egress_clk;

  // SIDEBAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cipher_req_seen <= 8'd0;
      trl_ready_seen  <= 8'd0;
      credit_seen     <= 1'b0;
      seq_load_seen   <= 1'b0;
    end else begin
      cipher_req_seen <= cipher_req;
      trl_ready_seen  <= trl_ready;
      credit_seen     <= egr_credit;
      seq_load_seen   <= seq_load;
    end
  end

  always_ff @(posedge clk) begin
    trl_seq_seen <= trl_seq;
  end

  // GRANT CHOICE
  // At most 512 records are in flight, so bits 9:0 name the next trailer uniquely.
  always_comb begin
    logic [2:0] candidate;
    trailer_found = 1'b0;
    trailer_lane  = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (trl_ready_seen[lane] && (trl_seq_seen[lane] == next_seq[9:0])) begin
        trailer_found = 1'b1;
        trailer_lane  = 3'(lane);
      end
    end
    cipher_found = 1'b0;
    cipher_lane  = 3'd0;
    for (int offset = 0; offset < 8; offset++) begin
      candidate = round_robin + 3'(offset);
      if (!cipher_found && (pending[candidate] != 5'd0)) begin
        cipher_found = 1'b1;
        cipher_lane  = candidate;
      end
    end
  end

  assign grant_allowed     = (credits != 6'd0) && !hold;
  assign grant_trailer_now = grant_allowed && trailer_found;
  assign grant_cipher_now  = grant_allowed && !trailer_found && cipher_found;
  assign grant_any         = grant_trailer_now || grant_cipher_now;

  // GRANTS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_cipher  <= 8'd0;
      grant_trailer <= 8'd0;
      hold          <= 1'b0;
      credits       <= 6'd0;
      round_robin   <= 3'd0;
      next_seq      <= 64'd0;
      egr_up        <= 1'b0;
    end else begin
      grant_cipher  <= {7'd0, grant_cipher_now} << cipher_lane;
      grant_trailer <= {7'd0, grant_trailer_now} << trailer_lane;
      hold          <= grant_trailer_now;
      credits       <= credits + {5'd0, credit_seen} - {5'd0, grant_any};
      egr_up        <= 1'b1;
      if (grant_cipher_now) begin
        round_robin <= cipher_lane + 3'd1;
      end
      if (seq_load_seen) begin
        next_seq <= seq_start;
      end else if (grant_trailer_now) begin
        next_seq <= next_seq + 64'd1;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lane_pending
    logic granted;

    assign granted = grant_cipher_now && (cipher_lane == 3'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[lane] <= 5'd0;
      end else begin
        pending[lane] <= pending[lane] + {4'd0, cipher_req_seen[lane]} - {4'd0, granted};
      end
    end
  end

  // ARRIVAL SCHEDULE
  // A block granted at edge g is in its dock during cycle g+3, a trailer in g+3 and g+4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_valid   <= '0;
      schedule_trailer <= '0;
    end else begin
      schedule_valid   <= {schedule_valid[SCHEDULE_DEPTH-2:0], grant_any};
      schedule_trailer <= {schedule_trailer[SCHEDULE_DEPTH-2:0], grant_trailer_now};
    end
  end

  always_ff @(posedge clk) begin
    schedule_lane <= {schedule_lane[SCHEDULE_DEPTH-2:0], grant_trailer_now ? trailer_lane : cipher_lane};
  end

  assign select_active = schedule_valid[3] || (schedule_valid[4] && schedule_trailer[4]);
  assign select_lane   = schedule_valid[3] ? schedule_lane[3] : schedule_lane[4];

  // MERGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= select_active && dock_valid[select_lane];
    end
  end

  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (select_active),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_trailer <= dock_trailer[select_lane];
    merge_last    <= dock_last[select_lane];
    merge_lane    <= select_lane;
    merge_data    <= dock_data[select_lane];
  end

  // TRAILER ASSEMBLY
  clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (merge_valid && merge_trailer && !merge_last),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= merge_data;
  end

  // EGRESS PORT REGISTER
  assign egress_load = merge_valid && (!merge_trailer || merge_last);
  assign trailer_out = egress_load && merge_trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid         <= 1'b0;
      egr_lane          <= 3'd0;
      egr_kind          <= 1'b0;
      egr_last          <= 1'b0;
      departure         <= 8'd0;
      length_error      <= 1'b0;
      table_error       <= 1'b0;
      counter_exhausted <= 1'b0;
    end else begin
      egr_valid         <= egress_load;
      if (egress_load) begin
        egr_lane <= merge_lane;
        egr_kind <= merge_trailer;
        egr_last <= merge_last;
      end
      departure         <= {7'd0, trailer_out} << merge_lane;
      length_error      <= trailer_out && (assembly[2:0] == STATUS_LENGTH);
      table_error       <= trailer_out && (assembly[2:0] == STATUS_TABLE);
      counter_exhausted <= trailer_out && (assembly[2:0] == STATUS_EXHAUSTED);
    end
  end

  clock_gate u_egress_gate (
    .clk       (clk),
    .enable    (egress_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egr_data <= merge_trailer ? {merge_data, assembly} : {128'd0, merge_data};
  end

endmodule
