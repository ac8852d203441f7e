// Two-stage reset synchronizer with asynchronous assertion.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_n_sync = stage_second;

endmodule
