// First register of one lane's output bus, at the lane's column on the spine.
module lane_dock (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LANE OUTPUT BUS
  input  logic         out_up,
  input  logic         out_valid,
  input  logic [1:0]   out_kind,
  input  logic         out_last,
  input  logic [127:0] out_data,
  output logic         out_ctr_credit,

  // EAST TO THE MERGER
  output logic         egress_valid,
  output logic         egress_trailer,
  output logic         egress_last,
  output logic [127:0] egress_data,

  // WEST TO THE COUNTER-TABLE PORT
  output logic         request_valid,
  output logic         request_write,
  output logic [51:0]  request_page,
  output logic [63:0]  request_counter,
  input  logic         request_taken
);

  localparam logic [1:0] KIND_CTR_REQ = 2'd2;

  logic egress_arrive;
  logic request_arrive;
  logic egress_clk;
  logic request_clk;
  logic credit_granted;

  assign egress_arrive  = out_valid && !out_kind[1];
  assign request_arrive = out_valid && (out_kind == KIND_CTR_REQ);

  // EGRESS BEAT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= egress_arrive;
    end
  end

  clock_gate u_egress_gate (
    .clk       (clk),
    .enable    (egress_arrive),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_trailer <= out_kind[0];
    egress_last    <= out_last;
    egress_data    <= out_data;
  end

  // COUNTER REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end else if (request_arrive) begin
      request_valid <= 1'b1;
    end
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_arrive),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= out_data[127];
    request_page    <= out_data[115:64];
    request_counter <= out_data[63:0];
  end

  // REQUEST CREDIT
  // The initial credit follows out_up, so a lane that leaves reset again gets a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_granted <= 1'b0;
      out_ctr_credit <= 1'b0;
    end else begin
      credit_granted <= out_up;
      out_ctr_credit <= (out_up && !credit_granted) || request_taken;
    end
  end

endmodule
