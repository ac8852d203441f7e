`timescale 1ns/1ps

module mee_engine_tb;

`include "mee_harness.svh"
`include "mee_crypto.svh"
`include "mee_tasks.svh"
`include "mee_tests.svh"

  // TEST SELECTION

  string test_name;

  initial begin
    bench_setup();
    build_sbox();
    check_known_answers();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, seed %0d, engine_id %0d, clk period %0.3f ns", test_name, seed_arg, engine_id_arg, period_ns);
    case (test_name)
      "workload": test_workload();
      "mixed":    test_mixed();
      "resets":   test_resets();
      "sweep":    test_sweep();
      "axi":      test_axi();
      "errors":   test_errors();
      "credits":  test_credits();
      "races":    test_races();
      "status_sweep": test_status_sweep();
      "busy_lane":    test_busy_lane();
      "dispatch":     test_dispatch();
      default: begin
        bench_fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
