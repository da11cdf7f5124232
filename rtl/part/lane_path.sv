// Bin, table and count datapath of the channel partition.
//
// The seven plane SRAMs are read at one address per cycle. In the merge pass
// each lane's bin (the number of planes below the read count that read one)
// picks a 4-bit LLR from the table entry fetched at the start of the merge,
// and reads are issued only while the bin buffer has room for every beat in
// flight, so llr_ready can stall the port without stalling the SRAM pipeline.
// In the count pass the planes are read again for each feedback word, and the
// lanes add their (true bit, bin) categories into 16 pass accumulators.
module lane_path #(
  parameter int COUNT_LANES = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [6:0]        plane_write,
  input  logic [7:0]        plane_write_address,
  input  logic [63:0]       plane_write_data,

  input  logic [2:0]        read_count,
  input  logic [4:0]        retry_context,
  input  logic              merge_start,
  output logic              merge_done,
  input  logic              count_start,
  input  logic              count_beat,
  input  logic              count_beat_last,
  input  logic [63:0]       feedback_word,
  output logic              count_done,
  output logic [15:0][23:0] category_count,

  output logic              llr_valid,
  input  logic              llr_ready,
  output logic [255:0]      llr_data,
  output logic              llr_last,

  input  logic              table_request,
  input  logic              table_write,
  input  logic [7:0]        table_index,
  input  logic [31:0]       table_write_data,
  output logic              table_done,
  output logic [31:0]       table_read_data,
  input  logic              recal_request,
  input  logic [7:0]        recal_index,
  input  logic [31:0]       recal_entry,
  output logic              recal_done
);

  // A feedback word is counted in GROUPS cycles of COUNT_LANES lanes each
  localparam int GROUPS = 64 / COUNT_LANES;
  localparam int POPCOUNT_GROUPS = COUNT_LANES / 8;
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);
  localparam int FIFO_DEPTH = 6;

  // A beat holds its credit from read issue until the port takes it, at least
  // six cycles later, so seven credits (six buffer entries and the output flop)
  // keep one beat per cycle.
  localparam logic [2:0] CREDITS = 3'd7;

  // Merge read issue
  logic       merging;
  logic [7:0] merge_address;
  logic [2:0] in_flight;
  logic       merge_issue;
  logic       llr_pop;

  assign merge_issue = merging && in_flight != CREDITS;
  assign llr_pop = llr_valid && llr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merging <= 1'b0;
      merge_address <= '0;
    end else if (merge_start) begin
      merging <= 1'b1;
      merge_address <= '0;
    end else if (merge_issue) begin
      merge_address <= merge_address + 8'd1;
      if (merge_address == 8'd255) begin
        merging <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(merge_issue) - 3'(llr_pop);
    end
  end

  // Count read issue, one read per lane group
  logic                   group_active;
  logic [1:0]             group_index;
  logic                   group_last_beat;
  logic [7:0]             count_word;
  logic                   count_issue;
  logic [1:0]             issue_group;
  logic                   issue_last;
  logic [COUNT_LANES-1:0] issue_truth;

  assign count_issue = count_beat || group_active;
  assign issue_group = group_active ? group_index : 2'd0;
  assign issue_last = (group_active ? group_last_beat : count_beat_last) && issue_group == LAST_GROUP;
  assign issue_truth = feedback_word[COUNT_LANES * issue_group +: COUNT_LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      group_index <= '0;
      group_last_beat <= 1'b0;
      count_word <= '0;
    end else if (count_start) begin
      group_active <= 1'b0;
      count_word <= '0;
    end else if (count_issue) begin
      if (issue_group == LAST_GROUP) begin
        group_active <= 1'b0;
        count_word <= count_word + 8'd1;
      end else begin
        group_active <= 1'b1;
        group_index <= issue_group + 2'd1;
      end
      if (count_beat) begin
        group_last_beat <= count_beat_last;
      end
    end
  end

  // Plane SRAM pins
  logic             read_issue;
  logic [7:0]       read_address;
  logic [6:0]       plane_used;
  logic [6:0]       pin_enable;
  logic [6:0]       pin_write;
  logic [6:0][7:0]  pin_address;
  logic [63:0]      pin_data;
  logic [6:0][63:0] plane_read_data;

  assign read_issue = merge_issue || count_issue;
  assign read_address = merging ? merge_address : count_word;

  always_ff @(posedge clk) begin
    if (merge_start) begin
      for (int p = 0; p < 7; p++) begin
        plane_used[p] <= 3'(p) < read_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|plane_write) begin
      pin_data <= plane_write_data;
    end
  end

  for (genvar p = 0; p < 7; p++) begin : g_plane
    logic select;

    assign select = (read_issue && plane_used[p]) || plane_write[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_enable[p] <= 1'b0;
        pin_write[p] <= 1'b0;
      end else begin
        pin_enable[p] <= select;
        pin_write[p] <= plane_write[p];
      end
    end

    always_ff @(posedge clk) begin
      if (select) begin
        pin_address[p] <= plane_write[p] ? plane_write_address : read_address;
      end
    end

    sram_256x64 u_plane (
      .clk   (clk),
      .ce    (pin_enable[p]),
      .we    (pin_write[p]),
      .addr  (pin_address[p]),
      .wdata (pin_data),
      .rdata (plane_read_data[p])
    );
  end

  // Read tags, one stage per cycle of the plane pipeline
  logic       address_valid;
  logic       address_count;
  logic       address_last;
  logic [1:0] address_group;
  logic       data_valid;
  logic       data_count;
  logic       data_last;
  logic [1:0] data_group;
  logic       capture_valid;
  logic       capture_count;
  logic       capture_last;
  logic [1:0] capture_group;
  logic       carry_valid;
  logic       carry_count;
  logic       carry_last;
  logic [1:0] carry_group;
  logic       count_bins_valid;
  logic       count_last;
  logic [1:0] count_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
      carry_valid <= 1'b0;
      count_bins_valid <= 1'b0;
    end else begin
      address_valid <= read_issue;
      data_valid <= address_valid;
      capture_valid <= data_valid;
      carry_valid <= capture_valid;
      count_bins_valid <= carry_valid && carry_count;
    end
  end

  always_ff @(posedge clk) begin
    address_count <= !merging;
    address_last <= merging ? merge_address == 8'd255 : issue_last;
    address_group <= issue_group;
    data_count <= address_count;
    data_last <= address_last;
    data_group <= address_group;
    capture_count <= data_count;
    capture_last <= data_last;
    capture_group <= data_group;
    carry_count <= capture_count;
    carry_last <= capture_last;
    carry_group <= capture_group;
    count_last <= carry_last;
    count_group <= carry_group;
  end

  // True bits travel beside the plane data
  logic [COUNT_LANES-1:0] address_truth;
  logic [COUNT_LANES-1:0] data_truth;
  logic [COUNT_LANES-1:0] capture_truth;
  logic [COUNT_LANES-1:0] carry_truth;
  logic [COUNT_LANES-1:0] count_truth;
  logic [4:0]             truth_clock;

  clock_gate u_truth_gate0 (.clk(clk), .enable(count_issue), .test_enable(scan_en), .gated_clk(truth_clock[0]));
  clock_gate u_truth_gate1 (.clk(clk), .enable(address_valid && address_count), .test_enable(scan_en), .gated_clk(truth_clock[1]));
  clock_gate u_truth_gate2 (.clk(clk), .enable(data_valid && data_count), .test_enable(scan_en), .gated_clk(truth_clock[2]));
  clock_gate u_truth_gate3 (.clk(clk), .enable(capture_valid && capture_count), .test_enable(scan_en), .gated_clk(truth_clock[3]));
  clock_gate u_truth_gate4 (.clk(clk), .enable(carry_valid && carry_count), .test_enable(scan_en), .gated_clk(truth_clock[4]));

  always_ff @(posedge truth_clock[0]) begin
    address_truth <= issue_truth;
  end

  always_ff @(posedge truth_clock[1]) begin
    data_truth <= address_truth;
  end

  always_ff @(posedge truth_clock[2]) begin
    capture_truth <= data_truth;
  end

  always_ff @(posedge truth_clock[3]) begin
    carry_truth <= capture_truth;
  end

  always_ff @(posedge truth_clock[4]) begin
    count_truth <= carry_truth;
  end

  // Read data capture at each macro, then carried to the lanes
  logic [6:0][63:0] plane_capture;
  logic [6:0][63:0] plane_carry;
  logic [6:0]       capture_clock;
  logic             carry_clock;

  for (genvar p = 0; p < 7; p++) begin : g_capture
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (data_valid && plane_used[p]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock[p])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clock[p]) begin
      captured <= plane_read_data[p];
    end

    assign plane_capture[p] = captured;
  end

  clock_gate u_carry_gate (.clk(clk), .enable(capture_valid), .test_enable(scan_en), .gated_clk(carry_clock));

  always_ff @(posedge carry_clock) begin
    plane_carry <= plane_capture;
  end

  // Bins
  logic [63:0][2:0] lane_bins;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [1:0] low_sum;
      logic [1:0] high_sum;
      low_sum = {1'b0, plane_carry[0][i] & plane_used[0]}
              + {1'b0, plane_carry[1][i] & plane_used[1]}
              + {1'b0, plane_carry[2][i] & plane_used[2]};
      high_sum = {1'b0, plane_carry[3][i] & plane_used[3]}
               + {1'b0, plane_carry[4][i] & plane_used[4]}
               + {1'b0, plane_carry[5][i] & plane_used[5]};
      lane_bins[i] = {1'b0, low_sum} + {1'b0, high_sum} + {2'b00, plane_carry[6][i] & plane_used[6]};
    end
  end

  // Bin buffer of the merge pass
  logic [FIFO_DEPTH-1:0][63:0][2:0] fifo_bins;
  logic [FIFO_DEPTH-1:0]            fifo_last;
  logic [FIFO_DEPTH-1:0]            fifo_clock;
  logic [2:0]                       write_pointer;
  logic [2:0]                       read_pointer;
  logic [2:0]                       fifo_count;
  logic                             merge_write;
  logic                             output_load;
  logic [63:0][2:0]                 head_bins;
  logic                             head_merge_last;

  assign merge_write = carry_valid && !carry_count;
  assign output_load = fifo_count != 3'd0 && (!llr_valid || llr_ready);
  assign head_bins = fifo_bins[read_pointer];
  assign head_merge_last = fifo_last[read_pointer];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (merge_write && write_pointer == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (fifo_clock[e])
    );

    logic [63:0][2:0] entry_bins;
    logic             entry_last;

    always_ff @(posedge fifo_clock[e]) begin
      entry_bins <= lane_bins;
      entry_last <= carry_last;
    end

    assign fifo_bins[e] = entry_bins;
    assign fifo_last[e] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (merge_write) begin
        write_pointer <= write_pointer == 3'(FIFO_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer == 3'(FIFO_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 3'(merge_write) - 3'(output_load);
    end
  end

  // Table port
  logic        table_pin_enable;
  logic        table_pin_write;
  logic [7:0]  table_pin_address;
  logic [31:0] table_pin_data;
  logic [31:0] table_rdata;
  logic        recal_grant;
  logic        register_grant;
  logic        register_busy;
  logic        fetch_address;
  logic        fetch_data;
  logic        fetch_capture;
  logic        register_read_address;
  logic        register_read_data;
  logic [31:0] table_capture;
  logic [31:0] table_entry;
  logic        table_capture_clock;
  logic        table_entry_clock;

  assign register_busy = register_read_address || register_read_data || table_done;
  assign recal_grant = recal_request && !recal_done && !merge_start;
  assign register_grant = table_request && !register_busy && !merge_start && !recal_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pin_enable <= 1'b0;
      table_pin_write <= 1'b0;
      fetch_address <= 1'b0;
      fetch_data <= 1'b0;
      fetch_capture <= 1'b0;
      register_read_address <= 1'b0;
      register_read_data <= 1'b0;
      table_done <= 1'b0;
      recal_done <= 1'b0;
    end else begin
      table_pin_enable <= merge_start || recal_grant || register_grant;
      table_pin_write <= recal_grant || (register_grant && table_write);
      fetch_address <= merge_start;
      fetch_data <= fetch_address;
      fetch_capture <= fetch_data;
      register_read_address <= register_grant && !table_write;
      register_read_data <= register_read_address;
      table_done <= (register_grant && table_write) || register_read_data;
      recal_done <= recal_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      table_pin_address <= {retry_context, read_count};
    end else if (recal_grant) begin
      table_pin_address <= recal_index;
      table_pin_data <= recal_entry;
    end else if (register_grant) begin
      table_pin_address <= table_index;
      table_pin_data <= table_write_data;
    end
  end

  sram_256x32 u_table (
    .clk   (clk),
    .ce    (table_pin_enable),
    .we    (table_pin_write),
    .addr  (table_pin_address),
    .wdata (table_pin_data),
    .rdata (table_rdata)
  );

  clock_gate u_table_capture_gate (
    .clk         (clk),
    .enable      (fetch_data || register_read_data),
    .test_enable (scan_en),
    .gated_clk   (table_capture_clock)
  );

  clock_gate u_table_entry_gate (.clk(clk), .enable(fetch_capture), .test_enable(scan_en), .gated_clk(table_entry_clock));

  always_ff @(posedge table_capture_clock) begin
    table_capture <= table_rdata;
  end

  always_ff @(posedge table_entry_clock) begin
    table_entry <= table_capture;
  end

  assign table_read_data = table_capture;

  // LLR lookup and output flop
  logic [255:0] llr_lookup;
  logic         llr_clock;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      llr_lookup[4 * i +: 4] = table_entry[{head_bins[i], 2'b00} +: 4];
    end
  end

  clock_gate u_llr_gate (.clk(clk), .enable(output_load), .test_enable(scan_en), .gated_clk(llr_clock));

  always_ff @(posedge llr_clock) begin
    llr_data <= llr_lookup;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      llr_valid <= output_load || (llr_valid && !llr_ready);
      if (output_load) begin
        llr_last <= head_merge_last;
      end
    end
  end

  assign merge_done = llr_pop && llr_last;

  // Bin stage of the count pass
  logic [63:0][2:0] count_bins;
  logic             count_bins_clock;

  clock_gate u_count_bins_gate (
    .clk         (clk),
    .enable      (carry_valid && carry_count),
    .test_enable (scan_en),
    .gated_clk   (count_bins_clock)
  );

  always_ff @(posedge count_bins_clock) begin
    count_bins <= lane_bins;
  end

  // Category counts of eight lanes
  logic [COUNT_LANES-1:0][3:0]                category;
  logic [64 * POPCOUNT_GROUPS - 1:0]          lane_sum;
  logic [64 * POPCOUNT_GROUPS - 1:0]          lane_sum_next;
  logic                                       lane_sum_valid;
  logic                                       lane_sum_last;
  logic                                       lane_sum_clock;

  always_comb begin
    for (int j = 0; j < COUNT_LANES; j++) begin
      category[j] = {count_truth[j], count_bins[COUNT_LANES * count_group + j]};
    end
  end

  always_comb begin
    for (int g = 0; g < POPCOUNT_GROUPS; g++) begin
      for (int c = 0; c < 16; c++) begin
        logic [1:0] pair_sum_a;
        logic [1:0] pair_sum_b;
        logic [1:0] pair_sum_c;
        logic [1:0] pair_sum_d;
        pair_sum_a = {1'b0, category[8 * g + 0] == 4'(c)} + {1'b0, category[8 * g + 1] == 4'(c)};
        pair_sum_b = {1'b0, category[8 * g + 2] == 4'(c)} + {1'b0, category[8 * g + 3] == 4'(c)};
        pair_sum_c = {1'b0, category[8 * g + 4] == 4'(c)} + {1'b0, category[8 * g + 5] == 4'(c)};
        pair_sum_d = {1'b0, category[8 * g + 6] == 4'(c)} + {1'b0, category[8 * g + 7] == 4'(c)};
        lane_sum_next[4 * (16 * g + c) +: 4] = ({2'b00, pair_sum_a} + {2'b00, pair_sum_b}) + ({2'b00, pair_sum_c} + {2'b00, pair_sum_d});
      end
    end
  end

  clock_gate u_lane_sum_gate (.clk(clk), .enable(count_bins_valid), .test_enable(scan_en), .gated_clk(lane_sum_clock));

  always_ff @(posedge lane_sum_clock) begin
    lane_sum <= lane_sum_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sum_valid <= 1'b0;
    end else begin
      lane_sum_valid <= count_bins_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_sum_last <= count_last;
  end

  // Category counts of all lanes
  logic [15:0][6:0] word_sum;
  logic [15:0][6:0] word_sum_next;
  logic             word_sum_valid;
  logic             word_sum_last;
  logic             word_sum_clock;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      word_sum_next[c] = '0;
      for (int g = 0; g < POPCOUNT_GROUPS; g++) begin
        word_sum_next[c] = word_sum_next[c] + 7'(lane_sum[4 * (16 * g + c) +: 4]);
      end
    end
  end

  clock_gate u_word_sum_gate (.clk(clk), .enable(lane_sum_valid), .test_enable(scan_en), .gated_clk(word_sum_clock));

  always_ff @(posedge word_sum_clock) begin
    word_sum <= word_sum_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_sum_valid <= 1'b0;
    end else begin
      word_sum_valid <= lane_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_sum_last <= lane_sum_last;
  end

  // Pass accumulators
  // The clear follows count_start by a cycle, because count_start comes from
  // the llr_ready port in the same cycle and the accumulators are a wide load.
  // The first word sum of a pass comes at least five cycles after count_start.
  // At 24 bits a pass of up to 2^18 - 1 beats is counted exactly, and a sum
  // below 2^24 always fits a row counter once the row has been halved.
  logic accumulator_clock;
  logic accumulator_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_clear <= 1'b0;
    end else begin
      accumulator_clear <= count_start;
    end
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_clear || word_sum_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    for (int c = 0; c < 16; c++) begin
      if (accumulator_clear) begin
        category_count[c] <= '0;
      end else begin
        category_count[c] <= category_count[c] + 24'(word_sum[c]);
      end
    end
  end

  assign count_done = word_sum_valid && word_sum_last;

  // First LLR within six cycles of the first plane read of a merge
  logic       latency_tracking;
  logic [2:0] latency_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_tracking <= 1'b0;
      latency_cycles <= '0;
    end else if (merge_issue && merge_address == 8'd0) begin
      latency_tracking <= 1'b1;
      latency_cycles <= '0;
    end else if (latency_tracking) begin
      if (llr_valid) begin
        latency_tracking <= 1'b0;
      end else begin
        latency_cycles <= latency_cycles + 3'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // The check waits until rst_n has been low once: a gate-level run starts
  // its registers at random values, and the reset pipeline ahead of rst_n
  // can hold it high for the first cycles with latency_cycles undefined.
  logic latency_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      latency_reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && latency_reset_seen && latency_tracking && !llr_valid) begin
      assert (latency_cycles < 3'd6) else $error("lane_path: no LLR beat six cycles after the first plane read");
    end
  end
`endif

endmodule
