// Counter-table request port shared by the eight lanes, and the response register.
module counter_table_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       engine_id,
  input  logic [63:0]      table_base,

  // DOCK REQUESTS
  input  logic [7:0]       request_valid,
  input  logic [7:0]       request_write,
  input  logic [7:0][51:0] request_page,
  input  logic [7:0][63:0] request_counter,
  output logic [7:0]       request_taken,

  // PINS
  output logic             ctr_req_valid,
  input  logic             ctr_req_ready,
  output logic             ctr_req_write,
  output logic [54:0]      ctr_req_tag,
  output logic [63:0]      ctr_req_addr,
  output logic [63:0]      ctr_req_data,
  input  logic             ctr_rsp_valid,
  input  logic [54:0]      ctr_rsp_tag,
  input  logic [63:0]      ctr_rsp_data,
  input  logic             ctr_rsp_error,

  // RESPONSE TO THE DISPATCHER
  output logic             rsp_valid,
  output logic [54:0]      rsp_tag,
  output logic [63:0]      rsp_data,
  output logic             rsp_error,
  output logic             table_error
);

  logic [7:0]  request_seen;
  logic [2:0]  round_robin;
  logic        pick_found;
  logic [2:0]  pick_lane;
  logic        pick;
  logic        stage_valid;
  logic [2:0]  stage_lane;
  logic        stage_write;
  logic [51:0] stage_page;
  logic [63:0] stage_counter;
  logic        stage_move;
  logic        stage_clk;
  logic        output_clk;

  // REQUEST VIEW
  // The dock's valid is copied here so that the round robin runs on local flops. A
  // picked lane is masked for two cycles until its dock has dropped the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 8'd0;
    end else begin
      request_seen <= request_valid & ~request_taken & ~({7'd0, pick} << pick_lane);
    end
  end

  // ROUND ROBIN
  always_comb begin
    logic [2:0] candidate;
    pick_found = 1'b0;
    pick_lane  = 3'd0;
    for (int offset = 0; offset < 8; offset++) begin
      candidate = round_robin + 3'(offset);
      if (!pick_found && request_seen[candidate]) begin
        pick_found = 1'b1;
        pick_lane  = candidate;
      end
    end
  end

  assign stage_move = stage_valid && !ctr_req_valid;
  assign pick       = pick_found && (!stage_valid || stage_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin   <= 3'd0;
      request_taken <= 8'd0;
      stage_valid   <= 1'b0;
    end else begin
      request_taken <= {7'd0, pick} << pick_lane;
      if (pick) begin
        round_robin <= pick_lane + 3'd1;
      end
      if (pick) begin
        stage_valid <= 1'b1;
      end else if (stage_move) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // PICK STAGE
  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (pick),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_lane    <= pick_lane;
    stage_write   <= request_write[pick_lane];
    stage_page    <= request_page[pick_lane];
    stage_counter <= request_counter[pick_lane];
  end

  // REQUEST PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctr_req_valid <= 1'b0;
    end else if (stage_move) begin
      ctr_req_valid <= 1'b1;
    end else if (ctr_req_ready) begin
      ctr_req_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage_move),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ctr_req_write <= stage_write;
    ctr_req_tag   <= {stage_lane, stage_page};
    ctr_req_addr  <= table_base + {6'd0, engine_id, stage_page, 3'd0};
    ctr_req_data  <= stage_counter;
  end

  // RESPONSE PORT REGISTER
  logic        port_valid;
  logic [54:0] port_tag;
  logic [63:0] port_data;
  logic        port_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      table_error <= 1'b0;
    end else begin
      port_valid  <= ctr_rsp_valid;
      table_error <= ctr_rsp_valid && ctr_rsp_error;
    end
  end

  // Sampled every cycle and used only with port_valid, so that no clock gate takes its enable
  // from the pin.
  always_ff @(posedge clk) begin
    port_tag   <= ctr_rsp_tag;
    port_data  <= ctr_rsp_data;
    port_error <= ctr_rsp_error;
  end

  // OUTSTANDING REQUESTS
  // A lane's page is kept from the request's staging, because the lane sends no other request
  // before it has the answer. The handshake is registered first, since ctr_req_ready comes from
  // the pin; the flag is then set at the edge at which the earliest answer enters the port
  // register, one cycle before it is compared.
  logic             request_handshake;
  logic [2:0]       request_lane;
  logic [7:0]       awaited;
  logic [7:0][51:0] awaited_page;
  logic [7:0]       response_match;
  logic             response_awaited;
  logic             forward_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_handshake <= 1'b0;
    end else begin
      request_handshake <= ctr_req_valid && ctr_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_lane <= ctr_req_tag[54:52];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : outstanding
    logic page_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        awaited[lane] <= 1'b0;
      end else if (request_handshake && (request_lane == 3'(lane))) begin
        awaited[lane] <= 1'b1;
      end else if (response_awaited && (port_tag[54:52] == 3'(lane))) begin
        awaited[lane] <= 1'b0;
      end
    end

    clock_gate u_page_gate (
      .clk       (clk),
      .enable    (stage_move && (stage_lane == 3'(lane))),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (page_clk)
    );

    always_ff @(posedge page_clk) begin
      awaited_page[lane] <= stage_page;
    end

    assign response_match[lane] = awaited[lane] && (awaited_page[lane] == port_tag[51:0]);
  end

  // RESPONSE TO THE LANES
  // Only the response that its lane awaits goes on, so a stale one can never take the lane's
  // holding register in the dispatcher. The match takes a cycle of its own behind the port
  // register, since the tag arrives late at the pins.
  assign response_awaited = port_valid && response_match[port_tag[54:52]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_awaited;
    end
  end

  clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (response_awaited),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    rsp_tag   <= port_tag;
    rsp_data  <= port_data;
    rsp_error <= port_error;
  end

endmodule
