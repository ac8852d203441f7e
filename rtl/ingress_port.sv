// Port registers of the ingress command, read request and data channels.
module ingress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PINS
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

  // DISPATCHER SIDE
  output logic         fabric_up,
  output logic         cmd_valid,
  output logic         cmd_taken,     // the registered command was taken at the pins
  output logic         cmd_ready,
  output logic [51:0]  cmd_page,
  output logic [12:0]  cmd_len,
  output logic         cmd_kind,
  input  logic         cmd_ready_next,
  output logic         beat_valid,
  output logic [2:0]   beat_lane,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         read_busy,
  input  logic         read_load,
  input  logic [2:0]   read_lane,
  input  logic [51:0]  read_page,
  input  logic [12:0]  read_len,
  input  logic         read_kind,
  input  logic [7:0]   credit_return
);

  logic read_clk;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_up     <= 1'b0;
      cmd_valid     <= 1'b0;
      cmd_taken     <= 1'b0;
      ing_cmd_ready <= 1'b0;
      beat_valid    <= 1'b0;
      ing_rd_valid  <= 1'b0;
      ing_credit    <= 8'd0;
    end else begin
      fabric_up     <= ing_up;
      cmd_valid     <= ing_cmd_valid;
      cmd_taken     <= ing_cmd_valid && ing_cmd_ready;
      ing_cmd_ready <= cmd_ready_next;
      beat_valid    <= ing_valid;
      ing_credit    <= credit_return;
      if (read_load) begin
        ing_rd_valid <= 1'b1;
      end else if (ing_rd_ready) begin
        ing_rd_valid <= 1'b0;
      end
    end
  end

  assign cmd_ready = ing_cmd_ready;
  assign read_busy = ing_rd_valid;

  // COMMAND SAMPLE
  // The command is sampled every cycle, because the fabric holds an untaken command
  // and the ready decision is made on this copy.
  always_ff @(posedge clk) begin
    cmd_page <= ing_cmd_page;
    cmd_len  <= ing_cmd_len;
    cmd_kind <= ing_cmd_kind;
  end

  // DATA BEAT
  // Sampled every cycle and used only with beat_valid. A clock gate opened by ing_valid would
  // take its enable straight from the pin, ahead of the gate's own early clock.
  always_ff @(posedge clk) begin
    beat_lane <= ing_lane;
    beat_data <= ing_data;
    beat_last <= ing_last;
  end

  // READ REQUEST
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ing_rd_lane <= read_lane;
    ing_rd_page <= read_page;
    ing_rd_len  <= read_len;
    ing_rd_kind <= read_kind;
  end

endmodule
