// AXI4-Lite slave and configuration registers on axil_clk.
module axil_regs (
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         core_reset_n,    // synchronized core reset

  // AXI4-LITE
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // CORE HANDSHAKES
  output logic         commit_req,
  output logic         flush_req,
  output logic [127:0] cfg_key,
  output logic [63:0]  cfg_table_base,
  output logic [63:0]  cfg_seq_start,
  output logic         event_ack,
  input  logic         commit_ack,
  input  logic         flush_ack,
  input  logic         core_ready,
  input  logic         commit_busy,
  input  logic         flush_active,
  input  logic         event_req,
  input  logic [2:0]   event_data
);

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_WRITTEN     = 10'h003;
  localparam logic [9:0] WORD_KEY0        = 10'h004;
  localparam logic [9:0] WORD_KEY1        = 10'h005;
  localparam logic [9:0] WORD_KEY2        = 10'h006;
  localparam logic [9:0] WORD_KEY3        = 10'h007;
  localparam logic [9:0] WORD_TABLE_LO    = 10'h008;
  localparam logic [9:0] WORD_TABLE_HI    = 10'h009;
  localparam logic [9:0] WORD_SEQ_LO      = 10'h00A;
  localparam logic [9:0] WORD_SEQ_HI      = 10'h00B;

  localparam logic [31:0] ENGINE_ID_VALUE = 32'h4D45_4501;
  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  logic        core_up;
  logic        write_ready;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic        read_ready;
  logic [9:0]  read_word;
  logic [5:0]  written;
  logic [2:0]  sticky;            // table error, counter exhausted, length error
  logic        commit_pending;
  logic        flush_pending;
  logic        write_commit;
  logic        write_flush;
  logic        write_config;
  logic        write_error;
  logic        commit_accept;
  logic        flush_accept;
  logic        config_accept;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign commit_pending = commit_req || commit_ack || commit_busy;
  assign flush_pending  = flush_req || flush_ack || flush_active;

  // OTHER DOMAIN RESET
  always_ff @(posedge axil_clk) begin
    core_up <= core_reset_n;
  end

  // WRITE DECODE
  assign write_commit = (write_word == WORD_CTRL) && write_data[0];
  assign write_flush  = (write_word == WORD_CTRL) && write_data[1];
  assign write_config = (write_word >= WORD_KEY0) && (write_word <= WORD_SEQ_HI);

  always_comb begin
    write_error = 1'b0;
    if (!core_up) begin
      write_error = 1'b1;
    end else if (write_commit && write_flush) begin
      write_error = 1'b1;
    end else if (write_commit) begin
      write_error = commit_pending || (written != 6'h3F);
    end else if (write_flush) begin
      write_error = flush_pending || commit_pending || !core_ready;
    end else if (write_config) begin
      write_error = commit_pending;
    end
  end

  assign commit_accept = write_ready && write_commit && !write_error;
  assign flush_accept  = write_ready && write_flush && !write_error;
  assign config_accept = write_ready && write_config && !write_error;

  // WRITE CHANNEL
  // Address and data are captured when both are offered and ready follows a cycle
  // later, so no pin reaches a ready output through logic.
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else begin
      if (write_ready) begin
        write_ready   <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid) begin
        write_ready <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!write_ready) begin
      write_word <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      cfg_key        <= 128'd0;
      cfg_table_base <= 64'd0;
      cfg_seq_start  <= 64'd0;
    end else if (config_accept) begin
      case (write_word)
        WORD_KEY0:     cfg_key[31:0]         <= write_data;
        WORD_KEY1:     cfg_key[63:32]        <= write_data;
        WORD_KEY2:     cfg_key[95:64]        <= write_data;
        WORD_KEY3:     cfg_key[127:96]       <= write_data;
        WORD_TABLE_LO: cfg_table_base[31:0]  <= write_data;
        WORD_TABLE_HI: cfg_table_base[63:32] <= write_data;
        WORD_SEQ_LO:   cfg_seq_start[31:0]   <= write_data;
        default:       cfg_seq_start[63:32]  <= write_data;
      endcase
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n || !core_up || commit_accept) begin
      written <= 6'd0;
    end else if (config_accept) begin
      case (write_word)
        WORD_KEY0:   written[0] <= 1'b1;
        WORD_KEY1:   written[1] <= 1'b1;
        WORD_KEY2:   written[2] <= 1'b1;
        WORD_KEY3:   written[3] <= 1'b1;
        WORD_SEQ_LO: written[4] <= 1'b1;
        WORD_SEQ_HI: written[5] <= 1'b1;
        default:     written    <= written;
      endcase
    end
  end

  // COMMIT AND FLUSH REQUESTS
  // Each request is a level held until the core acknowledges it. A core reset seen here
  // withdraws it, so the pair is back at rest before the core leaves reset.
  always_ff @(posedge axil_clk) begin
    if (!rst_n || !core_up) begin
      commit_req <= 1'b0;
      flush_req  <= 1'b0;
    end else begin
      if (commit_accept) begin
        commit_req <= 1'b1;
      end else if (commit_ack) begin
        commit_req <= 1'b0;
      end
      if (flush_accept) begin
        flush_req <= 1'b1;
      end else if (flush_ack) begin
        flush_req <= 1'b0;
      end
    end
  end

  // STICKY STATUS
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      sticky    <= 3'd0;
      event_ack <= 1'b0;
    end else if (!core_up) begin
      event_ack <= 1'b0;
    end else begin
      event_ack <= event_req;
      if (write_ready && !write_error && (write_word == WORD_STATUS)) begin
        sticky <= (sticky & ~write_data[10:8]) | ((event_req && !event_ack) ? event_data : 3'd0);
      end else if (event_req && !event_ack) begin
        sticky <= sticky | event_data;
      end
    end
  end

  // READ CHANNEL
  assign status_value = {21'd0, sticky, 4'd0, !core_up, flush_pending, commit_pending, core_ready};

  always_comb begin
    case (read_word)
      WORD_ID:       read_value = ENGINE_ID_VALUE;
      WORD_STATUS:   read_value = status_value;
      WORD_WRITTEN:  read_value = {26'd0, written};
      WORD_TABLE_LO: read_value = cfg_table_base[31:0];
      WORD_TABLE_HI: read_value = cfg_table_base[63:32];
      WORD_SEQ_LO:   read_value = cfg_seq_start[31:0];
      WORD_SEQ_HI:   read_value = cfg_seq_start[63:32];
      default:       read_value = 32'd0;
    endcase
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = RESP_OKAY;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= 32'd0;
    end else begin
      if (read_ready) begin
        read_ready    <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rdata  <= read_value;
      end else if (s_axil_arvalid && !s_axil_rvalid) begin
        read_ready <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!read_ready) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

endmodule
