// Channel partition of Peniche-LLR
module llr_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [31:0]  seq_data,
  input  logic [2:0]   seq_die,
  input  logic [1:0]   seq_page_type,
  input  logic [2:0]   seq_read_index,
  input  logic [26:0]  seq_page_addr,
  input  logic         seq_last,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [255:0] llr_data,
  output logic         llr_last,

  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [63:0]  fb_data,
  input  logic         fb_ok,
  input  logic         fb_last,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,
  output logic         irq
);

  // Lanes of the count pass: 16, 32 or 64
  localparam int COUNT_LANES = 16;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Retry
  logic              retry_release;
  logic              retry_started;
  logic              input_result;
  logic              input_error;
  logic [4:0]        error_cause;
  logic [2:0]        read_count;
  logic [2:0]        retry_die;
  logic [1:0]        retry_page_type;
  logic [4:0]        retry_context;
  logic [26:0]       page_address;
  logic              merge_start;
  logic              merge_done;
  logic              count_start;
  logic              count_beat;
  logic              count_beat_last;
  logic [63:0]       feedback_word;
  logic              count_done;
  logic [15:0][23:0] category_count;
  logic              update_request;
  logic              update_done;
  logic              update_cancelled;
  logic              state_merge;
  logic              state_feedback;
  logic              state_count;
  logic              input_error_event;
  logic              stray_feedback;

  assign retry_context = {retry_die, retry_page_type};

  // Plane writes
  logic [6:0]  plane_write;
  logic [7:0]  plane_write_address;
  logic [63:0] plane_write_data;

  // Registers and commands
  logic [2:0]  count_reads;
  logic [1:0]  recal_shift;
  logic        clear_all_request;
  logic        clear_busy;
  logic        initial_clear_done;
  logic        recal_start;
  logic        clear_request;
  logic [4:0]  command_context;
  logic        recal_busy;
  logic        recal_done;
  logic        clear_context_busy;
  logic        clear_done;

  // Table and count accesses
  logic         table_request;
  logic         table_write;
  logic [7:0]   table_index;
  logic [31:0]  table_write_data;
  logic         table_done;
  logic [31:0]  table_read_data;
  logic         recal_table_request;
  logic [7:0]   recal_table_index;
  logic [31:0]  recal_table_entry;
  logic         recal_table_done;
  logic         counter_request;
  logic         counter_write;
  logic [8:0]   counter_address;
  logic [31:0]  counter_write_data;
  logic         counter_done;
  logic [31:0]  counter_read_data;
  logic         rows_request;
  logic [4:0]   rows_context;
  logic         row_zero_valid;
  logic         row_one_valid;
  logic [255:0] row_data;

  seq_in u_seq_in (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .seq_valid           (seq_valid),
    .seq_ready           (seq_ready),
    .seq_data            (seq_data),
    .seq_die             (seq_die),
    .seq_page_type       (seq_page_type),
    .seq_read_index      (seq_read_index),
    .seq_page_addr       (seq_page_addr),
    .seq_last            (seq_last),
    .input_enable        (initial_clear_done),
    .retry_release       (retry_release),
    .retry_started       (retry_started),
    .plane_write         (plane_write),
    .plane_write_address (plane_write_address),
    .plane_write_data    (plane_write_data),
    .input_result        (input_result),
    .input_error         (input_error),
    .error_cause         (error_cause),
    .read_count          (read_count),
    .retry_die           (retry_die),
    .retry_page_type     (retry_page_type),
    .page_address        (page_address)
  );

  retry_ctl #(
    .COUNT_LANES (COUNT_LANES)
  ) u_retry_ctl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fb_valid          (fb_valid),
    .fb_ready          (fb_ready),
    .fb_data           (fb_data),
    .fb_ok             (fb_ok),
    .fb_last           (fb_last),
    .input_result      (input_result),
    .input_error       (input_error),
    .read_count        (read_count),
    .count_reads       (count_reads),
    .retry_release     (retry_release),
    .merge_start       (merge_start),
    .merge_done        (merge_done),
    .count_start       (count_start),
    .count_beat        (count_beat),
    .count_beat_last   (count_beat_last),
    .feedback_word     (feedback_word),
    .update_request    (update_request),
    .update_done       (update_done),
    .state_merge       (state_merge),
    .state_feedback    (state_feedback),
    .state_count       (state_count),
    .input_error_event (input_error_event),
    .stray_feedback    (stray_feedback)
  );

  lane_path #(
    .COUNT_LANES (COUNT_LANES)
  ) u_lane_path (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .plane_write         (plane_write),
    .plane_write_address (plane_write_address),
    .plane_write_data    (plane_write_data),
    .read_count          (read_count),
    .retry_context       (retry_context),
    .merge_start         (merge_start),
    .merge_done          (merge_done),
    .count_start         (count_start),
    .count_beat          (count_beat),
    .count_beat_last     (count_beat_last),
    .feedback_word       (feedback_word),
    .count_done          (count_done),
    .category_count      (category_count),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .llr_data            (llr_data),
    .llr_last            (llr_last),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data),
    .recal_request       (recal_table_request),
    .recal_index         (recal_table_index),
    .recal_entry         (recal_table_entry),
    .recal_done          (recal_table_done)
  );

  count_store u_count_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear_all_request  (clear_all_request),
    .clear_busy         (clear_busy),
    .initial_clear_done (initial_clear_done),
    .clear_request      (clear_request),
    .clear_context      (command_context),
    .clear_context_busy (clear_context_busy),
    .clear_done         (clear_done),
    .count_pass_active  (state_count),
    .pass_context       (retry_context),
    .update_request     (update_request),
    .count_done         (count_done),
    .category_count     (category_count),
    .update_done        (update_done),
    .update_cancelled   (update_cancelled),
    .rows_request       (rows_request),
    .rows_context       (rows_context),
    .row_zero_valid     (row_zero_valid),
    .row_one_valid      (row_one_valid),
    .row_data           (row_data),
    .counter_request    (counter_request),
    .counter_write      (counter_write),
    .counter_address    (counter_address),
    .counter_write_data (counter_write_data),
    .counter_done       (counter_done),
    .counter_read_data  (counter_read_data)
  );

  recal u_recal (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .recal_start   (recal_start),
    .recal_context (command_context),
    .count_reads   (count_reads),
    .recal_shift   (recal_shift),
    .recal_busy    (recal_busy),
    .recal_done    (recal_done),
    .rows_request  (rows_request),
    .rows_context  (rows_context),
    .row_zero_valid (row_zero_valid),
    .row_one_valid  (row_one_valid),
    .row_data       (row_data),
    .table_request (recal_table_request),
    .table_index   (recal_table_index),
    .table_entry   (recal_table_entry),
    .table_done    (recal_table_done)
  );

  part_regs #(
    .COUNT_LANES (COUNT_LANES)
  ) u_part_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_ack            (cfg_ack),
    .irq                (irq),
    .count_reads        (count_reads),
    .recal_shift        (recal_shift),
    .clear_all_request  (clear_all_request),
    .recal_start        (recal_start),
    .clear_request      (clear_request),
    .command_context    (command_context),
    .recal_busy         (recal_busy),
    .clear_context_busy (clear_context_busy),
    .recal_done         (recal_done),
    .clear_done         (clear_done),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .counter_request    (counter_request),
    .counter_write      (counter_write),
    .counter_address    (counter_address),
    .counter_write_data (counter_write_data),
    .counter_done       (counter_done),
    .counter_read_data  (counter_read_data),
    .input_error_event  (input_error_event),
    .retry_release      (retry_release),
    .stray_feedback     (stray_feedback),
    .update_cancelled   (update_cancelled),
    .retry_busy         (retry_started),
    .state_merge        (state_merge),
    .state_feedback     (state_feedback),
    .state_count        (state_count),
    .clear_busy         (clear_busy),
    .input_result       (input_result),
    .error_cause        (error_cause),
    .read_count         (read_count),
    .page_address       (page_address)
  );

endmodule
