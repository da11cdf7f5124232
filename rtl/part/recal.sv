// RECAL command: turns the two count rows of a context into an LLR table entry.
//
// The count store reads the rows one after the other, and for each we register
// q(n), the quarter-step log2 estimate of n + 1, of its eight counters. The
// next cycle forms each bin's LLR from q(n0) - q(n1), shifted by RECAL_SHIFT
// and clamped to 7 in sign-magnitude, and the entry is then written to the
// table at {die, page type, COUNT_READS}.
module recal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         recal_start,
  input  logic [4:0]   recal_context,
  input  logic [2:0]   count_reads,
  input  logic [1:0]   recal_shift,
  output logic         recal_busy,
  output logic         recal_done,

  output logic         rows_request,
  output logic [4:0]   rows_context,
  input  logic         row_zero_valid,
  input  logic         row_one_valid,
  input  logic [255:0] row_data,

  output logic         table_request,
  output logic [7:0]   table_index,
  output logic [31:0]  table_entry,
  input  logic         table_done
);

  // The leading one of n + 1 is that of n, one place higher when n is all
  // ones below its leading one. Both prefixes run in parallel on n, so no
  // 33-bit incrementer sits in front of the leading-one search.
  function automatic logic [7:0] log_estimate(input logic [31:0] count);
    logic [31:0] ones;
    logic [31:0] seen;
    logic [31:0] next;
    logic [31:0] leading;
    logic [31:0] plus_one;
    logic        power_of_two;
    logic [4:0]  position;
    logic [1:0]  fraction;
    ones = count;
    seen = count;
    for (int s = 1; s < 32; s = s * 2) begin
      next = ones;
      for (int i = s; i < 32; i++) begin
        next[i] = ones[i] && ones[i - s];
      end
      ones = next;
      next = seen;
      for (int i = 0; i < 32 - s; i++) begin
        next[i] = seen[i] || seen[i + s];
      end
      seen = next;
    end
    leading[31] = count[31];
    plus_one[0] = !count[0];
    for (int i = 0; i < 31; i++) begin
      leading[i] = count[i] && !seen[i + 1];
      plus_one[i + 1] = count[i + 1] ^ ones[i];
    end
    power_of_two = |(leading & ones);
    position = '0;
    fraction = '0;
    for (int i = 0; i < 32; i++) begin
      position = position | ({5{leading[i]}} & 5'(i));
    end
    for (int i = 1; i < 32; i++) begin
      fraction[1] = fraction[1] || (leading[i] && plus_one[i - 1]);
    end
    for (int i = 2; i < 32; i++) begin
      fraction[0] = fraction[0] || (leading[i] && plus_one[i - 2]);
    end
    if (power_of_two) begin
      return {6'(position) + 6'd1, 2'b00};
    end
    return {1'b0, position, fraction};
  endfunction

  // Command sequence
  logic started;
  logic q_loaded;

  // The entry's read count and shift are those that stand at the command,
  // because register writes behind it can land while its rows wait.
  logic [4:0] target;
  logic [2:0] target_reads;
  logic [1:0] target_shift;

  assign rows_request = recal_start;
  assign rows_context = recal_context;

  always_ff @(posedge clk) begin
    if (recal_start) begin
      target <= recal_context;
      target_reads <= count_reads;
      target_shift <= recal_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      q_loaded <= 1'b0;
      table_request <= 1'b0;
    end else begin
      if (recal_start) begin
        started <= 1'b1;
      end else if (recal_done) begin
        started <= 1'b0;
      end
      q_loaded <= row_one_valid;
      if (q_loaded) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
    end
  end

  assign recal_busy = started;
  assign recal_done = table_done;

  // q(n) of every counter
  logic [7:0][7:0] q_row;
  logic [7:0][7:0] q_zero;
  logic [7:0][7:0] q_one;
  logic            q_zero_clock;
  logic            q_one_clock;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      q_row[b] = log_estimate(row_data[32 * b +: 32]);
    end
  end

  clock_gate u_q_zero_gate (.clk(clk), .enable(row_zero_valid), .test_enable(scan_en), .gated_clk(q_zero_clock));
  clock_gate u_q_one_gate (.clk(clk), .enable(row_one_valid), .test_enable(scan_en), .gated_clk(q_one_clock));

  always_ff @(posedge q_zero_clock) begin
    q_zero <= q_row;
  end

  always_ff @(posedge q_one_clock) begin
    q_one <= q_row;
  end

  // LLR of every bin
  logic [31:0] entry_next;
  logic        entry_clock;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [8:0] difference;
      logic [8:0] magnitude_full;
      logic [8:0] shifted;
      logic [2:0] magnitude;
      difference = {1'b0, q_zero[b]} - {1'b0, q_one[b]};
      magnitude_full = difference[8] ? -difference : difference;
      shifted = magnitude_full >> target_shift;
      magnitude = shifted > 9'd7 ? 3'd7 : shifted[2:0];
      entry_next[4 * b +: 4] = {difference[8] && magnitude != 3'd0, magnitude};
    end
  end

  clock_gate u_entry_gate (.clk(clk), .enable(q_loaded), .test_enable(scan_en), .gated_clk(entry_clock));

  always_ff @(posedge entry_clock) begin
    table_entry <= entry_next;
    table_index <= {target, target_reads};
  end

endmodule
