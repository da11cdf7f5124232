// Owner of the count SRAM (64 rows of eight 32-bit counters).
//
// One operation at a time uses the single port: the clear of every row, the
// clear of one context, the end-of-pass update, the row reads for RECAL and
// register accesses to one counter. The macro has no write mask, so a register
// write reads the row, replaces the counter and writes the row back. The update
// reads both rows while the last counts are still in the lane pipeline, halves
// all 16 counters in place if any sum would reach 2^31, and writes the sums
// straight from the adders to the pins.
module count_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              clear_all_request,
  output logic              clear_busy,
  output logic              initial_clear_done,
  input  logic              clear_request,
  input  logic [4:0]        clear_context,
  output logic              clear_context_busy,
  output logic              clear_done,

  input  logic              count_pass_active,
  input  logic [4:0]        pass_context,
  input  logic              update_request,
  input  logic              count_done,
  input  logic [15:0][23:0] category_count,
  output logic              update_done,
  output logic              update_cancelled,

  input  logic              rows_request,
  input  logic [4:0]        rows_context,
  output logic              row_zero_valid,
  output logic              row_one_valid,
  output logic [255:0]      row_data,

  input  logic              counter_request,
  input  logic              counter_write,
  input  logic [8:0]        counter_address,
  input  logic [31:0]       counter_write_data,
  output logic              counter_done,
  output logic [31:0]       counter_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR_ALL,
    CLEAR,
    UPDATE,
    ROWS,
    COUNTER
  } operation_t;

  operation_t   operation;
  logic [5:0]   step;
  logic [255:0] row_zero;
  logic [255:0] row_one;

  // Requests wait here until the port is free
  logic       clear_all_pending;
  logic       clear_pending;
  logic       update_pending;
  logic       rows_pending;
  logic       counter_ahead;
  logic       rows_before_clear;
  logic       rows_before_update;
  logic       accumulated;
  logic       cancelled;
  logic       committed;
  logic [4:0] clear_target;
  logic [4:0] rows_target;
  logic       cancel_event;

  assign committed = operation == UPDATE && step >= 6'd6;
  assign cancel_event = count_pass_active && !committed
                     && (clear_all_request || (clear_request && clear_context == pass_context));
  assign update_cancelled = cancel_event && !cancelled;

  // Port arbitration
  // Requests are served in arrival order. A waiting rows read goes ahead of a
  // clear of every row or an update that was requested after it, so that a
  // RECAL reads the rows as they stood at its command.
  logic start_clear_all;
  logic start_update;
  logic start_clear;
  logic start_rows;
  logic start_counter;
  logic idle;

  assign idle = operation == IDLE;
  assign start_clear_all = idle && clear_all_pending && !rows_before_clear;
  assign start_update = idle && !start_clear_all && update_pending && !counter_ahead && !rows_before_update;
  assign start_clear = idle && !start_clear_all && !start_update && clear_pending && !update_pending;
  assign start_rows = idle && !start_clear_all && !start_update && !start_clear && rows_pending
                   && (!update_pending || rows_before_update);
  assign start_counter = idle && !start_clear_all && !start_update && !start_clear && !start_rows
                      && counter_request && !counter_done;

  // Operation steps
  logic operation_end;
  logic update_abort;
  logic halve;
  logic need_halving;

  assign update_abort = operation == UPDATE && !committed && cancelled;

  always_comb begin
    case (operation)
      CLEAR_ALL: operation_end = step == 6'd63;
      CLEAR: operation_end = step == 6'd1;
      UPDATE: operation_end = update_abort || step == 6'd7;
      ROWS: operation_end = step == 6'd4;
      COUNTER: operation_end = step == 6'd3;
      default: operation_end = 1'b0;
    endcase
  end

  // The update waits in step 4 until the pass accumulators hold the last beat
  logic step_hold;

  assign step_hold = operation == UPDATE && step == 6'd4 && !accumulated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation <= IDLE;
      step <= '0;
    end else if (start_clear_all) begin
      operation <= CLEAR_ALL;
      step <= '0;
    end else if (start_update) begin
      operation <= UPDATE;
      step <= '0;
    end else if (start_clear) begin
      operation <= CLEAR;
      step <= '0;
    end else if (start_rows) begin
      operation <= ROWS;
      step <= '0;
    end else if (start_counter) begin
      operation <= COUNTER;
      step <= '0;
    end else if (operation_end) begin
      operation <= IDLE;
    end else if (!idle && !step_hold) begin
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_all_pending <= 1'b1;
      initial_clear_done <= 1'b0;
      update_pending <= 1'b0;
      clear_pending <= 1'b0;
      rows_pending <= 1'b0;
      counter_ahead <= 1'b0;
      rows_before_clear <= 1'b0;
      rows_before_update <= 1'b0;
      accumulated <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      if (clear_all_request) begin
        clear_all_pending <= 1'b1;
      end else if (start_clear_all) begin
        clear_all_pending <= 1'b0;
      end
      if (operation == CLEAR_ALL && operation_end) begin
        initial_clear_done <= 1'b1;
      end
      if (update_request) begin
        update_pending <= 1'b1;
        counter_ahead <= counter_request && !counter_done && operation != COUNTER && !start_counter;
      end else if (start_update) begin
        update_pending <= 1'b0;
      end else if (start_counter) begin
        counter_ahead <= 1'b0;
      end
      if (clear_request) begin
        clear_pending <= 1'b1;
      end else if (start_clear) begin
        clear_pending <= 1'b0;
      end
      if (rows_request) begin
        rows_pending <= 1'b1;
      end else if (start_rows) begin
        rows_pending <= 1'b0;
      end
      if (clear_all_request && rows_pending && !start_rows && (!clear_all_pending || start_clear_all)) begin
        rows_before_clear <= 1'b1;
      end else if (start_rows) begin
        rows_before_clear <= 1'b0;
      end
      if (update_request && rows_pending && !start_rows) begin
        rows_before_update <= 1'b1;
      end else if (start_rows) begin
        rows_before_update <= 1'b0;
      end
      if (update_request) begin
        accumulated <= 1'b0;
      end else if (count_done) begin
        accumulated <= 1'b1;
      end
      if (cancel_event) begin
        cancelled <= 1'b1;
      end else if (update_done) begin
        cancelled <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_request) begin
      clear_target <= clear_context;
    end
    if (rows_request) begin
      rows_target <= rows_context;
    end
  end

  // Context and counter of the running operation
  logic [4:0] update_target;
  logic [5:0] counter_row;
  logic [2:0] counter_index;
  logic       counter_writing;

  assign update_target = pass_context;

  always_ff @(posedge clk) begin
    if (start_counter) begin
      counter_row <= counter_address[8:3];
      counter_index <= counter_address[2:0];
      counter_writing <= counter_write;
    end
  end

  // SRAM pins
  logic         pin_enable;
  logic         pin_write;
  logic [5:0]   pin_address;
  logic [255:0] pin_data;
  logic [255:0] read_data;
  logic         issue_enable;
  logic         issue_write;
  logic [5:0]   issue_address;
  logic         issue_row_one;
  logic         issue_zero;
  logic         issue_sums;
  logic         pin_data_clock;
  logic [15:0][31:0] sum;

  always_comb begin
    issue_enable = 1'b0;
    issue_write = 1'b0;
    issue_address = '0;
    issue_row_one = 1'b0;
    issue_zero = 1'b0;
    issue_sums = 1'b0;
    case (operation)
      CLEAR_ALL: begin
        issue_enable = 1'b1;
        issue_write = 1'b1;
        issue_address = step;
        issue_zero = 1'b1;
      end
      CLEAR: begin
        issue_enable = 1'b1;
        issue_write = 1'b1;
        issue_address = {clear_target, step[0]};
        issue_zero = 1'b1;
      end
      UPDATE: begin
        issue_enable = !update_abort && (step <= 6'd1 || step >= 6'd6);
        issue_write = step >= 6'd6;
        issue_address = {update_target, step == 6'd1 || step == 6'd7};
        issue_row_one = step == 6'd1 || step == 6'd7;
        issue_sums = 1'b1;
      end
      // Both RECAL rows pass through row_zero, one cycle each
      ROWS: begin
        issue_enable = step <= 6'd1;
        issue_address = {rows_target, step[0]};
      end
      COUNTER: begin
        issue_enable = step == 6'd0 || (step == 6'd3 && counter_writing);
        issue_write = step == 6'd3;
        issue_address = counter_row;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      pin_enable <= issue_enable;
      pin_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_enable) begin
      pin_address <= issue_address;
    end
  end

  clock_gate u_pin_data_gate (
    .clk         (clk),
    .enable      (issue_enable && issue_write),
    .test_enable (scan_en),
    .gated_clk   (pin_data_clock)
  );

  always_ff @(posedge pin_data_clock) begin
    for (int c = 0; c < 8; c++) begin
      if (issue_zero) begin
        pin_data[32 * c +: 32] <= '0;
      end else if (!issue_sums) begin
        pin_data[32 * c +: 32] <= row_zero[32 * c +: 32];
      end else if (issue_row_one) begin
        pin_data[32 * c +: 32] <= sum[8 + c];
      end else begin
        pin_data[32 * c +: 32] <= sum[c];
      end
    end
  end

  sram_64x256 u_counts (
    .clk   (clk),
    .ce    (pin_enable),
    .we    (pin_write),
    .addr  (pin_address),
    .wdata (pin_data),
    .rdata (read_data)
  );

  // Read tags: a row read at pins in one cycle is captured at the end of the next
  logic read_address_valid;
  logic read_address_row_one;
  logic read_data_valid;
  logic read_data_row_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_address_valid <= issue_enable && !issue_write;
      read_data_valid <= read_address_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address_row_one <= issue_row_one;
    read_data_row_one <= read_address_row_one;
  end

  // Sums of the update. The adders first find whether any counter would reach
  // 2^31, and after the rows are halved in place they give the written sums.
  logic [15:0][31:0] counter_value;

  assign counter_value = {row_one, row_zero};

  always_comb begin
    need_halving = 1'b0;
    for (int c = 0; c < 16; c++) begin
      logic [32:0] total;
      total = {1'b0, counter_value[c]} + 33'(category_count[c]);
      sum[c] = total[31:0];
      need_halving = need_halving || total[32] || total[31];
    end
  end

  always_ff @(posedge clk) begin
    if (operation == UPDATE && step == 6'd4 && accumulated) begin
      halve <= need_halving;
    end else if (operation != UPDATE) begin
      halve <= 1'b0;
    end
  end

  // Row registers, gated per counter
  logic capture_row_zero;
  logic capture_row_one;
  logic halve_rows;

  assign halve_rows = operation == UPDATE && step == 6'd5 && halve;

  assign capture_row_zero = read_data_valid && !read_data_row_one;
  assign capture_row_one = read_data_valid && read_data_row_one;

  for (genvar c = 0; c < 8; c++) begin : g_counter
    logic        zero_clock;
    logic        one_clock;
    logic        replace;
    logic [31:0] zero_value;
    logic [31:0] one_value;

    assign replace = operation == COUNTER && counter_writing && counter_index == 3'(c);

    clock_gate u_zero_gate (
      .clk         (clk),
      .enable      (capture_row_zero || halve_rows),
      .test_enable (scan_en),
      .gated_clk   (zero_clock)
    );

    clock_gate u_one_gate (
      .clk         (clk),
      .enable      (capture_row_one || halve_rows),
      .test_enable (scan_en),
      .gated_clk   (one_clock)
    );

    always_ff @(posedge zero_clock) begin
      if (halve_rows) begin
        zero_value <= zero_value >> 1;
      end else if (replace) begin
        zero_value <= counter_write_data;
      end else begin
        zero_value <= read_data[32 * c +: 32];
      end
    end

    always_ff @(posedge one_clock) begin
      if (halve_rows) begin
        one_value <= one_value >> 1;
      end else begin
        one_value <= read_data[32 * c +: 32];
      end
    end

    assign row_zero[32 * c +: 32] = zero_value;
    assign row_one[32 * c +: 32] = one_value;
  end

  // Results
  assign counter_read_data = row_zero[32 * counter_index +: 32];
  assign row_zero_valid = operation == ROWS && step == 6'd3;
  assign row_one_valid = operation == ROWS && step == 6'd4;
  assign row_data = row_zero;
  assign clear_busy = clear_all_pending || operation == CLEAR_ALL;
  assign clear_done = operation == CLEAR && operation_end;
  assign update_done = operation == UPDATE && operation_end;
  assign clear_context_busy = clear_pending || operation == CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_done <= 1'b0;
    end else begin
      counter_done <= operation == COUNTER && operation_end;
    end
  end

endmodule
