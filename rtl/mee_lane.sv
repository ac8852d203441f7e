// Lane partition of the engine: counter cache, pad generation, AES, GHASH, tag buffer and lane buses.
module mee_lane #(
  parameter int GHASH_DIGIT_BITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         in_up,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_credit_data,
  output logic         in_credit_desc,
  output logic         in_credit_key,

  output logic         out_up,
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         out_cipher_req,
  input  logic         out_grant_cipher,
  input  logic         out_grant_trailer,
  input  logic         out_ctr_credit,

  output logic         trl_ready,
  output logic [9:0]   trl_seq
);

  // RESET
  // The reset is registered at the lane's edge like every other input, so the top's last reset stage
  // needs no special placement.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // SCAN AND STATUS
  // The scan chains are stitched by the flow, so the RTL only ties off their outputs.
  assign scan_out = 2'b00;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      out_up <= 1'b0;
    end else begin
      out_up <= 1'b1;
    end
  end

  // INPUT
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_done;
  logic         cache_ready;
  logic         block_valid;
  logic [127:0] block_data;
  logic         block_pop;
  logic         response_valid;
  logic         key_load;
  logic         engine_id_load;
  logic [127:0] message_data;
  logic         key_done;

  lane_input u_input (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .in_up          (in_up),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_credit_data (in_credit_data),
    .in_credit_desc (in_credit_desc),
    .in_credit_key  (in_credit_key),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_done      (desc_done),
    .cache_ready    (cache_ready),
    .block_valid    (block_valid),
    .block_data     (block_data),
    .block_pop      (block_pop),
    .response_valid (response_valid),
    .key_load       (key_load),
    .engine_id_load (engine_id_load),
    .message_data   (message_data),
    .key_done       (key_done)
  );

  // COUNTER UNIT
  logic         request_valid;
  logic         request_write;
  logic [51:0]  request_page;
  logic [63:0]  request_counter;
  logic         request_taken;
  logic         pad_record_valid;
  logic [63:0]  pad_record_counter;
  logic [51:0]  pad_record_id;
  logic         pad_record_kind;
  logic [7:0]   pad_record_last_block;
  logic [1:0]   pad_record_status;
  logic         pad_record_take;
  logic         cipher_record_valid;
  logic [63:0]  cipher_record_sequence;
  logic [63:0]  cipher_record_counter;
  logic [51:0]  cipher_record_id;
  logic         cipher_record_kind;
  logic [7:0]   cipher_record_last_block;
  logic [1:0]   cipher_record_status;
  logic         cipher_record_done;

  counter_unit u_counter (
    .clk                      (clk),
    .rst_n                    (lane_rst_n),
    .scan_en                  (scan_en),
    .cache_ready              (cache_ready),
    .desc_valid               (desc_valid),
    .desc_data                (desc_data),
    .desc_done                (desc_done),
    .response_valid           (response_valid),
    .response_data            (message_data),
    .request_valid            (request_valid),
    .request_write            (request_write),
    .request_page             (request_page),
    .request_counter          (request_counter),
    .request_taken            (request_taken),
    .pad_record_valid         (pad_record_valid),
    .pad_record_counter       (pad_record_counter),
    .pad_record_id            (pad_record_id),
    .pad_record_kind          (pad_record_kind),
    .pad_record_last_block    (pad_record_last_block),
    .pad_record_status        (pad_record_status),
    .pad_record_take          (pad_record_take),
    .cipher_record_valid      (cipher_record_valid),
    .cipher_record_sequence   (cipher_record_sequence),
    .cipher_record_counter    (cipher_record_counter),
    .cipher_record_id         (cipher_record_id),
    .cipher_record_kind       (cipher_record_kind),
    .cipher_record_last_block (cipher_record_last_block),
    .cipher_record_status     (cipher_record_status),
    .cipher_record_done       (cipher_record_done)
  );

  // PADS
  logic [127:0] hash_key;
  logic [127:0] aes_key;
  logic         aes_start;
  logic [127:0] aes_block_in;
  logic         aes_ready;
  logic         aes_done;
  logic [127:0] aes_block_out;
  logic         pad_valid;
  logic [127:0] pad_data;
  logic         pad_pop;

  pad_generator u_pads (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .key_load          (key_load),
    .engine_id_load    (engine_id_load),
    .message_data      (message_data),
    .key_done          (key_done),
    .hash_key          (hash_key),
    .record_valid      (pad_record_valid),
    .record_counter    (pad_record_counter),
    .record_id         (pad_record_id),
    .record_kind       (pad_record_kind),
    .record_last_block (pad_record_last_block),
    .record_status     (pad_record_status),
    .record_take       (pad_record_take),
    .aes_key           (aes_key),
    .aes_start         (aes_start),
    .aes_block_in      (aes_block_in),
    .aes_ready         (aes_ready),
    .aes_done          (aes_done),
    .aes_block_out     (aes_block_out),
    .pad_valid         (pad_valid),
    .pad_data          (pad_data),
    .pad_pop           (pad_pop)
  );

  aes_core u_aes (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .key       (aes_key),
    .start     (aes_start),
    .block_in  (aes_block_in),
    .ready     (aes_ready),
    .done      (aes_done),
    .block_out (aes_block_out)
  );

  // GHASH
  logic         hash_clear;
  logic         hash_absorb_valid;
  logic [127:0] hash_absorb_block;
  logic         hash_absorb_ready;
  logic [127:0] hash_digest;

  ghash_unit #(
    .GHASH_DIGIT_BITS (GHASH_DIGIT_BITS)
  ) u_ghash (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .hash_key     (hash_key),
    .clear        (hash_clear),
    .absorb_valid (hash_absorb_valid),
    .absorb_block (hash_absorb_block),
    .absorb_ready (hash_absorb_ready),
    .digest       (hash_digest)
  );

  // OUTPUT
  logic         trailer_push;
  logic [255:0] trailer_data;
  logic [255:0] trailer_head;
  logic         trailer_grant;
  logic         cipher_record_granted;

  lane_output u_output (
    .clk                   (clk),
    .rst_n                 (lane_rst_n),
    .scan_en               (scan_en),
    .record_valid          (cipher_record_valid),
    .record_sequence       (cipher_record_sequence),
    .record_counter        (cipher_record_counter),
    .record_id             (cipher_record_id),
    .record_kind           (cipher_record_kind),
    .record_last_block     (cipher_record_last_block),
    .record_status         (cipher_record_status),
    .record_done           (cipher_record_done),
    .block_valid           (block_valid),
    .block_data            (block_data),
    .block_pop             (block_pop),
    .pad_valid             (pad_valid),
    .pad_data              (pad_data),
    .pad_pop               (pad_pop),
    .hash_clear            (hash_clear),
    .hash_absorb_valid     (hash_absorb_valid),
    .hash_absorb_block     (hash_absorb_block),
    .hash_absorb_ready     (hash_absorb_ready),
    .hash_digest           (hash_digest),
    .trailer_push          (trailer_push),
    .trailer_data          (trailer_data),
    .trailer_head          (trailer_head),
    .trailer_grant         (trailer_grant),
    .cipher_record_granted (cipher_record_granted),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_page          (request_page),
    .request_counter       (request_counter),
    .request_taken         (request_taken),
    .out_valid             (out_valid),
    .out_kind              (out_kind),
    .out_last              (out_last),
    .out_data              (out_data),
    .out_cipher_req        (out_cipher_req),
    .out_grant_cipher      (out_grant_cipher),
    .out_grant_trailer     (out_grant_trailer),
    .out_ctr_credit        (out_ctr_credit)
  );

  // TRAILERS
  trailer_queue u_trailers (
    .clk                   (clk),
    .rst_n                 (lane_rst_n),
    .scan_en               (scan_en),
    .push                  (trailer_push),
    .push_data             (trailer_data),
    .cipher_record_granted (cipher_record_granted),
    .trailer_grant         (trailer_grant),
    .head_data             (trailer_head),
    .trl_ready             (trl_ready),
    .trl_seq               (trl_seq)
  );

endmodule
