`timescale 1ns/1ps

module latency_tb;

`include "mee_harness.svh"
`include "mee_crypto.svh"
`include "mee_tasks.svh"

  // LANE TAPS

  logic         lane_in_valid [8];
  logic [1:0]   lane_in_kind [8];
  logic [127:0] lane_in_data [8];
  logic         lane_out_valid [8];
  logic [1:0]   lane_out_kind [8];
  logic [127:0] lane_out_data [8];
  logic         lane_rst_n [8];
  logic         lane_in_up [8];
  logic         lane_credit_desc [8];

`define LANE_TAP(n) \
  assign lane_in_valid[n]  = dut.u_lane_``n``.in_valid; \
  assign lane_in_kind[n]   = dut.u_lane_``n``.in_kind; \
  assign lane_in_data[n]   = dut.u_lane_``n``.in_data; \
  assign lane_out_valid[n] = dut.u_lane_``n``.out_valid; \
  assign lane_out_kind[n]  = dut.u_lane_``n``.out_kind; \
  assign lane_out_data[n]  = dut.u_lane_``n``.out_data; \
  assign lane_rst_n[n]     = dut.u_lane_``n``.rst_n; \
  assign lane_in_up[n]     = dut.u_lane_``n``.in_up; \
  assign lane_credit_desc[n] = dut.u_lane_``n``.in_credit_desc;

  `LANE_TAP(0)
  `LANE_TAP(1)
  `LANE_TAP(2)
  `LANE_TAP(3)
  `LANE_TAP(4)
  `LANE_TAP(5)
  `LANE_TAP(6)
  `LANE_TAP(7)

  // LATENCY MONITOR

  // Cycles are counted between the edges at which the two registers capture the same half
  longint unsigned ingress_time [8][$];
  logic [127:0]    ingress_half [8][$];
  int              ingress_halves [8];
  longint unsigned egress_time [8][$];
  logic [255:0]    egress_beat [8][$];
  logic [127:0]    trailer_low [8];
  bit              trailer_open [8];
  int              ingress_worst [8];
  int              egress_worst [8];
  longint unsigned ingress_count [8];
  longint unsigned egress_count [8];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        ingress_time[lane].delete();
        ingress_half[lane].delete();
        ingress_halves[lane] = 0;
        egress_time[lane].delete();
        egress_beat[lane].delete();
        trailer_open[lane] = 1'b0;
      end
    end else begin
      // ingress port register captures a beat
      if (ing_valid) begin
        ingress_time[ing_lane].push_back(cycle);
        ingress_half[ing_lane].push_back(ing_data[255:128]);
      end

      for (int lane = 0; lane < 8; lane++) begin
        // lane input register captures a DATA half
        if (lane_in_valid[lane] && lane_in_kind[lane] == 2'd1) begin
          ingress_halves[lane]++;
          if (ingress_halves[lane] % 2 == 0) begin
            if (ingress_time[lane].size() == 0) begin
              bench_fail($sformatf("lane %0d input DATA half with no ingress beat", lane));
            end else begin
              int latency;
              latency = int'(cycle - ingress_time[lane].pop_front());
              if (lane_in_data[lane] !== ingress_half[lane].pop_front())
                bench_fail($sformatf("lane %0d input half does not match its ingress beat", lane));
              if (latency > ingress_worst[lane]) ingress_worst[lane] = latency;
              ingress_count[lane]++;
            end
          end
        end

        // lane output register holds a CIPHER block or a trailer half
        if (lane_out_valid[lane]) begin
          case (lane_out_kind[lane])
            2'd0: begin
              egress_time[lane].push_back(cycle);
              egress_beat[lane].push_back({128'h0, lane_out_data[lane]});
            end
            2'd1: begin
              if (!trailer_open[lane]) begin
                trailer_low[lane] = lane_out_data[lane];
                trailer_open[lane] = 1'b1;
              end else begin
                egress_time[lane].push_back(cycle);
                egress_beat[lane].push_back({lane_out_data[lane], trailer_low[lane]});
                trailer_open[lane] = 1'b0;
              end
            end
            default: ;
          endcase
        end
      end

      // egress port register
      if (egr_valid) begin
        if (egress_time[egr_lane].size() == 0) begin
          bench_fail($sformatf("egress beat of lane %0d never left the lane's output register", egr_lane));
        end else begin
          int latency;
          latency = int'(cycle - egress_time[egr_lane].pop_front());
          if (egr_data !== egress_beat[egr_lane].pop_front())
            bench_fail($sformatf("egress beat of lane %0d differs from the lane's output", egr_lane));
          if (latency > egress_worst[egr_lane]) egress_worst[egr_lane] = latency;
          egress_count[egr_lane]++;
        end
      end
    end
  end

  // DESCRIPTOR CREDITS AFTER RESET
  // A lane grants no descriptor credit before it has written its 256 cache entries invalid, and
  // its single-port cache takes a cycle an entry, so the first credit comes at least 256 cycles
  // after the lane leaves reset.
  int unsigned since_reset [8];
  longint unsigned desc_credits [8];

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!lane_rst_n[lane]) begin
        since_reset[lane] <= 0;
      end else begin
        if (since_reset[lane] < 1000) since_reset[lane] <= since_reset[lane] + 1;
        if (lane_credit_desc[lane]) begin
          desc_credits[lane]++;
          if (since_reset[lane] < 256)
            bench_fail($sformatf("lane %0d granted a descriptor credit %0d cycles after its reset, before its cache clear",
                                 lane, since_reset[lane]));
        end
        if (lane_credit_desc[lane] && !lane_in_up[lane])
          bench_fail($sformatf("lane %0d granted a descriptor credit without in_up", lane));
      end
    end
  end

  // SCENARIOS

  task automatic launch_together(input int length);
    for (int lane = 0; lane < 8; lane++) push_command(pool_page(lane, random_range(0, 3)), 13'(length), 1'b0);
  endtask

  initial begin
    bit failed;
    bench_setup();
    build_sbox();
    check_known_answers();
    watchdog_cycles = 200000;
    fabric_delay_min = 1;
    fabric_delay_max = 1;
    table_delay_min = 1;
    table_delay_max = 4;
    table_ready_percent = 100;
    egress_limit = 63;
    power_on();
    start_fresh_key();

    // all lanes launching together, back-to-back beats to one lane
    for (int round = 0; round < 3; round++) launch_together(4096);
    wait_drain(40000);

    // counter responses and descriptors meeting data halves
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        push_command(pool_page(lane, random_range(0, 11)), 13'd64, 1'b0);
        push_command(pool_page(lane, random_range(0, 11)), 13'd1024, 1'b1);
        push_command(pool_page(lane, random_range(0, 11)), 13'd64, 1'b0);
      end
    end
    wait_drain(60000);

    // egress credits withheld, then restored with every lane holding ciphertext
    egress_withhold = 1'b1;
    launch_together(2048);
    launch_together(64);
    wait_cycles(1500);
    egress_withhold = 1'b0;
    wait_drain(40000);

    // egress credits in bursts
    egress_credit_percent = 30;
    egress_limit = 8;
    launch_together(1024);
    launch_together(512);
    wait_drain(60000);
    check_idle("latency run");

    failed = fail_count != 0;
    for (int lane = 0; lane < 8; lane++) begin
      $display("LATENCY lane=%0d ingress=%0d egress=%0d", lane, ingress_worst[lane], egress_worst[lane]);
      if (ingress_count[lane] == 0 || egress_count[lane] == 0) begin
        $display("LATENCY FAIL lane %0d carried no traffic", lane);
        failed = 1'b1;
      end
      if (desc_credits[lane] == 0) begin
        $display("LATENCY FAIL lane %0d granted no descriptor credit", lane);
        failed = 1'b1;
      end
      if (ingress_worst[lane] > 5 || egress_worst[lane] > 5) failed = 1'b1;
    end
    if (failed) begin
      $display("LATENCY FAIL");
      $fatal(1, "latency bound exceeded or check failed");
    end
    $display("LATENCY PASS");
    $display("BENCH PASS");
    $finish;
  end

endmodule
