// Read data input of the channel partition.
//
// Beats are registered at the port, paired into 64-bit words and written to
// the plane of their read index. Each plane keeps its own beat count and its
// own low-half holder, so reads may arrive in any order. The beat with
// seq_last closes the input, and one cycle later the plane counts give the
// read count and every input error cause that applies.
module seq_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seq_valid,
  output logic        seq_ready,
  input  logic [31:0] seq_data,
  input  logic [2:0]  seq_die,
  input  logic [1:0]  seq_page_type,
  input  logic [2:0]  seq_read_index,
  input  logic [26:0] seq_page_addr,
  input  logic        seq_last,

  input  logic        input_enable,
  input  logic        retry_release,
  output logic        retry_started,

  output logic [6:0]  plane_write,
  output logic [7:0]  plane_write_address,
  output logic [63:0] plane_write_data,

  output logic        input_result,
  output logic        input_error,
  output logic [4:0]  error_cause,
  output logic [2:0]  read_count,
  output logic [2:0]  retry_die,
  output logic [1:0]  retry_page_type,
  output logic [26:0] page_address
);

  // Port registers
  logic        seq_accept;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [2:0]  beat_index;
  logic        beat_last;
  logic        input_closed;
  logic        input_closed_next;
  logic        beat_clock;
  logic        sideband_clock;

  assign seq_accept = seq_valid && seq_ready;
  assign input_closed_next = (input_closed || (seq_accept && seq_last)) && !retry_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_ready <= 1'b0;
      input_closed <= 1'b0;
      beat_valid <= 1'b0;
      retry_started <= 1'b0;
    end else begin
      seq_ready <= input_enable && !input_closed_next;
      input_closed <= input_closed_next;
      beat_valid <= seq_accept;
      if (retry_release) begin
        retry_started <= 1'b0;
      end else if (seq_accept) begin
        retry_started <= 1'b1;
      end
    end
  end

  clock_gate u_beat_gate (.clk(clk), .enable(seq_accept), .test_enable(scan_en), .gated_clk(beat_clock));

  always_ff @(posedge beat_clock) begin
    beat_data <= seq_data;
    beat_index <= seq_read_index;
    beat_last <= seq_last;
  end

  // Die, page type and page address come from the first beat of the retry
  clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (seq_accept && !retry_started),
    .test_enable (scan_en),
    .gated_clk   (sideband_clock)
  );

  always_ff @(posedge sideband_clock) begin
    retry_die <= seq_die;
    retry_page_type <= seq_page_type;
    page_address <= seq_page_addr;
  end

  // Plane beat counts and low halves
  logic [6:0][9:0]  plane_beats;
  logic [6:0][31:0] low_half;
  logic [6:0]       low_half_clock;
  logic [9:0]       beat_count;
  logic             index_seven;
  logic             repeated;
  logic             beat_stored;
  logic             repeated_seen;
  logic             index_seven_seen;
  logic             evaluate;

  assign index_seven = beat_index == 3'd7;
  assign beat_count = index_seven ? 10'd0 : plane_beats[beat_index];
  assign repeated = beat_count[9];
  assign beat_stored = beat_valid && !index_seven && !repeated;

  for (genvar p = 0; p < 7; p++) begin : g_plane
    logic [31:0] held;

    clock_gate u_low_half_gate (
      .clk         (clk),
      .enable      (beat_stored && beat_index == 3'(p) && !beat_count[0]),
      .test_enable (scan_en),
      .gated_clk   (low_half_clock[p])
    );

    always_ff @(posedge low_half_clock[p]) begin
      held <= beat_data;
    end

    assign low_half[p] = held;
    assign plane_write[p] = beat_stored && beat_index == 3'(p) && beat_count[0];
  end

  assign plane_write_address = beat_count[8:1];
  assign plane_write_data = {beat_data, index_seven ? 32'd0 : low_half[beat_index]};

  always_ff @(posedge clk) begin
    if (!rst_n || retry_release) begin
      plane_beats <= '0;
      repeated_seen <= 1'b0;
      index_seven_seen <= 1'b0;
      evaluate <= 1'b0;
    end else begin
      if (beat_stored) begin
        plane_beats[beat_index] <= beat_count + 10'd1;
      end
      if (beat_valid && !index_seven && repeated) begin
        repeated_seen <= 1'b1;
      end
      if (beat_valid && index_seven) begin
        index_seven_seen <= 1'b1;
      end
      evaluate <= beat_valid && beat_last;
    end
  end

  // Input check after the last beat
  logic [6:0] complete;
  logic [6:0] written;
  logic [2:0] complete_count;
  logic       short_read;
  logic       gap;
  logic [4:0] cause;

  always_comb begin
    complete_count = '0;
    gap = 1'b0;
    for (int p = 0; p < 7; p++) begin
      complete[p] = plane_beats[p] >= 10'd512;
      written[p] = plane_beats[p] != 10'd0;
      complete_count = complete_count + 3'(complete[p]);
    end
    for (int p = 0; p < 6; p++) begin
      if (!complete[p] && (complete >> (p + 1)) != 7'd0) begin
        gap = 1'b1;
      end
    end
  end

  assign short_read = |(written & ~complete);
  assign cause = {index_seven_seen, complete_count == 3'd0, repeated_seen, gap, short_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_result <= 1'b0;
      input_error <= 1'b0;
      error_cause <= '0;
      read_count <= '0;
    end else begin
      input_result <= evaluate;
      if (evaluate) begin
        input_error <= |cause;
        error_cause <= cause;
        read_count <= complete_count;
      end
    end
  end

endmodule
