`timescale 1ps / 100fs

module xcheck_unreset_flop;

  // The egr_up register leaves the core reset unknown for 40 cycles, as one without its reset would
  initial begin
    @(posedge mee_engine_xcheck_tb.rst_n);
    force mee_engine_xcheck_tb.dut.u_egress_merger.\egr_up$_DFF_P_ .IQN = 1'bx;
    repeat (40) @(posedge mee_engine_xcheck_tb.clk);
    release mee_engine_xcheck_tb.dut.u_egress_merger.\egr_up$_DFF_P_ .IQN;
  end

endmodule
