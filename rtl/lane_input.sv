// Input bus receiver of a lane with its descriptor queue, data buffer and credit return.
module lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INPUT BUS
  input  logic         in_up,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_credit_data,
  output logic         in_credit_desc,
  output logic         in_credit_key,

  // DESCRIPTORS
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_done,          // head finished in the counter unit
  input  logic         cache_ready,

  // DATA BLOCKS
  output logic         block_valid,
  output logic [127:0] block_data,
  input  logic         block_pop,

  // COUNTER RESPONSES AND KEY
  output logic         response_valid,
  output logic         key_load,           // first half, the key
  output logic         engine_id_load,     // second half, the engine ID
  output logic [127:0] message_data,
  input  logic         key_done
);

  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_CTR_RSP = 2'd2;
  localparam logic [1:0] KIND_KEY = 2'd3;

  // INPUT REGISTER
  logic         up_q;
  logic         valid_q;
  logic [1:0]   kind_q;
  logic         last_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q    <= 1'b0;
      valid_q <= 1'b0;
      kind_q  <= 2'd0;
      last_q  <= 1'b0;
    end else begin
      up_q    <= in_up;
      valid_q <= in_valid;
      kind_q  <= in_kind;
      last_q  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
  end

  // MESSAGE DECODE
  logic desc_push;
  logic block_push;

  assign desc_push = valid_q & (kind_q == KIND_DESC);
  assign block_push = valid_q & (kind_q == KIND_DATA);
  assign response_valid = valid_q & (kind_q == KIND_CTR_RSP);
  assign key_load = valid_q & (kind_q == KIND_KEY) & ~last_q;
  assign engine_id_load = valid_q & (kind_q == KIND_KEY) & last_q;
  assign message_data = data_q;

  // DESCRIPTOR QUEUE
  logic [2:0]   desc_write_pointer;
  logic [2:0]   desc_read_pointer;
  logic [3:0]   desc_write;
  logic [3:0]   desc_clock;
  logic [127:0] desc_entry [4];
  logic         desc_full;

  assign desc_valid = desc_write_pointer != desc_read_pointer;
  assign desc_full = desc_write_pointer == {~desc_read_pointer[2], desc_read_pointer[1:0]};
  assign desc_data = desc_entry[desc_read_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_pointer <= 3'd0;
      desc_read_pointer  <= 3'd0;
    end else begin
      if (desc_push) begin
        desc_write_pointer <= desc_write_pointer + 3'd1;
      end
      if (desc_done) begin
        desc_read_pointer <= desc_read_pointer + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_desc
    assign desc_write[entry] = desc_push & (desc_write_pointer[1:0] == entry);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (desc_write[entry]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (desc_clock[entry])
    );

    logic [127:0] stored;

    always_ff @(posedge desc_clock[entry]) begin
      stored <= data_q;
    end

    assign desc_entry[entry] = stored;
  end

  // DATA BUFFER
  // Four blocks, two beats. A beat's slot frees when its second block leaves.
  logic [2:0]   block_write_pointer;
  logic [2:0]   block_read_pointer;
  logic [3:0]   block_write;
  logic [3:0]   block_clock;
  logic [127:0] block_entry [4];
  logic         block_full;
  logic         beat_free;

  assign block_valid = block_write_pointer != block_read_pointer;
  assign block_full = block_write_pointer == {~block_read_pointer[2], block_read_pointer[1:0]};
  assign block_data = block_entry[block_read_pointer[1:0]];
  assign beat_free = block_pop & block_read_pointer[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_write_pointer <= 3'd0;
      block_read_pointer  <= 3'd0;
    end else begin
      if (block_push) begin
        block_write_pointer <= block_write_pointer + 3'd1;
      end
      if (block_pop) begin
        block_read_pointer <= block_read_pointer + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_block
    assign block_write[entry] = block_push & (block_write_pointer[1:0] == entry);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (block_write[entry]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (block_clock[entry])
    );

    logic [127:0] stored;

    always_ff @(posedge block_clock[entry]) begin
      stored <= data_q;
    end

    assign block_entry[entry] = stored;
  end

  // CREDITS
  // A credit is held from its pulse until the slot it promised frees again. Nothing is granted before the bus is up.
  logic       bus_up;
  logic [1:0] data_held;
  logic [2:0] desc_held;
  logic       key_held;
  logic       data_grant;
  logic       desc_grant;
  logic       key_grant;

  assign data_grant = bus_up & (data_held != 2'd2);
  assign desc_grant = bus_up & cache_ready & (desc_held != 3'd4);
  assign key_grant = bus_up & ~key_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_up         <= 1'b0;
      data_held      <= 2'd0;
      desc_held      <= 3'd0;
      key_held       <= 1'b0;
      in_credit_data <= 1'b0;
      in_credit_desc <= 1'b0;
      in_credit_key  <= 1'b0;
    end else begin
      if (up_q) begin
        bus_up <= 1'b1;
      end
      data_held      <= data_held + {1'b0, data_grant} - {1'b0, beat_free};
      desc_held      <= desc_held + {2'b0, desc_grant} - {2'b0, desc_done};
      key_held       <= (key_held | key_grant) & ~key_done;
      in_credit_data <= data_grant;
      in_credit_desc <= desc_grant;
      in_credit_key  <= key_grant;
    end
  end

  // BUS RULES
  // Checks start at the first reset, because the state before it is random
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      descriptor_overflow: assert (!(desc_push && desc_full));
      data_overflow: assert (!(block_push && block_full));
      key_while_held: assert (!(key_done && !key_held));
    end
  end

endmodule
