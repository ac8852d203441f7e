// Tag buffer holding finished trailers in record order, with the head prefetched and advertised.
module trailer_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,

  input  logic         cipher_record_granted,
  input  logic         trailer_grant,
  output logic [255:0] head_data,
  output logic         trl_ready,
  output logic [9:0]   trl_seq
);

  // SRAM QUEUE
  // A push always wins the single port, and the prefetch read waits for a free cycle.
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [6:0]   stored;
  logic         prefetch;
  logic         read_pending;
  logic         head_valid;
  logic [255:0] read_data;

  assign prefetch = ~push & (stored != 7'd0) & ~head_valid & ~read_pending;

  tag_buffer_ram u_ram (
    .clk        (clk),
    .enable     (push | prefetch),
    .write      (push),
    .address    (push ? write_address : read_address),
    .write_data (push_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      read_address  <= 6'd0;
      stored        <= 7'd0;
      read_pending  <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_address <= write_address + 6'd1;
      end
      if (prefetch) begin
        read_address <= read_address + 6'd1;
      end
      stored       <= stored + {6'd0, push} - {6'd0, prefetch};
      read_pending <= prefetch;
      if (read_pending) begin
        head_valid <= 1'b1;
      end else if (trailer_grant) begin
        head_valid <= 1'b0;
      end
    end
  end

  // HEAD REGISTER
  // The head holds through the edge that sends its second half, two cycles after the grant is registered.
  logic head_clock;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= read_data;
  end

  // ADVERTISEMENT
  // A good trailer waits until the last ciphertext block of its record is granted. Good trailers and last
  // blocks are in the same order, so a count of granted records not yet matched by a trailer is enough.
  logic [6:0] records_granted;
  logic       head_good;

  assign head_good = head_data[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_granted <= 7'd0;
      trl_ready       <= 1'b0;
      trl_seq         <= 10'd0;
    end else begin
      records_granted <= records_granted + {6'd0, cipher_record_granted} - {6'd0, trailer_grant & head_good};
      trl_ready       <= head_valid & ~trailer_grant & (~head_good | (records_granted != 7'd0));
      trl_seq         <= head_data[73:64];
    end
  end

  // CAPACITY
  // Checks start at the first reset, because the state before it is random
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      tag_buffer_overflow: assert (!(push && stored == 7'd64));
      grant_without_trailer: assert (!(trailer_grant && !trl_ready));
    end
  end

endmodule
