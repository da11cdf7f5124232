// State of the testbench: stimulus queues, scoreboard bookkeeping and the register model
package llr_tb_state_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import llr_model_pkg::*;
  import llr_tb_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] BLOCK_ID = 32'h000;
  localparam logic [31:0] IRQ_STATUS = 32'h004;
  localparam logic [31:0] IRQ_ENABLE = 32'h008;
  localparam logic [31:0] RS_PQ_DIE = 32'h010;
  localparam logic [31:0] RS_CMD = 32'h014;
  localparam logic [31:0] RS_STATUS = 32'h018;
  localparam logic [31:0] RS_IRQ_ENABLE = 32'h01C;

  localparam int CAPABILITY = 'h000;
  localparam int COUNT_READS = 'h001;
  localparam int RECAL_SHIFT = 'h002;
  localparam int STATUS = 'h003;
  localparam int PART_IRQ_ENABLE = 'h004;
  localparam int ERROR_CAUSE = 'h005;
  localparam int COMMAND = 'h006;
  localparam int PAGE_ADDR = 'h007;
  localparam int TABLE = 'h100;
  localparam int COUNT = 'h200;

  localparam logic [31:0] BLOCK_ID_VALUE = 32'h504C_0001;

  function automatic logic [31:0] part_addr(int partition, int word);
    return 32'h1000 + 32'h1000 * partition + 4 * word;
  endfunction

  function automatic int table_index(logic [2:0] die, logic [1:0] page_type, int reads);
    return {die, page_type, 3'(reads)};
  endfunction

  function automatic int context_of(logic [2:0] die, logic [1:0] page_type);
    return {die, page_type};
  endfunction

  // Clocks, resets and cycle count, driven by the bench module

  real period_ns = 0.8888;
  real half_period;
  real action_offset;
  real drive_offset;
  real sample_offset;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  longint cycle = 0;

  // Error reporting

  int errors = 0;
  string test_name = "";

  function automatic void error(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("further errors are counted, not printed");
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) error(message);
  endfunction

  // Bench state

  typedef enum int { CH_RESET, CH_IDLE, CH_MERGE, CH_FEEDBACK, CH_COUNT, CH_DROP, CH_RELEASE } channel_state_e;

  int gap_percent = 0;
  int stall_percent = 0;
  bit axi_random = 0;
  bit axi_response_hold = 0;
  bit strict_llr_rate = 0;
  int count_lanes = 64;

  seq_beat_t seq_queue [4][$];
  Retry pending [4][$];
  Retry current [4];
  channel_state_e state [4];
  longint release_deadline [4];
  longint clear_end [4];
  bit state_reported [4];
  bit seq_hold [4];
  bit seq_moved [4];
  int retries_released [4];
  logic [255:0] llr_expect [4][$];
  bit llr_hold [4];
  int llr_beats [4];

  fb_beat_t fb_queue [4][$];
  int fb_wait [4];
  bit fb_hold [4];
  bit fb_moved [4];
  int fb_sent [4];
  int fb_index [4];
  longint fb_previous_cycle [4];
  longint fb_shown_cycle [4];
  bit fb_ready_reported [4];
  bit fb_pass_open [4];

  rs_beat_t rs_queue [$];
  bit rs_hold = 0;
  bit rs_moved = 0;
  int rs_stalls = 0;
  int rs_accepted = 0;
  bit rs_locked [2];
  int rs_locked_taken [2];

  rb_beat_t rb_expect [$];
  bit rb_hold = 0;
  int rb_contexts [$];
  int rebuilds_done = 0;

  int llr_checked = 0;
  int rb_checked = 0;
  int count_passes = 0;
  int axi_answered = 0;

  AxiRequest write_queue [$];
  AxiRequest read_queue [$];
  AxiRequest write_now;
  AxiRequest read_now;
  logic irq_seen = 1'b0;

  bit core_in_reset = 1;
  longint core_fall = 0;
  longint core_rise = -1;
  bit axi_in_reset = 1;
  longint axi_fall = 0;
  longint axi_rise = -1;

  // Register model

  int model_count_reads [4];
  int model_recal_shift [4];
  logic [4:0] model_status [4];
  logic [4:0] model_part_irq_enable [4];
  logic [4:0] model_error_cause [4];
  logic [2:0] model_error_reads [4];
  logic [26:0] model_page_addr [4];
  bit page_addr_known [4];
  logic [31:0] model_table [4][256];
  bit table_known [4][256];
  logic [31:0] model_count [4][64][8];
  logic [4:0] model_irq_enable;
  bit irq_enable_known;
  logic [5:0] model_rs_status;
  logic [5:0] model_rs_irq_enable;
  int p_die;
  int q_die;
  logic [63:0] syndrome_p [2][256];
  logic [63:0] syndrome_q [2][256];
  int rs_word [2];
  int rs_previous_die [2];
  bit rs_fresh [2];

  function automatic void reset_core_model();
    for (int n = 0; n < 4; n++) begin
      model_count_reads[n] = 7;
      clear_end[n] = -1;
      model_recal_shift[n] = 1;
      model_status[n] = 0;
      model_part_irq_enable[n] = 0;
      model_error_cause[n] = 0;
      model_error_reads[n] = 0;
      page_addr_known[n] = 0;
      for (int i = 0; i < 256; i++) table_known[n][i] = 0;
      for (int r = 0; r < 64; r++)
        for (int b = 0; b < 8; b++) model_count[n][r][b] = 0;
    end
    model_rs_status = 0;
    model_rs_irq_enable = 0;
    p_die = 30;
    q_die = 31;
    for (int c = 0; c < 2; c++) begin
      rs_word[c] = 0;
      rs_previous_die[c] = -1;
      rs_fresh[c] = 1;
      rs_locked[c] = 0;
      rs_locked_taken[c] = 0;
    end
  endfunction

  function automatic void flush_core_side();
    for (int n = 0; n < 4; n++) begin
      seq_queue[n].delete();
      pending[n].delete();
      current[n] = null;
      state[n] = CH_RESET;
      state_reported[n] = 0;
      seq_hold[n] = 0;
      seq_moved[n] = 0;
      llr_expect[n].delete();
      llr_hold[n] = 0;
      llr_beats[n] = 0;
      fb_queue[n].delete();
      fb_wait[n] = 0;
      fb_hold[n] = 0;
      fb_moved[n] = 0;
      fb_sent[n] = 0;
      fb_index[n] = 0;
      fb_ready_reported[n] = 0;
      fb_pass_open[n] = 0;
    end
    rs_queue.delete();
    rs_hold = 0;
    rs_moved = 0;
    rb_expect.delete();
    rb_contexts.delete();
    rb_hold = 0;
  endfunction

  function automatic bit core_settling();
    return core_fall >= 0 && cycle < core_fall + 6 && core_rise < core_fall + 6;
  endfunction

  function automatic bit core_quiet();
    return core_in_reset || core_settling();
  endfunction

  // aclk rises on odd clk edges, so this counts the aclk edges in (from, to]
  function automatic longint aclk_edges(longint from, longint to);
    longint first;
    if (to <= from) return 0;
    first = (from % 2 == 0) ? from + 1 : from + 2;
    if (first > to) return 0;
    return (to - first) / 2 + 1;
  endfunction

  // Engine helpers

  bit llr_reported [4];
  bit rb_reported = 0;
  bit bvalid_reported = 0;
  bit rvalid_reported = 0;

  // The simulator may evaluate both sides of && on class handles, so null tests stay in their own functions
  function automatic bit hold_due(int n);
    if (current[n] == null) return 0;
    if (fb_queue[n][0].stray) return 0;
    return current[n].fb_hold_at == fb_sent[n];
  endfunction

  function automatic bit needs_address(AxiRequest request);
    if (request == null) return 0;
    return !request.address_done;
  endfunction

  function automatic bit needs_data(AxiRequest request);
    if (request == null) return 0;
    return !request.data_done;
  endfunction

  function automatic bit awaits_response(AxiRequest request);
    if (request == null) return 0;
    return request.address_done && request.data_done;
  endfunction

  function automatic string access_name(AxiRequest request);
    if (request.write) return "write";
    return "read";
  endfunction

  function automatic bit gap_now();
    return gap_percent > 0 && $urandom_range(99) < gap_percent;
  endfunction

  function automatic bit stall_now();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  // A handshake on edge (cycle + 1) must not happen while either domain holds the slave in reset.
  function automatic void check_accept(string channel);
    longint handshake_edge;
    handshake_edge = cycle + 1;
    if (core_fall >= 0 && handshake_edge >= core_fall + 7 && (core_rise < core_fall || handshake_edge <= core_rise + 4))
      error($sformatf("AXI %s accepted on edge %0d while the core is in reset (rst_n fell in cycle %0d, rose in cycle %0d)",
                      channel, handshake_edge, core_fall, core_rise));
    if (axi_rise >= 0 && aclk_edges(axi_rise, handshake_edge) <= 2)
      error($sformatf("AXI %s accepted on aclk edge %0d after aresetn rose, before the synchronizer released",
                      channel, aclk_edges(axi_rise, handshake_edge)));
  endfunction

  function automatic void mark_core_reset(AxiRequest request);
    if (core_fall >= 0 && core_rise < core_fall + 6 && cycle + 1 > core_fall && cycle + 1 <= core_fall + 6)
      request.core_reset_cycle = core_fall;
  endfunction

  function automatic void finish_request(AxiRequest request);
    request.done = 1;
    axi_answered++;
    if (request.core_reset_cycle >= 0) begin
      if (request.response_cycle >= request.core_reset_cycle + 6 && request.resp != SLVERR)
        error($sformatf("AXI %s of %h met rst_n (fell in cycle %0d) and was answered %b, not SLVERR",
                        access_name(request), request.addr, request.core_reset_cycle, request.resp));
      return;
    end
    if (request.write && request.resp == OKAY) apply_write(request.addr, request.data);
  endfunction

  // Partition side

  function automatic void release_retry(int n);
    if (current[n] != null) begin
      current[n].released = 1;
      current[n].release_cycle = cycle;
    end
    retries_released[n]++;
    model_status[n][1] = 1;
    current[n] = null;
    state[n] = CH_IDLE;
    state_reported[n] = 0;
  endfunction

  function automatic void input_done(int n, Retry retry);
    logic [63:0] words [8];
    int index;
    retry.last_cycle = cycle;
    current[n] = retry;
    state_reported[n] = 0;
    llr_reported[n] = 0;
    model_error_reads[n] = 3'(retry.reads);
    if (retry.input_error) begin
      model_status[n][0] = 1;
      model_error_cause[n] = retry.cause;
      state[n] = CH_RELEASE;
      release_deadline[n] = cycle + 5;
      return;
    end
    index = table_index(retry.die, retry.page_type, retry.reads);
    if (!table_known[n][index]) error($sformatf("bench: channel %0d uses table entry %h before it was written", n, index));
    for (int w = 0; w < 256; w++) begin
      for (int k = 0; k < 8; k++) words[k] = retry.plane[k][w];
      llr_expect[n].push_back(merge_word(words, retry.reads, model_table[n][index]));
    end
    state[n] = CH_MERGE;
    llr_beats[n] = 0;
  endfunction

  function automatic void decoder_reply(int n, Retry retry);
    fb_beat_t beat;
    fb_wait[n] = retry.fb_delay;
    fb_sent[n] = 0;
    fb_index[n] = 0;
    for (int k = 0; k < retry.fb_beats; k++) begin
      beat.data = retry.fb_ok ? retry.truth[k % 256] : random_word();
      beat.ok = retry.fb_ok;
      beat.last = (k == retry.fb_beats - 1);
      beat.stray = 0;
      fb_queue[n].push_back(beat);
    end
  endfunction

  function automatic void count_beat(Retry retry, int w, logic [63:0] bits);
    logic [63:0] words [8];
    int b;
    for (int k = 0; k < 8; k++) words[k] = retry.plane[k][w];
    for (int lane = 0; lane < 64; lane++) begin
      b = cell_bin(words, retry.reads, lane);
      retry.counts[bits[lane]][b]++;
    end
  endfunction

  function automatic void store_counts(int n, Retry retry);
    logic [31:0] rows [2][8];
    int ctx;
    ctx = context_of(retry.die, retry.page_type);
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 8; b++) rows[t][b] = model_count[n][2 * ctx + t][b];
    count_update(rows, retry.counts);
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 8; b++) model_count[n][2 * ctx + t][b] = rows[t][b];
  endfunction

  // RS side

  function automatic void rs_model_beat(rs_beat_t beat);
    logic [63:0] term_p;
    logic [63:0] term_q;
    int c;
    int w;
    c = beat.stripe;
    if (beat.first) begin
      rs_word[c] = 0;
      rs_fresh[c] = 1;
    end else if (rs_word[c] != 0 && beat.die != rs_previous_die[c]) model_rs_status[4 + c] = 1;
    if (beat.last && rs_word[c] != 255) model_rs_status[4 + c] = 1;
    syndrome_terms(beat.die, p_die, q_die, beat.data, term_p, term_q);
    w = rs_word[c];
    if (rs_fresh[c]) begin
      syndrome_p[c][w] = term_p;
      syndrome_q[c][w] = term_q;
    end else begin
      syndrome_p[c][w] ^= term_p;
      syndrome_q[c][w] ^= term_q;
    end
    rs_previous_die[c] = beat.die;
    rs_word[c] = (w + 1) % 256;
    if (rs_word[c] == 0) rs_fresh[c] = 0;
    if (beat.last) model_rs_status[c] = 1;
  endfunction

  // Register model updates on a write answered OKAY

  function automatic logic [31:0] recal_entry(int n, int ctx);
    logic [31:0] entry;
    for (int b = 0; b < 8; b++)
      entry[4*b +: 4] = recal_llr(model_count[n][2 * ctx][b], model_count[n][2 * ctx + 1][b], model_recal_shift[n]);
    return entry;
  endfunction

  // Only the access that cancels the update sets UPDATE_CANCELLED
  function automatic void cancel_count_pass(int n);
    if (!current[n].cancelled) model_status[n][4] = 1;
    current[n].cancelled = 1;
  endfunction

  function automatic void run_command(int n, logic [31:0] data);
    int ctx;
    ctx = data[4:0];
    if (data[8] == data[9]) return;
    if (data[9]) begin
      for (int b = 0; b < 8; b++) begin
        model_count[n][2 * ctx][b] = 0;
        model_count[n][2 * ctx + 1][b] = 0;
      end
      if (state[n] == CH_COUNT) begin
        if (context_of(current[n].die, current[n].page_type) == ctx) cancel_count_pass(n);
      end
    end else begin
      model_table[n][8 * ctx + model_count_reads[n]] = recal_entry(n, ctx);
      table_known[n][8 * ctx + model_count_reads[n]] = 1;
    end
    model_status[n][2] = 1;
  endfunction

  function automatic void apply_write(logic [31:0] addr, logic [31:0] data);
    int n;
    int word;
    addr[1:0] = 0;
    if (addr >= 32'h5000) return;
    if (addr < 32'h1000) begin
      case (addr)
        IRQ_ENABLE: begin
          model_irq_enable = data[4:0];
          irq_enable_known = 1;
        end
        RS_PQ_DIE: begin
          p_die = data[4:0];
          q_die = data[12:8];
        end
        RS_STATUS: model_rs_status &= ~data[5:0];
        RS_IRQ_ENABLE: model_rs_irq_enable = data[5:0];
        default: ;
      endcase
      return;
    end
    n = addr[14:12] - 1;
    word = addr[11:2];
    if (word >= COUNT) model_count[n][(word - COUNT) / 8][(word - COUNT) % 8] = data;
    else if (word >= TABLE) begin
      model_table[n][word - TABLE] = data;
      table_known[n][word - TABLE] = 1;
    end else begin
      case (word)
        COUNT_READS: begin
          model_count_reads[n] = (data[2:0] == 0) ? 7 : data[2:0];
          // The clear starts before the write is answered, so its end is taken 64 cycles after the response
          clear_end[n] = cycle + 64;
          for (int r = 0; r < 64; r++)
            for (int b = 0; b < 8; b++) model_count[n][r][b] = 0;
          if (state[n] == CH_COUNT) cancel_count_pass(n);
        end
        RECAL_SHIFT: model_recal_shift[n] = data[1:0];
        STATUS: model_status[n] &= ~data[4:0];
        PART_IRQ_ENABLE: model_part_irq_enable[n] = data[4:0];
        COMMAND: run_command(n, data);
        default: ;
      endcase
    end
  endfunction

  // Expected read value, the bits that can be compared, and the response

  function automatic logic [1:0] expected_register(logic [31:0] addr, output logic [31:0] value, output logic [31:0] mask);
    int n;
    int word;
    value = 0;
    mask = 32'hFFFF_FFFF;
    addr[1:0] = 0;
    if (addr >= 32'h5000) return DECERR;
    if (addr < 32'h1000) begin
      case (addr)
        BLOCK_ID: value = BLOCK_ID_VALUE;
        IRQ_STATUS: value = {27'h0, model_irq_status()};
        IRQ_ENABLE: begin
          value = {27'h0, model_irq_enable};
          if (!irq_enable_known) mask = 32'hFFFF_FFE0;
        end
        RS_PQ_DIE: value = {19'h0, 5'(q_die), 3'h0, 5'(p_die)};
        RS_CMD: value = 0;
        RS_STATUS: begin
          value = {26'h0, model_rs_status};
          mask = 32'hFFFF_F8FF;
        end
        RS_IRQ_ENABLE: value = {26'h0, model_rs_irq_enable};
        default: return DECERR;
      endcase
      return OKAY;
    end
    n = addr[14:12] - 1;
    word = addr[11:2];
    if (word >= COUNT) value = model_count[n][(word - COUNT) / 8][(word - COUNT) % 8];
    else if (word >= TABLE) begin
      value = model_table[n][word - TABLE];
      if (!table_known[n][word - TABLE]) mask = 0;
    end else begin
      case (word)
        CAPABILITY: value = count_lanes;
        COUNT_READS: value = model_count_reads[n];
        RECAL_SHIFT: value = model_recal_shift[n];
        STATUS: begin
          value = {27'h0, model_status[n]};
          mask = 32'hFFFF_00FF;
        end
        PART_IRQ_ENABLE: value = {27'h0, model_part_irq_enable[n]};
        ERROR_CAUSE: value = {21'h0, model_error_reads[n], 3'h0, model_error_cause[n]};
        COMMAND: value = 0;
        PAGE_ADDR: begin
          value = {5'h0, model_page_addr[n]};
          if (!page_addr_known[n]) mask = 32'hF800_0000;
        end
        default: return DECERR;
      endcase
    end
    return OKAY;
  endfunction

  function automatic logic [4:0] model_irq_status();
    logic [4:0] value;
    for (int n = 0; n < 4; n++) value[n] = |(model_status[n] & model_part_irq_enable[n]);
    value[4] = |(model_rs_status & model_rs_irq_enable);
    return value;
  endfunction

  int retry_serial = 0;

endpackage
