// Configuration bus slave and registers of the channel partition.
//
// The bus inputs are registered when a request rises. Plain registers answer
// in the next cycle, while TABLE and COUNT accesses and COMMAND writes hold
// cfg_ack back until the unit behind them has done the access or started the
// command. After an ack the slave waits for cfg_req to fall.
module part_regs #(
  parameter int COUNT_LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic        irq,

  output logic [2:0]  count_reads,
  output logic [1:0]  recal_shift,
  output logic        clear_all_request,
  output logic        recal_start,
  output logic        clear_request,
  output logic [4:0]  command_context,
  input  logic        recal_busy,
  input  logic        clear_context_busy,
  input  logic        recal_done,
  input  logic        clear_done,

  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,

  output logic        counter_request,
  output logic        counter_write,
  output logic [8:0]  counter_address,
  output logic [31:0] counter_write_data,
  input  logic        counter_done,
  input  logic [31:0] counter_read_data,

  input  logic        input_error_event,
  input  logic        retry_release,
  input  logic        stray_feedback,
  input  logic        update_cancelled,
  input  logic        retry_busy,
  input  logic        state_merge,
  input  logic        state_feedback,
  input  logic        state_count,
  input  logic        clear_busy,
  input  logic        input_result,
  input  logic [4:0]  error_cause,
  input  logic [2:0]  read_count,
  input  logic [26:0] page_address
);

  localparam logic [9:0] CAPABILITY = 10'h000;
  localparam logic [9:0] COUNT_READS = 10'h001;
  localparam logic [9:0] RECAL_SHIFT = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ERROR_CAUSE = 10'h005;
  localparam logic [9:0] COMMAND = 10'h006;
  localparam logic [9:0] PAGE_ADDR = 10'h007;

  // Bus capture
  logic        request;
  logic        write;
  logic [9:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req && !request) begin
      write <= cfg_write;
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  // Access sequence
  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    TABLE,
    COUNTER,
    COMMAND_WAIT,
    RELEASE
  } access_t;

  access_t access;
  logic    start;
  logic    table_select;
  logic    counter_select;
  logic    command_valid;
  logic    command_busy;
  logic    register_done;
  logic    command_go;
  logic    finish;

  assign start = access == IDLE && request;
  assign table_select = address[9:8] == 2'b01;
  assign counter_select = address[9];
  assign command_valid = write_data[8] != write_data[9];
  assign command_busy = recal_busy || clear_context_busy;
  assign register_done = start && !table_select && !counter_select
                      && !(write && address == COMMAND && command_valid);
  assign command_go = (start || access == COMMAND_WAIT) && write && address == COMMAND
                   && command_valid && !command_busy && !table_select && !counter_select;
  assign finish = register_done || command_go
               || (access == TABLE && table_done)
               || (access == COUNTER && counter_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= IDLE;
    end else begin
      case (access)
        IDLE: begin
          if (request) begin
            if (table_select) begin
              access <= TABLE_WAIT;
            end else if (counter_select) begin
              access <= COUNTER;
            end else if (command_go || register_done) begin
              access <= RELEASE;
            end else begin
              access <= COMMAND_WAIT;
            end
          end
        end
        TABLE_WAIT: begin
          if (!recal_busy) begin
            access <= TABLE;
          end
        end
        TABLE: begin
          if (table_done) begin
            access <= RELEASE;
          end
        end
        COUNTER: begin
          if (counter_done) begin
            access <= RELEASE;
          end
        end
        COMMAND_WAIT: begin
          if (command_go) begin
            access <= RELEASE;
          end
        end
        RELEASE: begin
          if (!request) begin
            access <= IDLE;
          end
        end
        default: begin
          access <= IDLE;
        end
      endcase
    end
  end

  // TABLE waits while a RECAL runs, so the two reach the table in bus order
  assign table_request = access == TABLE;
  assign table_write = write;
  assign table_index = address[7:0];
  assign table_write_data = write_data;

  assign counter_request = access == COUNTER;
  assign counter_write = write;
  assign counter_address = address[8:0];
  assign counter_write_data = write_data;

  assign recal_start = command_go && write_data[8];
  assign clear_request = command_go && write_data[9];
  assign command_context = write_data[4:0];

  // Registers
  logic [4:0]  status;
  logic [4:0]  irq_enable;
  logic [4:0]  cause;
  logic [2:0]  last_read_count;
  logic        register_write;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;

  assign register_write = register_done && write;
  assign clear_all_request = register_write && address == COUNT_READS;
  assign status_set = {update_cancelled, stray_feedback, recal_done || clear_done, retry_release, input_error_event};
  assign status_clear = register_write && address == STATUS ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_reads <= 3'd7;
      recal_shift <= 2'd1;
      status <= '0;
      irq_enable <= '0;
      cause <= '0;
      last_read_count <= '0;
      irq <= 1'b0;
    end else begin
      if (register_write && address == COUNT_READS) begin
        count_reads <= write_data[2:0] == 3'd0 ? 3'd7 : write_data[2:0];
      end
      if (register_write && address == RECAL_SHIFT) begin
        recal_shift <= write_data[1:0];
      end
      if (register_write && address == IRQ_ENABLE) begin
        irq_enable <= write_data[4:0];
      end
      status <= (status & ~status_clear) | status_set;
      if (input_result) begin
        last_read_count <= read_count;
      end
      if (input_error_event) begin
        cause <= error_cause;
      end
      irq <= |(status & irq_enable);
    end
  end

  // Read data and ack
  logic [31:0] register_read_data;

  always_comb begin
    case (address)
      CAPABILITY: register_read_data = 32'(COUNT_LANES);
      COUNT_READS: register_read_data = {29'd0, count_reads};
      RECAL_SHIFT: register_read_data = {30'd0, recal_shift};
      STATUS: begin
        register_read_data = {18'd0, clear_busy, command_busy, state_count, state_feedback, state_merge,
                              retry_busy, 3'd0, status};
      end
      IRQ_ENABLE: register_read_data = {27'd0, irq_enable};
      ERROR_CAUSE: register_read_data = {21'd0, last_read_count, 3'd0, cause};
      PAGE_ADDR: register_read_data = {5'd0, page_address};
      default: register_read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish && !write) begin
      if (access == TABLE) begin
        cfg_rdata <= table_read_data;
      end else if (access == COUNTER) begin
        cfg_rdata <= counter_read_data;
      end else begin
        cfg_rdata <= register_read_data;
      end
    end
  end

endmodule
