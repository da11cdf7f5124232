// Self-checking top-level testbench of peniche_llr
module peniche_llr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import llr_model_pkg::*;
  import llr_tb_pkg::*;
  import llr_tb_state_pkg::*;
  import llr_tb_tests_pkg::*;

  // Clocks: aclk rises with every odd clk edge, as the external divider gives it

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    action_offset = period_ns / 8.0;
    drive_offset = period_ns / 4.0;
    sample_offset = period_ns * 7.0 / 8.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      aclk = ~aclk;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT ports

  logic        seq_valid [4];
  logic        seq_ready [4];
  logic [31:0] seq_data [4];
  logic [2:0]  seq_die [4];
  logic [1:0]  seq_page_type [4];
  logic [2:0]  seq_read_index [4];
  logic [26:0] seq_page_addr [4];
  logic        seq_last [4];

  logic         llr_valid [4];
  logic         llr_ready [4];
  logic [255:0] llr_data [4];
  logic         llr_last [4];

  logic        fb_valid [4];
  logic        fb_ready [4];
  logic [63:0] fb_data [4];
  logic        fb_ok [4];
  logic        fb_last [4];

  logic        rs_valid;
  logic        rs_ready;
  logic [63:0] rs_data;
  logic        rs_stripe;
  logic [4:0]  rs_die;
  logic        rs_first;
  logic        rs_last;

  logic        rb_valid;
  logic        rb_ready;
  logic [63:0] rb_data;
  logic        rb_index;
  logic        rb_last;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  logic [19:0] scan_out;

  peniche_llr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .seq0_valid      (seq_valid[0]),
    .seq0_ready      (seq_ready[0]),
    .seq0_data       (seq_data[0]),
    .seq0_die        (seq_die[0]),
    .seq0_page_type  (seq_page_type[0]),
    .seq0_read_index (seq_read_index[0]),
    .seq0_page_addr  (seq_page_addr[0]),
    .seq0_last       (seq_last[0]),
    .seq1_valid      (seq_valid[1]),
    .seq1_ready      (seq_ready[1]),
    .seq1_data       (seq_data[1]),
    .seq1_die        (seq_die[1]),
    .seq1_page_type  (seq_page_type[1]),
    .seq1_read_index (seq_read_index[1]),
    .seq1_page_addr  (seq_page_addr[1]),
    .seq1_last       (seq_last[1]),
    .seq2_valid      (seq_valid[2]),
    .seq2_ready      (seq_ready[2]),
    .seq2_data       (seq_data[2]),
    .seq2_die        (seq_die[2]),
    .seq2_page_type  (seq_page_type[2]),
    .seq2_read_index (seq_read_index[2]),
    .seq2_page_addr  (seq_page_addr[2]),
    .seq2_last       (seq_last[2]),
    .seq3_valid      (seq_valid[3]),
    .seq3_ready      (seq_ready[3]),
    .seq3_data       (seq_data[3]),
    .seq3_die        (seq_die[3]),
    .seq3_page_type  (seq_page_type[3]),
    .seq3_read_index (seq_read_index[3]),
    .seq3_page_addr  (seq_page_addr[3]),
    .seq3_last       (seq_last[3]),
    .llr0_valid      (llr_valid[0]),
    .llr0_ready      (llr_ready[0]),
    .llr0_data       (llr_data[0]),
    .llr0_last       (llr_last[0]),
    .llr1_valid      (llr_valid[1]),
    .llr1_ready      (llr_ready[1]),
    .llr1_data       (llr_data[1]),
    .llr1_last       (llr_last[1]),
    .llr2_valid      (llr_valid[2]),
    .llr2_ready      (llr_ready[2]),
    .llr2_data       (llr_data[2]),
    .llr2_last       (llr_last[2]),
    .llr3_valid      (llr_valid[3]),
    .llr3_ready      (llr_ready[3]),
    .llr3_data       (llr_data[3]),
    .llr3_last       (llr_last[3]),
    .fb0_valid       (fb_valid[0]),
    .fb0_ready       (fb_ready[0]),
    .fb0_data        (fb_data[0]),
    .fb0_ok          (fb_ok[0]),
    .fb0_last        (fb_last[0]),
    .fb1_valid       (fb_valid[1]),
    .fb1_ready       (fb_ready[1]),
    .fb1_data        (fb_data[1]),
    .fb1_ok          (fb_ok[1]),
    .fb1_last        (fb_last[1]),
    .fb2_valid       (fb_valid[2]),
    .fb2_ready       (fb_ready[2]),
    .fb2_data        (fb_data[2]),
    .fb2_ok          (fb_ok[2]),
    .fb2_last        (fb_last[2]),
    .fb3_valid       (fb_valid[3]),
    .fb3_ready       (fb_ready[3]),
    .fb3_data        (fb_data[3]),
    .fb3_ok          (fb_ok[3]),
    .fb3_last        (fb_last[3]),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_data         (rs_data),
    .rs_stripe       (rs_stripe),
    .rs_die          (rs_die),
    .rs_first        (rs_first),
    .rs_last         (rs_last),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_data         (rb_data),
    .rb_index        (rb_index),
    .rb_last         (rb_last),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Bench state and DUT inputs at time zero

  initial begin
    for (int n = 0; n < 4; n++) retries_released[n] = 0;
    model_irq_enable = 0;
    irq_enable_known = 1;
    reset_core_model();
    flush_core_side();
    write_now = null;
    read_now = null;
  end

  initial begin
    for (int n = 0; n < 4; n++) begin
      seq_valid[n] = 0;
      seq_data[n] = 0;
      seq_die[n] = 0;
      seq_page_type[n] = 0;
      seq_read_index[n] = 0;
      seq_page_addr[n] = 0;
      seq_last[n] = 0;
      llr_ready[n] = 1;
      fb_valid[n] = 0;
      fb_data[n] = 0;
      fb_ok[n] = 0;
      fb_last[n] = 0;
      llr_reported[n] = 0;
    end
    rs_valid = 0;
    rs_data = 0;
    rs_stripe = 0;
    rs_die = 0;
    rs_first = 0;
    rs_last = 0;
    rb_ready = 1;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
  end

  // Outputs waiting for ready, which must hold their payload until the transfer

  bit llr_waiting [4] = '{0, 0, 0, 0};
  logic [256:0] llr_held [4];
  bit rb_waiting = 0;
  logic [256:0] rb_held;
  bit b_waiting = 0;
  logic [256:0] b_held;
  bit r_waiting = 0;
  logic [256:0] r_held;

  // A payload that was waiting must come back unchanged with valid still high
  function automatic void check_held(string name, bit waiting, bit valid, logic [256:0] payload, logic [256:0] held);
    if (waiting && (!valid || payload !== held)) error($sformatf("%s dropped valid or changed its payload before ready", name));
  endfunction

  // Cycle engine. Bench sources and sinks change a quarter period after each clk edge and are
  // sampled an eighth of a period before the next edge, so zero-delay netlists see no race.

  function automatic void drive_core();
    seq_beat_t seq_beat;
    fb_beat_t fb_beat;
    rs_beat_t rs_beat;
    for (int n = 0; n < 4; n++) begin
      if (core_in_reset) seq_valid[n] = 0;
      else if (!seq_valid[n] || seq_moved[n]) begin
        seq_valid[n] = 0;
        if (seq_queue[n].size() > 0 && !seq_hold[n] && !gap_now()) begin
          seq_beat = seq_queue[n][0];
          seq_valid[n] = 1;
          seq_data[n] = seq_beat.data;
          seq_die[n] = seq_beat.die;
          seq_page_type[n] = seq_beat.page_type;
          seq_read_index[n] = seq_beat.read_index;
          seq_page_addr[n] = seq_beat.page_addr;
          seq_last[n] = seq_beat.last;
        end else if (gap_percent > 0) begin
          seq_data[n] = $urandom();
          seq_read_index[n] = 3'($urandom());
          seq_last[n] = 1'($urandom());
        end
      end
      seq_moved[n] = 0;

      llr_ready[n] = !llr_hold[n] && !stall_now();

      if (core_in_reset) fb_valid[n] = 0;
      else if (!fb_valid[n] || fb_moved[n]) begin
        fb_valid[n] = 0;
        if (fb_queue[n].size() > 0 && !fb_hold[n]) begin
          if (fb_wait[n] > 0) fb_wait[n]--;
          else if (hold_due(n)) begin
            fb_hold[n] = 1;
            current[n].fb_hold_at = -1;
          end else if (!gap_now()) begin
            fb_beat = fb_queue[n][0];
            fb_valid[n] = 1;
            fb_data[n] = fb_beat.data;
            fb_ok[n] = fb_beat.ok;
            fb_last[n] = fb_beat.last;
            fb_shown_cycle[n] = cycle;
          end
        end
        if (!fb_valid[n] && gap_percent > 0) begin
          fb_data[n] = random_word();
          fb_ok[n] = 1'($urandom());
          fb_last[n] = 1'($urandom());
        end
      end
      fb_moved[n] = 0;
    end

    if (core_in_reset) rs_valid = 0;
    else if (!rs_valid || rs_moved) begin
      rs_valid = 0;
      if (rs_queue.size() > 0 && !rs_hold && !gap_now()) begin
        rs_beat = rs_queue[0];
        rs_valid = 1;
        rs_data = rs_beat.data;
        rs_stripe = rs_beat.stripe;
        rs_die = rs_beat.die;
        rs_first = rs_beat.first;
        rs_last = rs_beat.last;
      end else if (gap_percent > 0) begin
        rs_data = random_word();
        rs_first = 1'($urandom());
        rs_last = 1'($urandom());
      end
    end
    rs_moved = 0;

    rb_ready = !rb_hold && !stall_now();
  endfunction

  function automatic void drive_axi();
    if (!aresetn) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      if (write_now != null) begin
        write_now.aborted = 1;
        write_now.done = 1;
        write_now = null;
      end
      if (read_now != null) begin
        read_now.aborted = 1;
        read_now.done = 1;
        read_now = null;
      end
      return;
    end

    if (write_now == null && write_queue.size() > 0) begin
      write_now = write_queue.pop_front();
      write_now.issue_cycle = cycle;
      write_now.address_delay = axi_random ? $urandom_range(3) : 0;
      write_now.data_delay = axi_random ? $urandom_range(3) : 0;
    end
    if (needs_address(write_now)) begin
      if (!s_axi_awvalid) begin
        if (write_now.address_delay > 0) write_now.address_delay--;
        else begin
          s_axi_awvalid = 1;
          s_axi_awaddr = write_now.addr;
        end
      end
    end else s_axi_awvalid = 0;
    if (needs_data(write_now)) begin
      if (!s_axi_wvalid) begin
        if (write_now.data_delay > 0) write_now.data_delay--;
        else begin
          s_axi_wvalid = 1;
          s_axi_wdata = write_now.data;
          s_axi_wstrb = write_now.strb;
        end
      end
    end else s_axi_wvalid = 0;
    s_axi_bready = !axi_response_hold && (!axi_random || $urandom_range(99) >= 40);

    if (read_now == null && read_queue.size() > 0) begin
      read_now = read_queue.pop_front();
      read_now.issue_cycle = cycle;
      read_now.address_delay = axi_random ? $urandom_range(3) : 0;
    end
    if (needs_address(read_now)) begin
      if (!s_axi_arvalid) begin
        if (read_now.address_delay > 0) read_now.address_delay--;
        else begin
          s_axi_arvalid = 1;
          s_axi_araddr = read_now.addr;
        end
      end
    end else s_axi_arvalid = 0;
    s_axi_rready = !axi_response_hold && (!axi_random || $urandom_range(99) >= 40);
  endfunction

  function automatic void sample_axi();
    irq_seen = irq;
    if (axi_in_reset) begin
      b_waiting = 0;
      r_waiting = 0;
      if (aclk_edges(axi_fall, cycle) >= 4) begin
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq)
          error($sformatf("AXI outputs or irq not low %0d aclk edges into aresetn (awready %b wready %b bvalid %b arready %b rvalid %b irq %b)",
                          aclk_edges(axi_fall, cycle), s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                          s_axi_rvalid, irq));
      end
      return;
    end

    check_held("B channel", b_waiting, s_axi_bvalid, 257'(s_axi_bresp), b_held);
    b_waiting = s_axi_bvalid && !s_axi_bready;
    b_held = 257'(s_axi_bresp);
    check_held("R channel", r_waiting, s_axi_rvalid, 257'({s_axi_rresp, s_axi_rdata}), r_held);
    r_waiting = s_axi_rvalid && !s_axi_rready;
    r_held = 257'({s_axi_rresp, s_axi_rdata});
    if (s_axi_bvalid) begin
      if (!awaits_response(write_now)) begin
        if (!bvalid_reported) error("bvalid high with no write outstanding");
        bvalid_reported = 1;
      end else begin
        if (write_now.response_cycle < 0) write_now.response_cycle = cycle;
        if (s_axi_bready) begin
          write_now.resp = s_axi_bresp;
          finish_request(write_now);
          write_now = null;
        end
      end
    end
    if (s_axi_rvalid) begin
      if (!awaits_response(read_now)) begin
        if (!rvalid_reported) error("rvalid high with no read outstanding");
        rvalid_reported = 1;
      end else begin
        if (read_now.response_cycle < 0) read_now.response_cycle = cycle;
        if (s_axi_rready) begin
          read_now.resp = s_axi_rresp;
          read_now.rdata = s_axi_rdata;
          finish_request(read_now);
          read_now = null;
        end
      end
    end

    if (s_axi_awvalid && s_axi_awready) begin
      check_accept("AW");
      write_now.address_done = 1;
      write_now.address_cycle = cycle + 1;
      mark_core_reset(write_now);
    end
    if (s_axi_wvalid && s_axi_wready) begin
      check_accept("W");
      write_now.data_done = 1;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      check_accept("AR");
      read_now.address_done = 1;
      read_now.data_done = 1;
      read_now.address_cycle = cycle + 1;
      mark_core_reset(read_now);
    end
  endfunction

  // Partition streams

  function automatic void sample_seq(int n);
    seq_beat_t beat;
    Retry retry;
    case (state[n])
      CH_RESET:
        if (seq_ready[n]) begin
          if (cycle < core_rise + 68)
            error($sformatf("seq%0d_ready high %0d cycles after rst_n rose, before the count clear", n, cycle - core_rise));
          state[n] = CH_IDLE;
        end
      CH_MERGE, CH_FEEDBACK, CH_COUNT, CH_DROP:
        if (seq_ready[n] && !state_reported[n]) begin
          error($sformatf("seq%0d_ready high in %s, before the retry is released", n, state[n].name()));
          state_reported[n] = 1;
        end
      CH_RELEASE:
        if (seq_ready[n]) release_retry(n);
        else if (cycle > release_deadline[n] && !state_reported[n]) begin
          error($sformatf("channel %0d retry not released by cycle %0d", n, release_deadline[n]));
          state_reported[n] = 1;
        end
      default: ;
    endcase
    if (!(seq_valid[n] && seq_ready[n])) return;

    if (state[n] != CH_IDLE) error($sformatf("seq%0d beat accepted in %s", n, state[n].name()));
    beat = seq_queue[n].pop_front();
    seq_moved[n] = 1;
    retry = pending[n][0];
    if (retry.first_cycle < 0) begin
      retry.first_cycle = cycle;
      model_page_addr[n] = beat.page_addr;
      page_addr_known[n] = 1;
    end
    if (beat.last) begin
      void'(pending[n].pop_front());
      input_done(n, retry);
    end
  endfunction

  function automatic void sample_llr(int n);
    logic [255:0] expected;
    int lane;
    check_held($sformatf("llr%0d", n), llr_waiting[n], llr_valid[n], {llr_last[n], llr_data[n]}, llr_held[n]);
    llr_waiting[n] = llr_valid[n] && !llr_ready[n];
    llr_held[n] = {llr_last[n], llr_data[n]};
    if (!llr_valid[n]) begin
      if (strict_llr_rate && state[n] == CH_MERGE && llr_beats[n] > 0 && !llr_reported[n]) begin
        error($sformatf("llr%0d beats not back to back with llr%0d_ready high (gap after beat %0d)", n, n, llr_beats[n]));
        llr_reported[n] = 1;
      end
      return;
    end
    if (state[n] != CH_MERGE) begin
      if (!llr_reported[n]) error($sformatf("llr%0d_valid high in %s, with no merge running", n, state[n].name()));
      llr_reported[n] = 1;
      return;
    end
    if (!llr_ready[n]) return;

    expected = llr_expect[n].pop_front();
    if (llr_data[n] !== expected) begin
      lane = 0;
      while (lane < 63 && llr_data[n][4*lane +: 4] === expected[4*lane +: 4]) lane++;
      error($sformatf("llr%0d word %0d lane %0d is %h, expected %h (retry %0d)", n, llr_beats[n], lane,
                      llr_data[n][4*lane +: 4], expected[4*lane +: 4], current[n].serial));
    end
    if (llr_last[n] !== (llr_expect[n].size() == 0))
      error($sformatf("llr%0d_last is %b on word %0d", n, llr_last[n], llr_beats[n]));
    llr_beats[n]++;
    llr_checked++;
    if (llr_expect[n].size() == 0) begin
      state[n] = CH_FEEDBACK;
      current[n].merged = 1;
      decoder_reply(n, current[n]);
    end
  endfunction

  function automatic void sample_fb(int n);
    fb_beat_t beat;
    Retry retry;
    // With fb_pass_open the first beat opens a count pass on trial; fb_ready high in the next cycle
    // shows that the design dropped the codeword instead, and the bench follows it.
    if (fb_pass_open[n] && state[n] == CH_COUNT && fb_index[n] == 1 && cycle == fb_previous_cycle[n] + 1) begin
      fb_pass_open[n] = 0;
      if (fb_ready[n]) begin
        current[n].count_pass = 0;
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < 8; b++) current[n].counts[t][b] = 0;
        state[n] = CH_DROP;
      end
    end
    if (!fb_ready[n] && cycle >= core_rise + 8 && !(state[n] == CH_COUNT && count_lanes < 64) && !fb_ready_reported[n]) begin
      error($sformatf("fb%0d_ready low in %s", n, state[n].name()));
      fb_ready_reported[n] = 1;
    end
    if (!(fb_valid[n] && fb_ready[n])) return;

    beat = fb_queue[n].pop_front();
    fb_moved[n] = 1;
    fb_sent[n]++;
    if (beat.stray) begin
      if (state[n] inside {CH_FEEDBACK, CH_COUNT, CH_DROP})
        error($sformatf("bench: stray feedback sent on channel %0d while a retry waits for feedback", n));
      model_status[n][3] = 1;
      return;
    end

    retry = current[n];
    if (state[n] == CH_FEEDBACK) begin
      retry.count_pass = beat.ok && (retry.reads == model_count_reads[n] || fb_pass_open[n]);
      state[n] = retry.count_pass ? CH_COUNT : CH_DROP;
    end else if (state[n] != CH_COUNT && state[n] != CH_DROP) begin
      error($sformatf("bench: feedback beat of a retry accepted on channel %0d in %s", n, state[n].name()));
      return;
    end
    if (state[n] == CH_COUNT) begin
      if (fb_index[n] > 0 && fb_shown_cycle[n] == fb_previous_cycle[n] + 1 && cycle - fb_previous_cycle[n] != 64 / count_lanes)
        error($sformatf("fb%0d count beat %0d taken %0d cycles after the previous one, not 64 / COUNT_LANES = %0d",
                        n, fb_index[n], cycle - fb_previous_cycle[n], 64 / count_lanes));
      count_beat(retry, fb_index[n] % 256, beat.data);
    end
    fb_previous_cycle[n] = cycle;
    fb_index[n]++;
    if (beat.last) begin
      retry.fb_last_cycle = cycle;
      if (state[n] == CH_COUNT) begin
        if (!retry.cancelled) store_counts(n, retry);
        count_passes++;
        release_deadline[n] = ((clear_end[n] > cycle) ? clear_end[n] : cycle) + 17;
      end else release_deadline[n] = cycle + 5;
      state[n] = CH_RELEASE;
      state_reported[n] = 0;
    end
  endfunction

  // RS streams

  function automatic void sample_rs();
    rs_beat_t beat;
    if (rs_valid && !rs_ready) rs_stalls++;
    if (!(rs_valid && rs_ready)) return;
    beat = rs_queue.pop_front();
    rs_moved = 1;
    rs_accepted++;
    if (rs_locked[beat.stripe]) begin
      rs_locked_taken[beat.stripe]++;
      if (rs_locked_taken[beat.stripe] == 3)
        error($sformatf("rs_ready let a third beat of context %0d in while it is locked by a rebuild", beat.stripe));
    end
    rs_model_beat(beat);
  endfunction

  function automatic void sample_rb();
    rb_beat_t expected;
    check_held("rb", rb_waiting, rb_valid, 257'({rb_index, rb_last, rb_data}), rb_held);
    rb_waiting = rb_valid && !rb_ready;
    rb_held = 257'({rb_index, rb_last, rb_data});
    if (!rb_valid) return;
    if (rb_expect.size() == 0) begin
      if (!rb_reported) error("rb_valid high with no rebuild running");
      rb_reported = 1;
      return;
    end
    if (!rb_ready) return;
    expected = rb_expect.pop_front();
    rb_checked++;
    if (rb_data !== expected.data || rb_index !== expected.index || rb_last !== expected.last)
      error($sformatf("rebuild beat %0d: data %h index %b last %b, expected %h %b %b", 256 * 2 - rb_expect.size() - 1,
                      rb_data, rb_index, rb_last, expected.data, expected.index, expected.last));
    if (expected.last) begin
      rs_locked[rb_contexts[0]] = 0;
      rs_locked_taken[rb_contexts[0]] = 0;
      void'(rb_contexts.pop_front());
      model_rs_status[2] = 1;
      rebuilds_done++;
    end
  endfunction

  function automatic void sample_core();
    if (core_in_reset && cycle >= core_fall + 6) begin
      for (int n = 0; n < 4; n++)
        if (seq_ready[n] || fb_ready[n] || llr_valid[n])
          error($sformatf("channel %0d ready or valid output high %0d cycles into rst_n (seq_ready %b fb_ready %b llr_valid %b)",
                          n, cycle - core_fall, seq_ready[n], fb_ready[n], llr_valid[n]));
      if (rs_ready || rb_valid)
        error($sformatf("rs_ready %b or rb_valid %b high %0d cycles into rst_n", rs_ready, rb_valid, cycle - core_fall));
    end
    if (!core_in_reset && cycle == core_rise + 8) begin
      for (int n = 0; n < 4; n++) check(fb_ready[n], $sformatf("fb%0d_ready not high 8 cycles after rst_n rose", n));
      check(rs_ready, "rs_ready not high 8 cycles after rst_n rose");
    end
    if (core_quiet()) begin
      for (int n = 0; n < 4; n++) llr_waiting[n] = 0;
      rb_waiting = 0;
      return;
    end
    for (int n = 0; n < 4; n++) begin
      sample_seq(n);
      sample_llr(n);
      sample_fb(n);
    end
    sample_rs();
    sample_rb();
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(drive_offset);
      if ((cycle % 2 == 1) != (aclk == 1'b1)) error("bench: aclk is not aligned to odd clk edges");
      drive_core();
      if (aclk) drive_axi();
      #(sample_offset - drive_offset);
      sample_core();
      if (!aclk) sample_axi();
    end
  end

  // Run selection and watchdog

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    Bench::run(test_name);
  end

  initial begin
    int limit;
    limit = 150000;
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge clk);
    $display("ERROR: watchdog expired after %0d cycles", limit);
    $display("BENCH FAIL: watchdog in %s", test_name);
    $finish;
  end

endmodule
