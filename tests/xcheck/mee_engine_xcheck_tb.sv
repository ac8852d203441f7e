`timescale 1ps / 100fs

module mee_engine_xcheck_tb;

  localparam real CLK_HALF = 454.5;
  localparam int CORE_RESET_CYCLES = 300;
  localparam int AXIL_RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 20;
  localparam int CHECK_CYCLES = 600;
  localparam int CREDIT_PULSES = 8;
  localparam int REPORT_LIMIT = 4;

  // CLOCKS
  // axil_clk toggles on every clk rising edge, so its rising edges are aligned with clk's.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  always begin
    #CLK_HALF;
    clk = 1'b1;
    axil_clk = ~axil_clk;
    #CLK_HALF;
    clk = 1'b0;
  end

  // IDLE FABRIC
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [1:0]   engine_id = 2'd2;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic         ing_up = 1'b0;
  logic         ing_cmd_valid = 1'b0;
  logic [51:0]  ing_cmd_page = '0;
  logic [12:0]  ing_cmd_len = '0;
  logic         ing_cmd_kind = 1'b0;
  logic         ing_rd_ready = 1'b1;
  logic         ing_valid = 1'b0;
  logic [2:0]   ing_lane = '0;
  logic [255:0] ing_data = '0;
  logic         ing_last = 1'b0;
  logic         ctr_req_ready = 1'b1;
  logic         ctr_rsp_valid = 1'b0;
  logic [54:0]  ctr_rsp_tag = '0;
  logic [63:0]  ctr_rsp_data = '0;
  logic         ctr_rsp_error = 1'b0;
  logic         egr_credit = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bready = 1'b1;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rready = 1'b1;

  // OUTPUTS
  logic [16:0]  scan_out;
  logic         ing_cmd_ready;
  logic         ing_rd_valid;
  logic [2:0]   ing_rd_lane;
  logic [51:0]  ing_rd_page;
  logic [12:0]  ing_rd_len;
  logic         ing_rd_kind;
  logic [7:0]   ing_credit;
  logic         ctr_req_valid;
  logic         ctr_req_write;
  logic [54:0]  ctr_req_tag;
  logic [63:0]  ctr_req_addr;
  logic [63:0]  ctr_req_data;
  logic         egr_up;
  logic         egr_valid;
  logic [2:0]   egr_lane;
  logic         egr_kind;
  logic         egr_last;
  logic [255:0] egr_data;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  mee_engine dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .engine_id      (engine_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .ctr_req_valid  (ctr_req_valid),
    .ctr_req_ready  (ctr_req_ready),
    .ctr_req_write  (ctr_req_write),
    .ctr_req_tag    (ctr_req_tag),
    .ctr_req_addr   (ctr_req_addr),
    .ctr_req_data   (ctr_req_data),
    .ctr_rsp_valid  (ctr_rsp_valid),
    .ctr_rsp_tag    (ctr_rsp_tag),
    .ctr_rsp_data   (ctr_rsp_data),
    .ctr_rsp_error  (ctr_rsp_error),
    .egr_up         (egr_up),
    .egr_valid      (egr_valid),
    .egr_lane       (egr_lane),
    .egr_kind       (egr_kind),
    .egr_last       (egr_last),
    .egr_data       (egr_data),
    .egr_credit     (egr_credit),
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
    .s_axil_rresp   (s_axil_rresp)
  );

  // CONTROL OUTPUTS
  // Every output not listed here is a payload qualified by a valid, or the scan chain:
  //   ing_rd_lane, ing_rd_page, ing_rd_len, ing_rd_kind  qualified by ing_rd_valid
  //   ctr_req_write, ctr_req_tag, ctr_req_addr, ctr_req_data  qualified by ctr_req_valid
  //   egr_lane, egr_kind, egr_last, egr_data  qualified by egr_valid
  //   s_axil_rdata  qualified by s_axil_rvalid
  //   scan_out  only defined while scan_en shifts a loaded chain
  localparam int CONTROL_COUNT = 13;

  logic [CONTROL_COUNT-1:0] control_known;
  string control_name [CONTROL_COUNT];
  string control_value [CONTROL_COUNT];

  function automatic logic known(input logic [255:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string unknown_name(input string name, input logic defined);
    string listed;
    listed = "";
    if (!defined) begin
      listed = {" ", name};
    end
    return listed;
  endfunction

  always_comb begin
    control_known[0]  = known(ing_cmd_ready, 1);
    control_known[1]  = known(ing_rd_valid, 1);
    control_known[2]  = known(ing_credit, 8);
    control_known[3]  = known(ctr_req_valid, 1);
    control_known[4]  = known(egr_up, 1);
    control_known[5]  = known(egr_valid, 1);
    control_known[6]  = known(s_axil_awready, 1);
    control_known[7]  = known(s_axil_wready, 1);
    control_known[8]  = known(s_axil_bvalid, 1);
    control_known[9]  = known(s_axil_bresp, 2);
    control_known[10] = known(s_axil_arready, 1);
    control_known[11] = known(s_axil_rvalid, 1);
    control_known[12] = known(s_axil_rresp, 2);
  end

  initial begin
    control_name[0]  = "ing_cmd_ready";
    control_name[1]  = "ing_rd_valid";
    control_name[2]  = "ing_credit";
    control_name[3]  = "ctr_req_valid";
    control_name[4]  = "egr_up";
    control_name[5]  = "egr_valid";
    control_name[6]  = "s_axil_awready";
    control_name[7]  = "s_axil_wready";
    control_name[8]  = "s_axil_bvalid";
    control_name[9]  = "s_axil_bresp";
    control_name[10] = "s_axil_arready";
    control_name[11] = "s_axil_rvalid";
    control_name[12] = "s_axil_rresp";
  end

  task automatic capture_values();
    control_value[0]  = $sformatf("%b", ing_cmd_ready);
    control_value[1]  = $sformatf("%b", ing_rd_valid);
    control_value[2]  = $sformatf("%b", ing_credit);
    control_value[3]  = $sformatf("%b", ctr_req_valid);
    control_value[4]  = $sformatf("%b", egr_up);
    control_value[5]  = $sformatf("%b", egr_valid);
    control_value[6]  = $sformatf("%b", s_axil_awready);
    control_value[7]  = $sformatf("%b", s_axil_wready);
    control_value[8]  = $sformatf("%b", s_axil_bvalid);
    control_value[9]  = $sformatf("%b", s_axil_bresp);
    control_value[10] = $sformatf("%b", s_axil_arready);
    control_value[11] = $sformatf("%b", s_axil_rvalid);
    control_value[12] = $sformatf("%b", s_axil_rresp);
  endtask

  // CHECKER
  // Outputs are sampled at every rising edge of clk, before the registers update, as the fabric
  // would sample them. The axil_clk edges are among them.
  bit checking = 1'b0;
  string phase = "";
  int cycle = 0;
  int checked_edges = 0;
  int failures = 0;
  int reported [CONTROL_COUNT];

  initial begin
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      reported[index] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      checked_edges++;
      if (!(&control_known)) begin
        capture_values();
        for (int index = 0; index < CONTROL_COUNT; index++) begin
          if (!control_known[index]) begin
            failures++;
            if (reported[index] < REPORT_LIMIT) begin
              $display("XCHECK X %s = %s at cycle %0d (%s, %0t)", control_name[index], control_value[index],
                       cycle, phase, $time);
            end
            reported[index]++;
          end
        end
      end
    end
  end

  // ACTIVITY
  int ingress_credits = 0;
  int egress_up_cycle = -1;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        ingress_credits += ing_credit[lane] === 1'b1;
      end
      if (egress_up_cycle < 0 && egr_up === 1'b1) begin
        egress_up_cycle = cycle;
      end
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  int credits_sent = 0;
  string unchecked_unknown;

  initial begin
    $timeformat(-12, 1, " ps", 0);
    $display("xcheck: %0d control outputs, engine_id %0d", CONTROL_COUNT, engine_id);

    // Both resets from time zero. The register block leaves reset first.
    wait_cycles(SETTLE_CYCLES);
    phase = "in core reset";
    checking = 1'b1;
    wait_cycles(AXIL_RESET_CYCLES - SETTLE_CYCLES);
    axil_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES - AXIL_RESET_CYCLES);
    checking = 1'b0;
    rst_n = 1'b1;

    // The fabric leaves reset with the core, a few cycles later.
    wait_cycles(4);
    ing_up = 1'b1;
    wait_cycles(SETTLE_CYCLES - 4);
    phase = "after reset";
    checking = 1'b1;

    // A quiet packet engine grants some egress credits once egr_up is 1.
    while (cycle < CORE_RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES) begin
      egr_credit = egr_up === 1'b1 && credits_sent < CREDIT_PULSES && cycle % 4 == 0;
      if (egr_credit) begin
        credits_sent++;
      end
      wait_cycles(1);
    end
    egr_credit = 1'b0;
    checking = 1'b0;

    $display("xcheck: %0d sampled edges, egr_up from cycle %0d, %0d ingress credits returned, %0d egress credits granted",
             checked_edges, egress_up_cycle, ingress_credits, credits_sent);
    unchecked_unknown = {unknown_name("ing_rd_lane/page/len/kind", known({ing_rd_lane, ing_rd_page, ing_rd_len, ing_rd_kind}, 69)),
                         unknown_name("ctr_req_write/tag", known({ctr_req_write, ctr_req_tag}, 56)),
                         unknown_name("ctr_req_addr/data", known({ctr_req_addr, ctr_req_data}, 128)),
                         unknown_name("egr_lane/kind/last", known({egr_lane, egr_kind, egr_last}, 5)),
                         unknown_name("egr_data", known(egr_data, 256)),
                         unknown_name("s_axil_rdata", known(s_axil_rdata, 32)),
                         unknown_name("scan_out", known(scan_out, 17))};
    if (unchecked_unknown == "") begin
      unchecked_unknown = " none";
    end
    $display("xcheck: payloads unknown at the end (not checked):%0s", unchecked_unknown);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
