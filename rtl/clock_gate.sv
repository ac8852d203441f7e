// Integrated clock gate on the kit's ICG cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gated_clk
);

  // Reset opens the gate so that synchronous resets reach every register behind it
  logic gate_open;

  assign gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
