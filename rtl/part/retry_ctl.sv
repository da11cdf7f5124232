// Retry sequencing of the channel partition.
//
// A retry moves from input to merge, waits for the decoder's feedback and
// then either counts it or drops it. The retry is released at once on an
// input error, at fb_last when no count pass runs, and when the count store
// has written (or cancelled) the update after a count pass. The feedback
// port registers live here too, because the first beat decides the pass.
module retry_ctl #(
  parameter int COUNT_LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fb_valid,
  output logic        fb_ready,
  input  logic [63:0] fb_data,
  input  logic        fb_ok,
  input  logic        fb_last,

  input  logic        input_result,
  input  logic        input_error,
  input  logic [2:0]  read_count,
  input  logic [2:0]  count_reads,
  output logic        retry_release,

  output logic        merge_start,
  input  logic        merge_done,
  output logic        count_start,
  output logic        count_beat,
  output logic        count_beat_last,
  output logic [63:0] feedback_word,
  output logic        update_request,
  input  logic        update_done,

  output logic        state_merge,
  output logic        state_feedback,
  output logic        state_count,
  output logic        input_error_event,
  output logic        stray_feedback
);

  localparam int GROUPS = 64 / COUNT_LANES;
  localparam logic [1:0] READY_GAP = 2'(GROUPS - 2);

  typedef enum logic [2:0] {
    INPUT,
    MERGE,
    FEEDBACK,
    DROP,
    COUNT,
    UPDATE
  } state_t;

  state_t state;
  logic   count_match;

  assign count_match = read_count == count_reads;

  // Feedback port. During a count pass with fewer than 64 lanes a beat is
  // taken every GROUPS cycles, so ready drops for GROUPS - 1 cycles after each
  // counted beat.
  // Whether a pass runs is decided once, as the first beat is taken, and the
  // registered decision starts it. A beat taken with the last LLR beat, while
  // the state is still MERGE, is the first beat.
  logic       fb_accept;
  logic       first_beat;
  logic       pass_at_port;
  logic       counted_at_port;
  logic [1:0] ready_hold;
  logic       feedback_valid;
  logic       feedback_pass;
  logic       feedback_last;
  logic       feedback_clock;

  assign fb_accept = fb_valid && fb_ready;
  assign first_beat = (state == FEEDBACK && !feedback_valid) || (state == MERGE && merge_done);
  assign pass_at_port = first_beat && fb_ok && count_match;
  assign counted_at_port = fb_accept && !fb_last && (state == COUNT || pass_at_port);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_ready <= 1'b0;
      ready_hold <= '0;
    end else if (GROUPS > 1 && counted_at_port) begin
      fb_ready <= 1'b0;
      ready_hold <= READY_GAP;
    end else if (!fb_ready) begin
      if (ready_hold == 2'd0) begin
        fb_ready <= 1'b1;
      end else begin
        ready_hold <= ready_hold - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback_valid <= 1'b0;
    end else begin
      feedback_valid <= fb_accept;
    end
  end

  clock_gate u_feedback_gate (.clk(clk), .enable(fb_accept), .test_enable(scan_en), .gated_clk(feedback_clock));

  always_ff @(posedge feedback_clock) begin
    feedback_word <= fb_data;
    feedback_pass <= pass_at_port;
    feedback_last <= fb_last;
  end

  // Retry state
  logic start_pass;

  assign start_pass = state == FEEDBACK && feedback_valid && feedback_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INPUT;
    end else begin
      case (state)
        INPUT: begin
          if (input_result && !input_error) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (merge_done) begin
            state <= FEEDBACK;
          end
        end
        FEEDBACK: begin
          if (feedback_valid) begin
            if (start_pass && feedback_last) begin
              state <= UPDATE;
            end else if (start_pass) begin
              state <= COUNT;
            end else if (!feedback_last) begin
              state <= DROP;
            end else begin
              state <= INPUT;
            end
          end
        end
        DROP: begin
          if (feedback_valid && feedback_last) begin
            state <= INPUT;
          end
        end
        COUNT: begin
          if (feedback_valid && feedback_last) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (update_done) begin
            state <= INPUT;
          end
        end
        default: begin
          state <= INPUT;
        end
      endcase
    end
  end

  assign merge_start = state == INPUT && input_result && !input_error;
  assign count_start = merge_done;
  assign count_beat = feedback_valid && (start_pass || state == COUNT);
  assign count_beat_last = feedback_last;
  assign update_request = count_beat && feedback_last;

  assign input_error_event = state == INPUT && input_result && input_error;
  assign retry_release = input_error_event
                      || (state == FEEDBACK && feedback_valid && feedback_last && !start_pass)
                      || (state == DROP && feedback_valid && feedback_last)
                      || (state == UPDATE && update_done);

  assign state_merge = state == MERGE;
  assign state_feedback = state == FEEDBACK;
  assign state_count = state == COUNT || state == UPDATE;
  assign stray_feedback = feedback_valid && (state == INPUT || state == MERGE || state == UPDATE);

endmodule
