// Rebuild datapath of the RS engine
//
// The engine serves one locked context at a time. Once the coefficients are
// ready and the context's last write-back has passed, we read S_P and S_Q of
// word 0 to 255, give one beat for die a and, for two dies, one for die b.
// The output FIFO and the output register hold exactly as many beats as the
// read pipeline can have in flight, and a read is only issued against free
// credit, so rb_ready can stall at any time without a lost or repeated beat.

module rs_rebuild
  import gf256_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             start_context,
  input  logic [4:0]       die_a,
  input  logic [4:0]       die_b,
  input  logic             two_dies,
  input  logic [4:0]       p_die,
  input  logic [4:0]       q_die,
  input  logic             drained,
  output logic             busy,
  output logic             context_q,
  output logic             done,

  output logic             read_request,
  output logic [7:0]       read_word,
  input  logic [3:0][63:0] p_read_data,
  input  logic [3:0][63:0] q_read_data,

  output logic             rb_valid,
  input  logic             rb_ready,
  output logic [63:0]      rb_data,
  output logic             rb_index,
  output logic             rb_last
);

  localparam int FIFO_DEPTH = 4;
  localparam int CREDITS = FIFO_DEPTH + 1;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_READ,
    STATE_FLUSH
  } state_t;

  state_t      state;
  logic        two_dies_q;
  logic        coef_ready;
  logic [7:0]  p_coef_a;
  logic [7:0]  q_coef_a;
  logic [7:0]  p_coef_b;
  logic [7:0]  q_coef_b;

  logic [2:0]  credits;
  logic        issue_spacing;
  logic        read_last;
  logic        transfer;

  logic        stage1_valid;
  logic        stage1_last;
  logic [1:0]  stage1_bank;
  logic        stage2_valid;
  logic        stage2_last;
  logic [1:0]  stage2_bank;

  logic        capture_valid;
  logic        capture_last;
  logic        capture_index;
  logic [63:0] s_p;
  logic [63:0] s_q;
  logic [7:0]  p_coef;
  logic [7:0]  q_coef;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_done;

  logic [FIFO_DEPTH-1:0][65:0] fifo;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic        output_load;
  logic        rebuild_clk;

  // Coefficients
  rs_coef u_coef (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (start),
    .die_a    (die_a),
    .die_b    (die_b),
    .two_dies (two_dies),
    .p_die    (p_die),
    .q_die    (q_die),
    .ready    (coef_ready),
    .p_coef_a (p_coef_a),
    .q_coef_a (q_coef_a),
    .p_coef_b (p_coef_b),
    .q_coef_b (q_coef_b)
  );

  // Datapath clock, running from the command to the last beat
  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (rebuild_clk)
  );

  // Read sequence
  // Two-die words are read every other cycle, because each captured word is
  // held for its two beats.
  assign transfer = rb_valid && rb_ready;
  assign read_last = read_word == 8'd255;
  assign read_request = state == STATE_READ
                     && credits >= (two_dies_q ? 3'd2 : 3'd1)
                     && !(two_dies_q && issue_spacing);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      issue_spacing <= 1'b0;
      credits <= 3'(CREDITS);
    end else begin
      done <= 1'b0;
      issue_spacing <= read_request;
      credits <= credits
               - (read_request ? (two_dies_q ? 3'd2 : 3'd1) : 3'd0)
               + (transfer ? 3'd1 : 3'd0);
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SETUP;
            busy <= 1'b1;
          end
        end
        STATE_SETUP: begin
          if (coef_ready && drained)
            state <= STATE_READ;
        end
        STATE_READ: begin
          if (read_request && read_last)
            state <= STATE_FLUSH;
        end
        default: begin
          if (transfer && rb_last) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_q <= start_context;
      two_dies_q <= two_dies;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      read_word <= '0;
    else if (read_request)
      read_word <= read_word + 8'd1;
  end

  // Read pipeline: bank pins, then read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_request;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= read_last;
    stage1_bank <= {context_q, read_word[0]};
    stage2_last <= stage1_last;
    stage2_bank <= stage1_bank;
  end

  // Syndrome capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_index <= 1'b0;
    end else if (stage2_valid) begin
      capture_valid <= 1'b1;
      capture_index <= 1'b0;
    end else if (capture_valid && two_dies_q && !capture_index) begin
      capture_index <= 1'b1;
    end else begin
      capture_valid <= 1'b0;
      capture_index <= 1'b0;
    end
  end

  always_ff @(posedge rebuild_clk) begin
    if (stage2_valid) begin
      s_p <= p_read_data[stage2_bank];
      s_q <= q_read_data[stage2_bank];
      capture_last <= stage2_last;
    end
  end

  // Coefficients of the next beat
  // They are selected a cycle ahead, with the same condition that sets
  // capture_index, so that the multipliers start from flops. Each coefficient
  // bit drives 64 gates of the multipliers, and a select in front of that
  // fan-out made the longest path of the top.
  always_ff @(posedge clk) begin
    if (capture_valid && two_dies_q && !capture_index) begin
      p_coef <= p_coef_b;
      q_coef <= q_coef_b;
    end else begin
      p_coef <= p_coef_a;
      q_coef <= q_coef_a;
    end
  end

  // Rebuilt word
  assign beat_data = multiply_word(p_coef, s_p) ^ multiply_word(q_coef, s_q);
  assign beat_last = capture_last && (capture_index || !two_dies_q);
  assign beat_done = capture_valid;

  // Output FIFO and register
  assign output_load = !rb_valid || rb_ready;
  assign fifo_pop = output_load && fifo_count != '0;
  assign fifo_push = beat_done && (fifo_count != '0 || !output_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      rb_valid <= 1'b0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + (fifo_push ? 3'd1 : 3'd0) - (fifo_pop ? 3'd1 : 3'd0);
      if (output_load)
        rb_valid <= fifo_count != '0 || beat_done;
    end
  end

  always_ff @(posedge rebuild_clk) begin
    if (fifo_push)
      fifo[fifo_write] <= {beat_last, capture_index, beat_data};
  end

  logic [65:0] fifo_head;
  assign fifo_head = fifo[fifo_read];

  always_ff @(posedge rebuild_clk) begin
    if (fifo_pop)
      rb_data <= fifo_head[63:0];
    else if (output_load && beat_done)
      rb_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rb_last <= 1'b0;
      rb_index <= 1'b0;
    end else if (fifo_pop) begin
      rb_last <= fifo_head[65];
      rb_index <= fifo_head[64];
    end else if (output_load && beat_done) begin
      rb_last <= beat_last;
      rb_index <= capture_index;
    end
  end

endmodule
