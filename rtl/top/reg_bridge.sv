// Register bridge from the AXI slave (aclk) to the core configuration buses
//
// aclk is clk divided by two and rises with every other clk edge, so both
// sides are timed as one synchronous design and need no synchronizer. We use
// a four-phase handshake on levels (request from aclk, done from clk), so a
// side that samples on every edge or on every other edge never misses a
// pulse. The core side serves the block registers itself and forwards the RS
// and partition accesses on their configuration buses.

module reg_bridge (
  input  logic             aclk,
  input  logic             areset_n,
  input  logic             request,
  input  logic             request_abort,
  input  logic             request_write,
  input  logic [2:0]       request_target,
  input  logic [9:0]       request_address,
  input  logic [31:0]      request_wdata,
  output logic             bridge_idle,
  output logic             bridge_done,
  output logic [31:0]      bridge_rdata,
  output logic             irq,

  input  logic             clk,
  input  logic             reset_n,
  output logic [4:0]       cfg_req,
  output logic             cfg_write,
  output logic [9:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [4:0][31:0] cfg_rdata,
  input  logic [4:0]       cfg_ack,
  input  logic [4:0]       target_irq
);

  localparam logic [2:0] TARGET_BLOCK = 3'd5;
  localparam logic [31:0] BLOCK_ID = 32'h504C_0001;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_DONE
  } state_t;

  logic        request_level;
  state_t      state;
  logic [2:0]  target;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        irq_pending;
  logic [31:0] block_rdata;

  // AXI side
  // After an AXI reset the core side may still finish an old access, so a new
  // request waits until the core side is idle again.
  always_ff @(posedge aclk) begin
    if (!areset_n)
      request_level <= 1'b0;
    else if (request)
      request_level <= 1'b1;
    else if (request_abort || bridge_done)
      request_level <= 1'b0;
  end

  assign bridge_idle = !request_level && state == STATE_IDLE;

  always_ff @(posedge aclk) begin
    if (!areset_n)
      irq <= 1'b0;
    else
      irq <= irq_pending;
  end

  // Core side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      cfg_req <= '0;
      bridge_done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_level && request_target == TARGET_BLOCK) begin
            state <= STATE_DONE;
            bridge_done <= 1'b1;
          end else if (request_level) begin
            state <= STATE_ACCESS;
            cfg_req <= 5'(5'b00001 << request_target);
          end
        end
        STATE_ACCESS: begin
          if (cfg_ack[target]) begin
            state <= STATE_DONE;
            cfg_req <= '0;
            bridge_done <= 1'b1;
          end
        end
        default: begin
          if (!request_level) begin
            state <= STATE_IDLE;
            bridge_done <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_level) begin
      target <= request_target;
      cfg_write <= request_write;
      cfg_addr <= request_address;
      cfg_wdata <= request_wdata;
    end
  end

  // Block registers
  always_comb begin
    case (request_address[1:0])
      2'd0: block_rdata = BLOCK_ID;
      2'd1: block_rdata = {27'b0, irq_status};
      default: block_rdata = {27'b0, irq_enable};
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_level && request_target == TARGET_BLOCK)
      bridge_rdata <= block_rdata;
    else if (state == STATE_ACCESS && cfg_ack[target])
      bridge_rdata <= cfg_rdata[target];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq_pending <= 1'b0;
    end else begin
      if (state == STATE_IDLE && request_level && request_target == TARGET_BLOCK && request_write && request_address[1:0] == 2'd2)
        irq_enable <= request_wdata[4:0];
      irq_status <= target_irq;
      irq_pending <= |(irq_status & irq_enable);
    end
  end

endmodule
