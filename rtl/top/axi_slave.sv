// AXI4-Lite slave of the block registers
//
// One transaction at a time: a write needs both its address and its data
// waiting, and is taken ahead of a waiting read. The address is decoded here,
// so errors are answered without the core, and served accesses go through
// reg_bridge. Nothing is taken while the core is in reset, and an access that
// meets a core reset is answered with SLVERR.

module axi_slave (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        core_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // byte offset within the word is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // byte offset within the word is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_abort,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] TARGET_RS = 3'd4;
  localparam logic [2:0] TARGET_BLOCK = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT_WRITE,
    STATE_ACCEPT_READ,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic [31:2] address;
  logic        strobe_full;
  logic        decode_error;
  logic        strobe_error;
  logic        finish;
  logic [1:0]  finish_response;

  // Address decode
  // Block words 0 to 2 are served by the bridge itself and words 4 to 7 by
  // the RS engine. Partition N owns 0x1000 * (N + 1) onward.
  always_comb begin
    request_address = address[11:2];
    request_target = TARGET_BLOCK;
    decode_error = 1'b0;
    if (address[31:15] != '0 || address[14:12] > 3'd4) begin
      decode_error = 1'b1;
    end else if (address[14:12] == 3'd0) begin
      if (address[11:5] != '0 || address[4:2] == 3'd3)
        decode_error = 1'b1;
      if (address[4])
        request_target = TARGET_RS;
    end else begin
      request_target = address[14:12] - 3'd1;
      if (address[11:10] == 2'b00 && address[9:2] > 8'd7)
        decode_error = 1'b1;
    end
  end

  assign strobe_error = request_write && !strobe_full;
  assign request = state == STATE_ISSUE && !decode_error && !strobe_error && core_ready && bridge_idle;
  assign request_abort = state == STATE_WAIT && !core_ready;

  // Completion
  // In the wait state neither decode error can be set, so SLVERR there means
  // that the core went into reset.
  assign finish = (state == STATE_ISSUE && (decode_error || strobe_error || !core_ready))
               || (state == STATE_WAIT && (!core_ready || bridge_done));

  always_comb begin
    if (decode_error)
      finish_response = RESP_DECERR;
    else if (strobe_error || !core_ready)
      finish_response = RESP_SLVERR;
    else
      finish_response = RESP_OKAY;
  end

  // Handshake
  logic write_taken;
  logic read_taken;

  assign write_taken = state == STATE_ACCEPT_WRITE && s_axi_awvalid && s_axi_wvalid;
  assign read_taken = state == STATE_ACCEPT_READ && s_axi_arvalid;

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (core_ready && s_axi_awvalid && s_axi_wvalid) begin
            state <= STATE_ACCEPT_WRITE;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (core_ready && s_axi_arvalid) begin
            state <= STATE_ACCEPT_READ;
            s_axi_arready <= 1'b1;
          end
        end
        // A master in reset drops its valids, and then nothing is taken
        STATE_ACCEPT_WRITE: begin
          state <= state_t'(write_taken ? STATE_ISSUE : STATE_IDLE);
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
        end
        STATE_ACCEPT_READ: begin
          state <= state_t'(read_taken ? STATE_ISSUE : STATE_IDLE);
          s_axi_arready <= 1'b0;
        end
        STATE_ISSUE,
        STATE_WAIT: begin
          if (finish) begin
            state <= STATE_RESPOND;
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= !request_write;
            s_axi_bresp <= finish_response;
            s_axi_rresp <= finish_response;
          end else if (request) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= STATE_IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Captured transaction
  always_ff @(posedge aclk) begin
    if (write_taken) begin
      address <= s_axi_awaddr[31:2];
      request_write <= 1'b1;
      request_wdata <= s_axi_wdata;
      strobe_full <= s_axi_wstrb == 4'hF;
    end else if (read_taken) begin
      address <= s_axi_araddr[31:2];
      request_write <= 1'b0;
    end
  end

  // Read data is zero for every error response
  always_ff @(posedge aclk) begin
    if (finish && !request_write)
      s_axi_rdata <= (state == STATE_WAIT && core_ready) ? bridge_rdata : '0;
  end

endmodule
