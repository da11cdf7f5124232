// Test sequences, kept as static tasks of one class so that each is built once instead of being copied into every caller
package llr_tb_tests_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import llr_model_pkg::*;
  import llr_tb_pkg::*;
  import llr_tb_state_pkg::*;

  class Bench;

    // Test helpers. Tests act an eighth of a period after the clk edge, ahead of the engine.

    static task automatic tick(int count = 1);
      repeat (count) begin
        @(posedge clk);
        #(action_offset);
      end
    endtask

    static task automatic tick_to_aclk();
      tick();
      if (!aclk) tick();
    endtask

    // Resets

    static task automatic core_reset_begin();
      rst_n = 0;
      core_in_reset = 1;
      core_fall = cycle;
      if (awaits_response(write_now)) write_now.core_reset_cycle = cycle;
      if (awaits_response(read_now)) read_now.core_reset_cycle = cycle;
      flush_core_side();
      reset_core_model();
    endtask

    static task automatic core_reset_end();
      rst_n = 1;
      core_in_reset = 0;
      core_rise = cycle;
    endtask

    static task automatic core_reset(int length = 8);
      core_reset_begin();
      irq_enable_known = 0;
      tick(length);
      core_reset_end();
    endtask

    static task automatic axi_reset_begin();
      aresetn = 0;
      axi_in_reset = 1;
      axi_fall = cycle;
      irq_enable_known = 0;
    endtask

    static task automatic axi_reset_end();
      aresetn = 1;
      axi_in_reset = 0;
      axi_rise = cycle;
    endtask

    static task automatic axi_reset(int aclk_cycles = 8);
      axi_reset_begin();
      tick(2 * aclk_cycles);
      axi_reset_end();
    endtask

    static task automatic wait_core_ready(int limit = 300);
      longint start;
      bit ready;
      start = cycle;
      do begin
        tick();
        ready = 1;
        for (int n = 0; n < 4; n++) if (state[n] == CH_RESET) ready = 0;
        if (cycle - start > limit) begin
          error($sformatf("seq_ready did not rise within %0d cycles after rst_n rose", limit));
          return;
        end
      end while (!ready);
    endtask

    // Both resets from time zero, 8 aclk cycles long, released in a cycle that starts with an aclk edge
    static task automatic power_up();
      tick(17);
      core_reset_end();
      axi_reset_end();
      model_irq_enable = 0;
      irq_enable_known = 1;
      wait_core_ready();
    endtask

    // AXI4-Lite master

    static function automatic AxiRequest axi_write_start(logic [31:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      AxiRequest request;
      request = new(1, addr, data, strb);
      write_queue.push_back(request);
      return request;
    endfunction

    static function automatic AxiRequest axi_read_start(logic [31:0] addr);
      AxiRequest request;
      request = new(0, addr, 0, 4'hF);
      read_queue.push_back(request);
      return request;
    endfunction

    static task automatic axi_wait(AxiRequest request, int limit = 3000);
      longint start;
      start = cycle;
      while (!request.done) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("AXI %s of %h not answered within %0d cycles", access_name(request), request.addr, limit));
          request.aborted = 1;
          return;
        end
      end
    endtask

    static task automatic reg_write(logic [31:0] addr, logic [31:0] data, logic [1:0] resp = OKAY, logic [3:0] strb = 4'hF);
      AxiRequest request;
      request = axi_write_start(addr, data, strb);
      axi_wait(request);
      if (!request.aborted && request.resp !== resp)
        error($sformatf("write of %h to %h answered %b, expected %b", data, addr, request.resp, resp));
    endtask

    static task automatic reg_read(logic [31:0] addr, output logic [31:0] data, input logic [1:0] resp = OKAY);
      AxiRequest request;
      request = axi_read_start(addr);
      axi_wait(request);
      data = request.rdata;
      if (!request.aborted && request.resp !== resp)
        error($sformatf("read of %h answered %b, expected %b", addr, request.resp, resp));
    endtask

    static task automatic reg_check(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        error($sformatf("%s read %h from %h, expected %h (mask %h)", what, data, addr, expected, mask));
    endtask

    // A read compared with the register model
    static task automatic reg_check_model(logic [31:0] addr, logic [31:0] extra_mask = 32'hFFFF_FFFF);
      logic [31:0] expected;
      logic [31:0] mask;
      logic [31:0] data;
      logic [1:0] resp;
      resp = expected_register(addr, expected, mask);
      reg_read(addr, data, resp);
      mask &= extra_mask;
      if (resp == DECERR) mask = 32'hFFFF_FFFF;
      if ((data & mask) !== (expected & mask))
        error($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    static task automatic check_partition_registers(int n);
      reg_check_model(part_addr(n, COUNT_READS));
      reg_check_model(part_addr(n, RECAL_SHIFT));
      reg_check_model(part_addr(n, STATUS));
      reg_check_model(part_addr(n, PART_IRQ_ENABLE));
      reg_check_model(part_addr(n, ERROR_CAUSE));
    endtask

    static task automatic check_block_registers();
      reg_check_model(BLOCK_ID);
      reg_check_model(IRQ_STATUS);
      reg_check_model(IRQ_ENABLE);
      reg_check_model(RS_PQ_DIE);
      reg_check_model(RS_STATUS);
      reg_check_model(RS_IRQ_ENABLE);
    endtask

    static task automatic read_capability();
      logic [31:0] data;
      reg_read(part_addr(0, CAPABILITY), data);
      count_lanes = data[7:0];
      if (!(count_lanes inside {16, 32, 64})) begin
        error($sformatf("COUNT_LANES reads %0d, not 16, 32 or 64", count_lanes));
        count_lanes = 64;
      end
    endtask

    static task automatic wait_clear_done(int n);
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        reg_read(part_addr(n, STATUS), data);
        polls++;
      end while (data[13] && polls < 40);
      check(!data[13], $sformatf("partition %0d clear still busy after %0d polls", n, polls));
    endtask

    static task automatic set_count_reads(int n, int reads);
      reg_write(part_addr(n, COUNT_READS), reads);
      wait_clear_done(n);
    endtask

    static task automatic wait_command_done(int n);
      logic [31:0] data;
      int polls;
      polls = 0;
      do begin
        reg_read(part_addr(n, STATUS), data);
        polls++;
      end while ((!data[2] || data[12]) && polls < 40);
      check(data[2] && !data[12], $sformatf("partition %0d command not done after %0d polls (STATUS %h)", n, polls, data));
      reg_write(part_addr(n, STATUS), 32'h4);
    endtask

    // Count rows of one context against the model
    static task automatic check_counts(int n, int ctx, string what = "");
      logic [31:0] data;
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) begin
          reg_read(part_addr(n, COUNT + 8 * (2 * ctx + t) + b), data);
          if (data !== model_count[n][2 * ctx + t][b])
            error($sformatf("%s partition %0d context %0d counter t=%0d b=%0d is %h, expected %h", what, n, ctx, t, b,
                            data, model_count[n][2 * ctx + t][b]));
        end
    endtask

    static task automatic preload_counts(int n, int ctx, logic [31:0] values [2][8]);
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) reg_write(part_addr(n, COUNT + 8 * (2 * ctx + t) + b), values[t][b]);
    endtask

    static function automatic Retry new_retry(int n, int die, int page_type, int reads = 0);
      Retry retry;
      retry = new(n, retry_serial, 3'(die), 2'(page_type));
      retry_serial++;
      if (reads > 0) retry.add_reads(reads);
      return retry;
    endfunction

    static function automatic void queue_retry(Retry retry);
      seq_beat_t beats [$];
      retry.beats(beats);
      foreach (beats[i]) seq_queue[retry.channel].push_back(beats[i]);
      pending[retry.channel].push_back(retry);
    endfunction

    static task automatic wait_retry(Retry retry, int limit = 30000);
      longint start;
      start = cycle;
      while (!retry.released) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("retry %0d on channel %0d not released within %0d cycles", retry.serial, retry.channel, limit));
          return;
        end
      end
    endtask

    static task automatic set_table(int n, int die, int page_type, int reads, logic [31:0] entry);
      reg_write(part_addr(n, TABLE + table_index(3'(die), 2'(page_type), reads)), entry);
    endtask

    static task automatic ensure_table(Retry retry);
      int index;
      index = table_index(retry.die, retry.page_type, retry.reads);
      if (!retry.input_error && !table_known[retry.channel][index])
        set_table(retry.channel, retry.die, retry.page_type, retry.reads, $urandom());
    endtask

    static task automatic run_retry(Retry retry);
      ensure_table(retry);
      queue_retry(retry);
      wait_retry(retry);
    endtask

    // Counts of a whole codeword, computed ahead of the retry
    static function automatic void codeword_counts(Retry retry, output int unsigned counts [2][8]);
      logic [63:0] words [8];
      int b;
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < 8; k++) counts[t][k] = 0;
      for (int w = 0; w < 256; w++) begin
        for (int k = 0; k < 8; k++) words[k] = retry.plane[k][w];
        for (int lane = 0; lane < 64; lane++) begin
          b = cell_bin(words, retry.reads, lane);
          counts[retry.truth[w][lane]][b]++;
        end
      end
    endfunction

    static task automatic send_stray_feedback(int n, int beats);
      fb_beat_t beat;
      for (int k = 0; k < beats; k++) begin
        beat.data = random_word();
        beat.ok = 1'($urandom());
        beat.last = (k == beats - 1);
        beat.stray = 1;
        fb_queue[n].push_back(beat);
      end
    endtask

    static task automatic wait_feedback_drained(int n, int limit = 5000);
      longint start;
      start = cycle;
      while (fb_queue[n].size() > 0) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("fb%0d beats not accepted within %0d cycles", n, limit));
          return;
        end
      end
    endtask

    // RS stripes and rebuilds

    static function automatic Stripe new_stripe(int ctx, int data_dies [$], int lost [$]);
      Stripe stripe;
      stripe = new(ctx, p_die, q_die, data_dies);
      foreach (lost[i]) stripe.lost.push_back(lost[i]);
      stripe.shuffle_order();
      return stripe;
    endfunction

    static function automatic void open_with(Stripe stripe, int die);
      foreach (stripe.order[i]) begin
        if (stripe.order[i] == die) begin
          stripe.order.delete(i);
          stripe.order.push_front(die);
          return;
        end
      end
    endfunction

    static function automatic void queue_stripes(Stripe first, Stripe second);
      rs_beat_t beats_first [$];
      rs_beat_t beats_second [$];
      rs_beat_t merged [$];
      if (first != null) first.beats(beats_first);
      if (second != null) second.beats(beats_second);
      interleave(beats_first, beats_second, merged);
      foreach (merged[i]) rs_queue.push_back(merged[i]);
    endfunction

    static task automatic wait_rs_drained(int limit = 20000);
      longint start;
      start = cycle;
      while (rs_queue.size() > 0) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("RS beats not accepted within %0d cycles (%0d left)", limit, rs_queue.size()));
          return;
        end
      end
    endtask

    static task automatic wait_rebuild_done(int limit = 20000);
      longint start;
      start = cycle;
      while (rb_expect.size() > 0) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("rebuild not finished within %0d cycles (%0d beats left)", limit, rb_expect.size()));
          return;
        end
      end
    endtask

    static function automatic logic [31:0] rs_command(int ctx, int die_a, int die_b, bit two_dies);
      return {7'h0, two_dies, 3'h0, 5'(die_b), 3'h0, 5'(die_a), 7'h0, 1'(ctx)};
    endfunction

    // Expected beats come from the model's syndromes; where the stripe is known they are also
    // compared with the dies that were never sent, which checks the model itself.
    static task automatic start_rebuild(int ctx, int die_a, int die_b, bit two_dies, Stripe source = null);
      logic [63:0] word_a;
      logic [63:0] word_b;
      rb_beat_t beat;
      int done_before;
      for (int w = 0; w < 256; w++) begin
        rebuild_word(die_a, die_b, two_dies, p_die, q_die, syndrome_p[ctx][w], syndrome_q[ctx][w], word_a, word_b);
        if (source != null) begin
          if (word_a !== source.words[die_a][w] || (two_dies && word_b !== source.words[die_b][w]))
            error($sformatf("bench: scoreboard rebuild of dies %0d and %0d disagrees with the stripe at word %0d", die_a, die_b, w));
        end
        beat.data = word_a;
        beat.index = 0;
        beat.last = !two_dies && w == 255;
        rb_expect.push_back(beat);
        if (two_dies) begin
          beat.data = word_b;
          beat.index = 1;
          beat.last = w == 255;
          rb_expect.push_back(beat);
        end
      end
      rb_contexts.push_back(ctx);
      done_before = rebuilds_done;
      reg_write(RS_CMD, rs_command(ctx, die_a, die_b, two_dies));
      if (rebuilds_done == done_before) begin
        rs_locked[ctx] = 1;
        rs_locked_taken[ctx] = 0;
      end
    endtask

    static task automatic rebuild(int ctx, int die_a, int die_b, bit two_dies, Stripe source = null);
      start_rebuild(ctx, die_a, die_b, two_dies, source);
      wait_rebuild_done();
    endtask

    static task automatic check_rs_status(logic [31:0] expected_ro = 0, bit compare_ro = 0);
      logic [31:0] data;
      reg_read(RS_STATUS, data);
      if (data[5:0] !== model_rs_status || data[31:11] !== 0 || data[7:6] !== 0)
        error($sformatf("RS_STATUS reads %h, expected bits 5:0 = %h", data, model_rs_status));
      if (compare_ro && data[10:8] !== expected_ro[10:8])
        error($sformatf("RS_STATUS busy and locked bits read %b, expected %b", data[10:8], expected_ro[10:8]));
    endtask

    static task automatic clear_rs_status();
      reg_write(RS_STATUS, 32'h3F);
    endtask

    // Quiet end state: nothing left to send or expected
    static task automatic check_idle(string what);
      for (int n = 0; n < 4; n++) begin
        check(seq_queue[n].size() == 0, $sformatf("%s: channel %0d has %0d read beats left", what, n, seq_queue[n].size()));
        check(state[n] == CH_IDLE, $sformatf("%s: channel %0d is in %s", what, n, state[n].name()));
        check(llr_expect[n].size() == 0, $sformatf("%s: channel %0d still expects LLR beats", what, n));
        check(fb_queue[n].size() == 0, $sformatf("%s: channel %0d has feedback beats left", what, n));
      end
      check(rs_queue.size() == 0, $sformatf("%s: %0d RS beats left", what, rs_queue.size()));
      check(rb_expect.size() == 0, $sformatf("%s: %0d rebuild beats missing", what, rb_expect.size()));
    endtask
    // Reference vectors from the model against the scoreboard functions

    static task automatic check_reference_cases();
      logic [31:0] words [0:1023];
      string files [4];
      int fd;
      int cases;
      logic [7:0] value_a;
      logic [7:0] value_b;
      files = '{"tests/cases/gf_exp.hex", "tests/cases/gf_log.hex", "tests/cases/recal_cases.hex", "tests/cases/rs_cases.hex"};
      foreach (files[i]) begin
        fd = $fopen(files[i], "r");
        if (fd == 0) begin
          error($sformatf("reference file %s is missing", files[i]));
          return;
        end
        $fclose(fd);
      end

      for (int i = 0; i < 1024; i++) words[i] = 32'hFFFF_FFFF;
      $readmemh(files[0], words);
      for (int k = 0; k < 256; k++)
        check(words[k] === 32'(gf_exp(k)), $sformatf("gf_exp.hex line %0d is %h, scoreboard g^%0d = %h", k, words[k], k, gf_exp(k)));

      for (int i = 0; i < 1024; i++) words[i] = 32'hFFFF_FFFF;
      $readmemh(files[1], words);
      for (int v = 0; v < 256; v++)
        check(words[v] === 32'(gf_log(8'(v))), $sformatf("gf_log.hex line %0d is %h, scoreboard %h", v, words[v], gf_log(8'(v))));

      for (int i = 0; i < 1024; i++) words[i] = 32'hFFFF_FFFF;
      $readmemh(files[2], words);
      for (int c = 0; c < 64; c++) begin
        if (words[4 * c + 3] > 15) begin
          error($sformatf("recal_cases.hex has %0d cases, not 64", c));
          break;
        end
        check(recal_llr(words[4 * c], words[4 * c + 1], words[4 * c + 2]) === words[4 * c + 3][3:0],
              $sformatf("recal case %0d (n0 %h n1 %h shift %0d) expects %h, scoreboard %h", c, words[4 * c], words[4 * c + 1],
                        words[4 * c + 2], words[4 * c + 3], recal_llr(words[4 * c], words[4 * c + 1], words[4 * c + 2])));
      end

      for (int i = 0; i < 1024; i++) words[i] = 32'hFFFF_FFFF;
      $readmemh(files[3], words);
      cases = 0;
      while (cases < 170 && words[6 * cases + 5] <= 255) begin
        rebuild_byte(words[6 * cases], words[6 * cases + 1], words[6 * cases + 1] != 32'hFF, 30, 31,
                     8'(words[6 * cases + 2]), 8'(words[6 * cases + 3]), value_a, value_b);
        check(value_a === 8'(words[6 * cases + 4]) && (words[6 * cases + 1] == 32'hFF || value_b === 8'(words[6 * cases + 5])),
              $sformatf("rs case %0d (dies %h %h) expects %h %h, scoreboard %h %h", cases, words[6 * cases], words[6 * cases + 1],
                        words[6 * cases + 4], words[6 * cases + 5], value_a, value_b));
        cases++;
      end
      check(cases > 0, "rs_cases.hex holds no case");
    endtask

    // Runs

    static task automatic test_workload();
      Retry retries [4][3];
      Stripe first;
      Stripe second;
      longint interval;
      longint worst;
      int lost [3][4];
      strict_llr_rate = 1;
      $display("FIGURE count_lanes %0d", count_lanes);

      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++) begin
          retries[n][k] = new_retry(n, (3 * n + k) % 8, k, 7);
          ensure_table(retries[n][k]);
        end
      for (int k = 0; k < 3; k++)
        for (int n = 0; n < 4; n++) queue_retry(retries[n][k]);

      // lost dies per round: context 0 pair, context 1 pair
      lost = '{'{4, 13, 19, 30}, '{30, 31, 5, 31}, '{9, 30, 14, 22}};
      for (int round = 0; round < 3; round++) begin
        first = new_stripe(0, '{0, 4, 9, 13, 18, 22}, '{lost[round][0], lost[round][1]});
        second = new_stripe(1, '{1, 5, 10, 14, 19, 22}, '{lost[round][2], lost[round][3]});
        queue_stripes(first, second);
        wait_rs_drained();
        start_rebuild(0, lost[round][0], lost[round][1], 1, first);
        wait_rebuild_done();
        start_rebuild(1, lost[round][2], lost[round][3], 1, second);
        wait_rebuild_done();
      end

      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++) wait_retry(retries[n][k]);
      strict_llr_rate = 0;

      worst = 0;
      for (int k = 1; k < 3; k++) begin
        interval = retries[0][k].first_cycle - retries[0][k - 1].first_cycle;
        if (interval > worst) worst = interval;
      end
      $display("FIGURE retry_cycles %0d", worst);

      for (int n = 0; n < 4; n++) begin
        check_counts(n, context_of(retries[n][0].die, retries[n][0].page_type), "workload");
        reg_write(part_addr(n, COMMAND), 32'h100 | context_of(retries[n][0].die, retries[n][0].page_type));
        wait_command_done(n);
        reg_check_model(part_addr(n, TABLE + table_index(retries[n][0].die, retries[n][0].page_type, 7)));
      end
      check_idle("workload");
    endtask

    // rst_n alone, 8 cycles, in the middle of every kind of traffic

    // Wait until the decoder model has paused at the retry's fb_hold_at beat
    static task automatic wait_fb_hold(int n, int limit, string what);
      longint start;
      start = cycle;
      while (!fb_hold[n]) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("%s did not happen within %0d cycles", what, limit));
          return;
        end
      end
    endtask

    static task automatic wait_llr_beats(int n, int beats, int limit = 10000);
      longint start;
      start = cycle;
      while (!(state[n] == CH_MERGE && llr_beats[n] >= beats)) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("channel %0d merge did not reach beat %0d", n, beats));
          return;
        end
      end
    endtask

    static task automatic wait_address(AxiRequest request, int limit = 3000);
      longint start;
      start = cycle;
      while (!request.address_done && !request.done) begin
        tick();
        if (cycle - start > limit) begin
          error($sformatf("AXI %s of %h not accepted within %0d cycles", access_name(request), request.addr, limit));
          return;
        end
      end
    endtask

    static task automatic normal_traffic(string what);
      Retry retries [4];
      Stripe first;
      Stripe second;
      for (int n = 0; n < 4; n++) begin
        retries[n] = new_retry(n, 5, n, 2);
        ensure_table(retries[n]);
        queue_retry(retries[n]);
      end
      first = new_stripe(0, '{1, 2, 3}, '{2, 30});
      second = new_stripe(1, '{4, 8, 16}, '{8});
      queue_stripes(first, second);
      wait_rs_drained();
      rebuild(0, 2, 30, 1, first);
      rebuild(1, 8, 0, 0, second);
      for (int n = 0; n < 4; n++) wait_retry(retries[n]);
      check_idle(what);
    endtask

    static task automatic test_reset_core();
      Retry input_retry;
      Retry merge_retry;
      Retry count_retry;
      Retry waiting_retry;
      Stripe streaming;
      Stripe rebuilt;
      AxiRequest in_flight;
      AxiRequest first_access;

      reg_write(part_addr(0, RECAL_SHIFT), 3);
      reg_write(part_addr(3, PART_IRQ_ENABLE), 2);
      reg_write(RS_IRQ_ENABLE, 5);
      set_count_reads(2, 2);

      input_retry = new_retry(0, 1, 0, 7);
      merge_retry = new_retry(1, 2, 1, 2);
      count_retry = new_retry(2, 3, 2, 2);
      count_retry.fb_hold_at = 100;
      waiting_retry = new_retry(3, 4, 3, 1);
      waiting_retry.fb_hold_at = 0;
      ensure_table(input_retry);
      ensure_table(merge_retry);
      ensure_table(count_retry);
      ensure_table(waiting_retry);
      queue_retry(input_retry);
      queue_retry(merge_retry);
      queue_retry(count_retry);
      queue_retry(waiting_retry);

      rebuilt = new_stripe(1, '{2, 7, 11}, '{7});
      queue_stripes(null, rebuilt);
      wait_rs_drained();
      start_rebuild(1, 7, 0, 0, rebuilt);
      while (rb_expect.size() > 200 && rb_expect.size() > 0) tick();
      rb_hold = 1;

      wait_llr_beats(1, 100);
      llr_hold[1] = 1;
      wait_fb_hold(2, 10000, "count pass of channel 2 reaching beat 100");
      wait_fb_hold(3, 10000, "channel 3 waiting for feedback");
      check(state[0] == CH_IDLE && pending[0].size() == 1, "channel 0 is not in its input phase at the reset");
      check(state[2] == CH_COUNT, "channel 2 is not counting at the reset");

      streaming = new_stripe(0, '{0, 3, 6, 9, 12, 15}, '{});
      queue_stripes(streaming, null);
      tick(200);

      in_flight = axi_read_start(part_addr(0, STATUS));
      wait_address(in_flight);
      if (aclk) tick(2);
      else tick();
      $display("rst_n falls in cycle %0d", cycle);
      core_reset_begin();
      irq_enable_known = 0;
      tick(8);
      core_reset_end();
      first_access = axi_write_start(part_addr(1, RECAL_SHIFT), 2);

      axi_wait(first_access);
      $display("write presented in the cycle rst_n rose (%0d) was taken on edge %0d", core_rise, first_access.address_cycle);
      check(first_access.resp == OKAY, "access in the first cycle after rst_n not answered OKAY");
      axi_wait(in_flight);
      $display("read taken before rst_n fell answered %b in cycle %0d", in_flight.resp, in_flight.response_cycle);
      check(in_flight.resp == SLVERR || in_flight.response_cycle < core_fall + 6,
            $sformatf("read in flight when rst_n fell answered %b", in_flight.resp));
      wait_core_ready();

      for (int n = 0; n < 4; n++) check_partition_registers(n);
      check_block_registers();
      check_counts(2, context_of(count_retry.die, count_retry.page_type), "after rst_n");
      check_counts(0, 0, "after rst_n");
      check_counts(3, 31, "after rst_n");
      normal_traffic("after rst_n");
    endtask

    // aresetn alone, 8 aclk cycles; the core side carries on

    static task automatic test_reset_axi();
      Retry retries [4];
      Stripe first;
      Stripe second;
      AxiRequest in_flight;
      AxiRequest first_access;
      AxiRequest held;
      logic [31:0] data;
      logic [31:0] old_entry;
      logic [31:0] new_entry;
      int spare;

      reg_write(part_addr(0, RECAL_SHIFT), 3);
      set_count_reads(3, 2);
      reg_write(part_addr(1, PART_IRQ_ENABLE), 2);
      reg_write(IRQ_ENABLE, 2);
      spare = table_index(7, 3, 4);
      old_entry = $urandom();
      new_entry = ~old_entry;
      reg_write(part_addr(2, TABLE + spare), old_entry);

      retries[0] = new_retry(0, 0, 0, 7);
      retries[1] = new_retry(1, 1, 1, 2);
      retries[2] = new_retry(2, 2, 2, 3);
      retries[2].fb_ok = 0;
      retries[3] = new_retry(3, 3, 3, 2);
      for (int n = 0; n < 4; n++) begin
        ensure_table(retries[n]);
        queue_retry(retries[n]);
      end
      first = new_stripe(0, '{0, 6, 12, 18}, '{6, 31});
      second = new_stripe(1, '{3, 9, 27}, '{3, 27});
      queue_stripes(first, second);

      wait_retry(retries[1]);
      repeat (40) begin
        if (!irq_seen) tick();
      end
      check(irq_seen, "irq not raised by RETRY_DONE of partition 1");

      // reset in the middle of a write to a spare table entry
      in_flight = axi_write_start(part_addr(2, TABLE + spare), new_entry);
      wait_address(in_flight);
      tick();
      $display("aresetn falls in cycle %0d", cycle);
      axi_reset_begin();
      tick(16);
      axi_reset_end();
      first_access = axi_read_start(part_addr(0, RECAL_SHIFT));
      axi_wait(first_access);
      $display("read presented in the cycle aresetn rose (%0d) was taken on edge %0d", axi_rise, first_access.address_cycle);
      check(first_access.resp == OKAY && first_access.rdata == 3,
            $sformatf("access in the first cycle after aresetn: %b %h, expected OKAY and RECAL_SHIFT 3", first_access.resp,
                      first_access.rdata));
      check(in_flight.aborted || in_flight.resp == OKAY, "write in flight at aresetn neither dropped nor answered OKAY");
      reg_read(part_addr(2, TABLE + spare), data);
      check(data == old_entry || data == new_entry, $sformatf("table entry hit by aresetn reads %h, neither old nor new", data));
      model_table[2][spare] = data;

      // irq follows IRQ_ENABLE again
      reg_write(IRQ_ENABLE, 2);
      repeat (40) begin
        if (!irq_seen) tick();
      end
      check(irq_seen, "irq not raised again after aresetn and an IRQ_ENABLE write");

      // reset while a read response waits for rready
      axi_response_hold = 1;
      held = axi_read_start(part_addr(3, COUNT_READS));
      while (held.response_cycle < 0 && !held.done) tick();
      tick(3);
      axi_reset_begin();
      tick(16);
      axi_reset_end();
      axi_response_hold = 0;
      check(held.aborted, "read response held by rready survived aresetn");
      reg_check_model(part_addr(3, COUNT_READS));

      for (int n = 0; n < 4; n++) wait_retry(retries[n]);

      // reset while a counter read waits for the clear of every row, then a read of another partition
      reg_write(part_addr(0, COUNT_READS), 7);
      in_flight = axi_read_start(part_addr(0, COUNT + 5));
      wait_address(in_flight);
      tick();
      axi_reset_begin();
      tick(16);
      axi_reset_end();
      first_access = axi_read_start(part_addr(1, RECAL_SHIFT));
      axi_wait(first_access);
      check(first_access.resp == OKAY && first_access.rdata == model_recal_shift[1],
            $sformatf("read of partition 1 after aresetn met a held counter read of partition 0: %b %h, expected OKAY and %h",
                      first_access.resp, first_access.rdata, model_recal_shift[1]));
      check(in_flight.aborted || (in_flight.resp == OKAY && in_flight.rdata == 0),
            "counter read in flight at aresetn neither dropped nor answered OKAY with a cleared count");
      wait_clear_done(0);

      wait_rs_drained();
      rebuild(0, 6, 31, 1, first);
      rebuild(1, 27, 3, 1, second);
      check_counts(3, context_of(retries[3].die, retries[3].page_type), "across aresetn");
      reg_write(part_addr(1, STATUS), 32'h1F);
      reg_check_model(IRQ_STATUS);
      for (int n = 0; n < 4; n++) check_partition_registers(n);
      check_block_registers();

      reset_before_handshake(1);
      reset_before_handshake(0);
      for (int n = 0; n < 4; n++) check_partition_registers(n);
      check_idle("reset_axi");
    endtask

    // aresetn falls while a counter write or read waits for its readies, after 1 to 4 aclk edges with
    // the valids high. The slave sees the reset two or three edges late and may raise its readies in
    // that time, when the valids are already low: no transfer happens then, so nothing may be served.
    static task automatic reset_before_handshake(bit write);
      AxiRequest request;
      logic [31:0] address;
      logic [31:0] old_value;
      logic [31:0] data;
      string outcomes;
      address = part_addr(0, COUNT + 5);
      outcomes = "";
      for (int edges = 1; edges <= 4; edges++) begin
        old_value = 32'h40 * (edges - 1);
        reg_write(address, old_value);
        tick_to_aclk();
        request = write ? axi_write_start(address, 32'h100) : axi_read_start(address);
        tick(2 * edges);
        axi_reset_begin();
        tick(16);
        axi_reset_end();

        // an answer to the cut access would show here with none outstanding
        tick(40);
        reg_check_model(BLOCK_ID);
        reg_read(address, data);
        if (request.address_done && request.data_done) begin
          outcomes = {outcomes, " taken"};
          check(data == old_value || (write && data == 32'h100),
                $sformatf("counter %s taken before aresetn: counter reads %h, expected %h", access_name(request), data,
                          old_value));
        end else begin
          if (request.address_done || request.data_done) outcomes = {outcomes, " half"};
          else outcomes = {outcomes, " none"};
          check(data == old_value,
                $sformatf("counter %s cut by aresetn %0d aclk edges after its valids rose, never taken: reads %h, expected %h",
                          access_name(request), edges, data, old_value));
        end
        model_count[0][0][5] = data;
      end
      $display("aresetn 1 to 4 aclk edges into a counter %s that waits for its readies, handshakes:%s", access_name(request),
               outcomes);
    endtask

    // Both resets together from a random state, then each reset swept over a register transfer

    static task automatic random_traffic(int reads_limit);
      Retry retry;
      Stripe stripe;
      for (int n = 0; n < 4; n++) begin
        retry = new_retry(n, $urandom_range(7), $urandom_range(3), $urandom_range(reads_limit, 1));
        retry.fb_ok = 1'($urandom());
        retry.fb_delay = $urandom_range(30);
        ensure_table(retry);
        queue_retry(retry);
      end
      stripe = new_stripe($urandom_range(1), '{0, 1, 2, 3}, '{});
      queue_stripes(stripe, null);
      void'(axi_write_start(part_addr($urandom_range(3), TABLE + $urandom_range(255)), $urandom()));
      void'(axi_read_start(part_addr($urandom_range(3), COUNT + $urandom_range(511))));
    endtask

    static task automatic reset_sweep(bit core, bit write);
      AxiRequest request;
      logic [31:0] data;
      int span;
      int value;
      string outcomes;
      string reset_name;
      string access;
      reset_name = core ? "rst_n" : "aresetn";
      access = write ? "write" : "read";
      outcomes = "";
      request = write ? axi_write_start(part_addr(0, RECAL_SHIFT), 3) : axi_read_start(part_addr(0, RECAL_SHIFT));
      axi_wait(request);
      span = request.response_cycle - request.issue_cycle + 2;
      for (int offset = 0; offset <= span; offset++) begin
        tick_to_aclk();
        value = (offset % 2 == 0) ? 2 : 3;
        request = write ? axi_write_start(part_addr(0, RECAL_SHIFT), value) : axi_read_start(part_addr(0, RECAL_SHIFT));
        tick(offset);
        if (core) begin
          core_reset_begin();
          irq_enable_known = 0;
          tick(8);
          core_reset_end();
          axi_wait(request);
          if (!write && request.resp == OKAY && request.core_reset_cycle < 0)
            check(request.rdata == model_recal_shift[0] || request.address_cycle <= core_fall,
                  $sformatf("read served across rst_n returned %h", request.rdata));
        end else begin
          axi_reset_begin();
          tick(16);
          axi_reset_end();
          axi_wait(request);
          if (!request.aborted) check(request.resp == OKAY, $sformatf("access answered %b before aresetn", request.resp));
          if (write && request.aborted) begin
            reg_read(part_addr(0, RECAL_SHIFT), data);
            check(data == model_recal_shift[0] || data == value,
                  $sformatf("RECAL_SHIFT after a write cut by aresetn reads %h", data));
            model_recal_shift[0] = data[1:0];
          end
        end
        if (request.aborted) outcomes = {outcomes, " dropped"};
        else if (request.resp == SLVERR) outcomes = {outcomes, " SLVERR"};
        else if (request.address_cycle > (core ? core_rise : axi_rise)) outcomes = {outcomes, " held"};
        else outcomes = {outcomes, " OKAY"};
        reg_check_model(part_addr(0, RECAL_SHIFT));
        reg_write(part_addr(0, RECAL_SHIFT), offset % 4);
        reg_check_model(part_addr(0, RECAL_SHIFT));
      end
      $display("%s from 0 to %0d cycles into a %0d-cycle register %s:%s", reset_name, span, span - 2, access, outcomes);
      if (core) wait_core_ready();
    endtask

    static task automatic test_reset_both();
      for (int round = 0; round < 3; round++) begin
        random_traffic(7);
        tick($urandom_range(1500, 200));
        $display("both resets fall in cycle %0d", cycle);
        core_reset_begin();
        axi_reset_begin();
        tick(8);
        core_reset_end();
        tick(8);
        axi_reset_end();
        write_queue.delete();
        read_queue.delete();
        model_irq_enable = 0;
        irq_enable_known = 1;
        reg_write(part_addr(round, RECAL_SHIFT), 2);
        reg_check_model(part_addr(round, RECAL_SHIFT));
        wait_core_ready();
        for (int n = 0; n < 4; n++) check_partition_registers(n);
        check_block_registers();
        check_counts(round, $urandom_range(31), "after both resets");
        normal_traffic("after both resets");
      end
      reset_sweep(1, 1);
      reset_sweep(1, 0);
      reset_sweep(0, 1);
      reset_sweep(0, 0);
      normal_traffic("after the reset sweeps");
    endtask

    // Random gaps and stalls on every handshake the bench drives

    static task automatic test_backpressure();
      Retry retries [4][3];
      Stripe first;
      Stripe second;
      int reads_plan [4][3];
      bit ok_plan [4][3];
      int entry;
      int partition;
      logic [31:0] value;
      AxiRequest request;

      reads_plan = '{'{7, 3, 1}, '{3, 3, 3}, '{2, 2, 1}, '{5, 5, 2}};
      ok_plan = '{'{1, 0, 1}, '{1, 0, 1}, '{1, 0, 1}, '{1, 1, 0}};
      set_count_reads(1, 3);
      set_count_reads(2, 2);
      set_count_reads(3, 5);
      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++) begin
          retries[n][k] = new_retry(n, 2 * k + (n % 2), k, reads_plan[n][k]);
          retries[n][k].fb_ok = ok_plan[n][k];
          retries[n][k].fb_delay = $urandom_range(20);
          retries[n][k].scramble = 1;
          retries[n][k].interleave = k == 1;
          ensure_table(retries[n][k]);
        end
      retries[1][2].fb_beats = 200;
      for (int k = 0; k < 3; k++)
        for (int n = 0; n < 4; n++) queue_retry(retries[n][k]);

      gap_percent = 25;
      stall_percent = 25;
      axi_random = 1;

      first = new_stripe(0, '{2, 4, 8, 16, 29}, '{8, 29});
      second = new_stripe(1, '{0, 7, 21}, '{21, 31});
      queue_stripes(first, second);
      wait_rs_drained();
      rebuild(0, 29, 8, 1, first);
      rebuild(1, 21, 31, 1, second);
      first = new_stripe(0, '{3, 11, 19}, '{11});
      second = new_stripe(1, '{5, 13, 25}, '{30});
      queue_stripes(first, second);
      wait_rs_drained();
      rebuild(1, 30, 0, 0, second);
      rebuild(0, 11, 0, 0, first);

      // register traffic on entries no retry uses
      while (!retries[0][2].released || !retries[1][2].released || !retries[2][2].released || !retries[3][2].released) begin
        entry = table_index(7, 3, $urandom_range(7));
        partition = $urandom_range(3);
        value = $urandom();
        request = axi_write_start(part_addr(partition, TABLE + entry), value);
        axi_wait(request);
        check(request.resp == OKAY, "table write under back-pressure not answered OKAY");
        reg_check_model(part_addr(partition, TABLE + entry));
        if (cycle > 60000) break;
      end
      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++) wait_retry(retries[n][k]);
      gap_percent = 0;
      stall_percent = 0;
      axi_random = 0;

      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 3; k++)
          check(retries[n][k].count_pass == (ok_plan[n][k] && reads_plan[n][k] == model_count_reads[n]),
                $sformatf("bench: retry %0d of channel %0d count pass decision", k, n));
        check_counts(n, context_of(retries[n][0].die, retries[n][0].page_type), "back-pressure");
        check_counts(n, context_of(retries[n][1].die, retries[n][1].page_type), "back-pressure");
        reg_write(part_addr(n, COMMAND), 32'h100 | context_of(retries[n][0].die, retries[n][0].page_type));
        wait_command_done(n);
        reg_check_model(part_addr(n, TABLE + table_index(retries[n][0].die, retries[n][0].page_type, model_count_reads[n])));
        check_partition_registers(n);
        reg_check_model(part_addr(n, PAGE_ADDR));
      end

      feedback_with_last_llr(0);
      count_reads_at_first_beat(0, 4, 12);
      for (int n = 1; n < 4; n++) count_reads_at_first_beat(n, 7, 9);
      check_idle("backpressure");
    endtask

    // llr_ready holds the LLR beat of word 255 back, and a feedback beat is taken at the same edge as
    // it. That beat is the codeword's first, so the count pass counts it as word 0 and takes the
    // next beat 64 / COUNT_LANES cycles later.
    static task automatic feedback_with_last_llr(int n);
      Retry retry;
      fb_beat_t beat;
      set_count_reads(n, 1);
      retry = new_retry(n, 4, 1, 1);
      retry.fb_beats = 0;
      ensure_table(retry);
      queue_retry(retry);
      wait_llr_beats(n, 255);
      llr_hold[n] = 1;
      tick(8);

      // the decoder model sends nothing for this retry; its 17 beats are queued here
      for (int k = 0; k < 17; k++) begin
        beat.data = retry.truth[k % 256];
        beat.ok = 1;
        beat.last = k == 16;
        beat.stray = 0;
        fb_queue[n].push_back(beat);
      end
      llr_hold[n] = 0;
      tick();
      check(state[n] == CH_COUNT && fb_index[n] == 1 && llr_expect[n].size() == 0,
            "bench: the first feedback beat and the last LLR beat were not taken at one edge");
      wait_retry(retry);
      check(retry.count_pass, "one-read retry whose feedback began beside llr_last ran no count pass");
      check_counts(n, context_of(4, 1), "17 feedback beats, the first taken with llr_last");
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, STATUS), 32'h1F);
    endtask

    // COUNT_READS goes from 2 to 1 around the edge that takes the first feedback beat of a one-read
    // retry, one release cycle per round; the write reaches the partition about nine cycles after it
    // is issued. Each round must either count the whole codeword at the count rate or drop it at one
    // beat per cycle. A write that the pass decision has seen came before the pass, so it cancels nothing.
    static task automatic count_reads_at_first_beat(int n, int first_delay, int last_delay);
      Retry retry;
      AxiRequest write;
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] rows [2][8];
      bit whole;
      bit cleared;
      int ctx;
      string outcome;
      string outcomes;
      outcomes = "";
      ctx = context_of(5, 0);
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        set_count_reads(n, 2);
        retry = new_retry(n, 5, 0, 1);
        retry.fb_beats = 16;
        retry.fb_hold_at = 0;
        ensure_table(retry);
        queue_retry(retry);
        wait_fb_hold(n, 5000, "one-read retry waiting for feedback");
        tick_to_aclk();
        write = axi_write_start(part_addr(n, COUNT_READS), 1);
        tick(delay);
        fb_pass_open[n] = 1;
        fb_hold[n] = 0;
        axi_wait(write);
        wait_retry(retry);
        fb_pass_open[n] = 0;
        wait_clear_done(n);

        reg_read(part_addr(n, STATUS), status);
        whole = 1;
        cleared = 1;
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < 8; b++) begin
            reg_read(part_addr(n, COUNT + 8 * (2 * ctx + t) + b), data);
            rows[t][b] = data;
            if (data != retry.counts[t][b]) whole = 0;
            if (data != 0) cleared = 0;
          end
        if (cleared) outcome = "clear";
        else if (whole) outcome = "whole";
        else outcome = "partial";
        if (!retry.count_pass) begin
          if (!cleared || status[4])
            error($sformatf("codeword dropped, COUNT_READS written %0d cycles before its first beat: rows %s, UPDATE_CANCELLED %b",
                            delay + 1, outcome, status[4]));
          outcome = {"dropped, rows ", outcome};
        end else begin
          if (!whole || status[4])
            error($sformatf("count pass, COUNT_READS written %0d cycles before its first beat: rows %s, UPDATE_CANCELLED %b",
                            delay + 1, outcome, status[4]));
          outcome = {"counted, rows ", outcome};
        end
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < 8; b++) model_count[n][2 * ctx + t][b] = rows[t][b];
        model_status[n][4] = status[4];
        reg_write(part_addr(n, STATUS), 32'h1F);

        // Appended last: a loop body that ends in a timing call loses earlier updates under Verilator 5.046
        outcomes = {outcomes, "; ", outcome};
      end
      $display("partition %0d, COUNT_READS 2 to 1 written %0d to %0d cycles before the first feedback beat is taken%s", n,
               first_delay + 1, last_delay + 1, outcomes);
    endtask

    // Count pass rules: release without a pass, clearing, halving and cancelled updates, on every partition at once

    static task automatic test_count_rules();
      fork
        count_rules_partition(0);
        count_rules_partition(1);
        count_rules_partition(2);
        count_rules_partition(3);
      join
      update_meets_held_clear(0);
      fork
        long_count_passes(0, 0, '{1024, 1});
        long_count_passes(1, 0, '{512, 513});
        long_count_passes(2, 0, '{511, 600});
        long_count_passes(3, 32'h7FFF, '{513});
      join
      check_idle("count_rules");
    endtask

    // Count passes of hundreds of beats on planes and feedback of zeros, so that every cell lands in
    // (t 0, bin 0) and that counter grows by 64 per beat, well past 2^15; each pass adds onto the last
    static task automatic long_count_passes(int n, logic [31:0] start, int beats [$]);
      Retry retry;
      logic [31:0] preload [2][8];
      logic [31:0] expected;
      int ctx;
      set_count_reads(n, 1);
      ctx = context_of(3, 1);
      expected = start;
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) preload[t][b] = 0;
      preload[0][0] = start;
      preload_counts(n, ctx, preload);
      foreach (beats[i]) begin
        retry = new_retry(n, 3, 1, 1);
        for (int w = 0; w < 256; w++) begin
          retry.truth[w] = 64'h0;
          retry.plane[0][w] = 64'h0;
        end
        retry.fb_beats = beats[i];
        run_retry(retry);
        expected += 64 * beats[i];
        check(retry.count_pass, $sformatf("partition %0d: one-read retry with %0d feedback beats ran no count pass", n, beats[i]));
        check(model_count[n][2 * ctx][0] == expected, "bench: counter (t 0, bin 0) of the long passes is not 64 per beat");
        check_counts(n, ctx, $sformatf("%0d-beat count pass of zeros", beats[i]));
      end
    endtask

    // Recalibration against the reference cases and every step of q(n), and table access beside merges

    static task automatic test_recal();
      fork
        recal_partition(0);
        recal_partition(1);
        recal_partition(2);
        recal_partition(3);
      join
      commands_behind_clear(0);
      held_recal_cases(0);
      for (int n = 1; n < 4; n++) begin
        held_recal(n, HELD_BY_UPDATE_AFTER_CLEAR, 1, THEN_RECAL_SHIFT, 0);
        held_recal(n, HELD_BY_CLEAR, 1, THEN_PASS_END, 0);
      end
      check_idle("recal");
    endtask

    // A RECAL that waits behind the clear of every row or a count store update, with a COUNT_READS,
    // RECAL_SHIFT or counter write right behind it, or a count pass that ends behind it. Each write is
    // answered before the next is issued, so the RECAL was taken first: it must use the COUNT_READS and
    // RECAL_SHIFT of that time and read the rows before the later access changes them.
    typedef enum int { HELD_BY_CLEAR, HELD_BY_UPDATE, HELD_BY_UPDATE_AFTER_CLEAR } recal_hold_e;
    typedef enum int { THEN_COUNT_READS, THEN_RECAL_SHIFT, THEN_COUNTER, THEN_PASS_END } recal_next_e;

    // Cases where the later access shows in the table entry: RECAL_SHIFT only where the rows are not all
    // zero. A RECAL issued after fb_last reaches the partition about nine cycles later and near the end
    // of a plain update, so only an update that waits for a clear holds it for long.
    static task automatic held_recal_cases(int n);
      for (int k = 0; k < 6; k++)
        held_recal(n, HELD_BY_CLEAR, 1, (k < 4) ? ((k % 2 == 0) ? THEN_COUNT_READS : THEN_COUNTER) : THEN_PASS_END,
                   (k < 4) ? 24 * (k / 2) : 16 * (k - 4));
      for (int k = 0; k < 6; k++) held_recal(n, HELD_BY_UPDATE, k < 3, recal_next_e'(k % 3), 0);
      for (int delay = 0; delay <= 16; delay += 16)
        for (int k = 0; k < 5; k++)
          held_recal(n, HELD_BY_UPDATE_AFTER_CLEAR, k < 3, (k == 4) ? THEN_COUNTER : recal_next_e'(k % 3), delay);
    endtask

    // Counts of the pass: per word 25 cells (t 0, bin 0), 7 (t 0, bin 1), 7 (t 1, bin 0), 25 (t 1, bin 1)
    static function automatic void fixed_count_codeword(Retry retry);
      for (int w = 0; w < 256; w++) begin
        retry.truth[w] = 64'hFFFF_FFFF_0000_0000;
        for (int k = 0; k < 8; k++) retry.plane[k][w] = retry.truth[w] ^ 64'h0000_007F_0000_007F;
      end
    endfunction

    static function automatic string hold_text(recal_hold_e hold);
      case (hold)
        HELD_BY_CLEAR: return "behind the clear of every row";
        HELD_BY_UPDATE: return "after fb_last";
        default: return "after fb_last, with the update held by a clear";
      endcase
    endfunction

    static function automatic string next_text(recal_next_e next);
      case (next)
        THEN_COUNT_READS: return "a COUNT_READS write";
        THEN_RECAL_SHIFT: return "a RECAL_SHIFT write";
        THEN_COUNTER: return "a counter write";
        default: return "the end of a count pass";
      endcase
    endfunction

    static task automatic held_recal(int n, recal_hold_e hold, bit own, recal_next_e next, int delay);
      Retry retry;
      AxiRequest recal;
      logic [31:0] preload [2][8];
      logic [31:0] old_rows [2][8];
      logic [31:0] data;
      bit pass;
      int reads;
      int next_reads;
      int target;
      string whose;
      string what;
      string summary;
      int errors_before;
      errors_before = errors;
      if (own) whose = "counting";
      else whose = "other";
      what = $sformatf("RECAL of the %s context %s, issued %0d cycles late, then %s", whose, hold_text(hold), delay,
                       next_text(next));
      pass = hold != HELD_BY_CLEAR || next == THEN_PASS_END;
      reads = pass ? 1 : 4;
      next_reads = pass ? 5 : 3;
      target = own ? context_of(6, 2) : context_of(6, 3);
      preload = '{'{0, 0, 60, 1000, 300, 5, 28, 100}, '{0, 0, 20, 400, 290, 9, 100, 28}};
      reg_write(part_addr(n, RECAL_SHIFT), 0);
      set_count_reads(n, reads);
      preload_counts(n, target, preload);
      reg_write(part_addr(n, TABLE + 8 * target + reads), 32'h8888_8888);
      reg_write(part_addr(n, TABLE + 8 * target + next_reads), 32'h8888_8888);

      // the retry waits for feedback, then the clear of every row starts
      if (pass) begin
        retry = new_retry(n, 6, 2, 1);
        fixed_count_codeword(retry);
        retry.fb_beats = 4;
        retry.fb_hold_at = 0;
        ensure_table(retry);
        queue_retry(retry);
        wait_fb_hold(n, 5000, "one-read retry waiting for feedback");
      end
      if (hold != HELD_BY_UPDATE) reg_write(part_addr(n, COUNT_READS), reads);
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) old_rows[t][b] = model_count[n][2 * target + t][b];
      if (hold != HELD_BY_CLEAR) begin
        fb_hold[n] = 0;
        while (retry.fb_last_cycle < 0) tick();
      end
      tick(delay);

      recal = axi_write_start(part_addr(n, COMMAND), 32'h100 | target);
      axi_wait(recal);
      case (next)
        THEN_COUNT_READS: reg_write(part_addr(n, COUNT_READS), next_reads);
        THEN_RECAL_SHIFT: reg_write(part_addr(n, RECAL_SHIFT), 2);
        THEN_COUNTER: reg_write(part_addr(n, COUNT + 16 * target + 8 + 4), 32'hFFFF_FFFF);
        default: fb_hold[n] = 0;
      endcase
      summary = "";
      if (pass) begin
        wait_retry(retry);
        if (recal.response_cycle > retry.fb_last_cycle)
          summary = $sformatf(": RECAL answered %0d cycles after fb_last", recal.response_cycle - retry.fb_last_cycle);
        else summary = $sformatf(": fb_last %0d cycles after the RECAL was answered", retry.fb_last_cycle - recal.response_cycle);
        summary = {summary, $sformatf(", retry released %0d cycles after fb_last", retry.release_cycle - retry.fb_last_cycle)};
      end
      wait_command_done(n);
      wait_clear_done(n);

      // A COUNT_READS write between fb_last and the update may cancel the update or follow it. A
      // cancelled update never reaches the rows, so the RECAL waiting for it reads them without it.
      if (hold != HELD_BY_CLEAR && next == THEN_COUNT_READS) begin
        reg_read(part_addr(n, STATUS), data);
        model_status[n][4] = data[4];
        if (data[4] && own) model_table[n][8 * target + reads] = entry_of(old_rows, 0);
        if (data[4]) summary = {summary, ", update cancelled"};
      end
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, STATUS), 32'h1F);
      check_entry(n, 8 * target + reads, what);
      check_entry(n, 8 * target + next_reads, what);
      if (next == THEN_COUNTER || next == THEN_PASS_END) check_counts(n, target, what);
      if (errors > errors_before) summary = {summary, ", failed"};
      $display("partition %0d, %s%s", n, what, summary);
    endtask

    static function automatic logic [31:0] entry_of(logic [31:0] rows [2][8], int shift);
      logic [31:0] entry;
      for (int b = 0; b < 8; b++) entry[4*b +: 4] = recal_llr(rows[0][b], rows[1][b], shift);
      return entry;
    endfunction

    static task automatic check_entry(int n, int index, string what);
      logic [31:0] data;
      reg_read(part_addr(n, TABLE + index), data);
      if (data !== model_table[n][index])
        error($sformatf("%s: partition %0d table entry %h reads %h, expected %h", what, n, index, data, model_table[n][index]));
    endtask

    // A command held by the clear of every row keeps later table accesses and COMMAND writes waiting, and
    // each is served in the order it reached the partition. Nothing else runs, so the later accesses reach
    // the partition while the clear still runs.
    static task automatic commands_behind_clear(int n);
      AxiRequest first;
      AxiRequest second;
      AxiRequest table_read;
      int reads;
      int contexts [2];
      reads = model_count_reads[n];
      contexts = '{9, 10};

      // a table read behind a RECAL returns the RECAL's entry
      reg_write(part_addr(n, TABLE + 8 * contexts[0] + reads), 32'h7654_3210);
      reg_write(part_addr(n, COUNT_READS), reads);
      first = axi_write_start(part_addr(n, COMMAND), 32'h100 | contexts[0]);
      table_read = axi_read_start(part_addr(n, TABLE + 8 * contexts[0] + reads));
      axi_wait(first);
      axi_wait(table_read);
      check(table_read.resp == OKAY && table_read.rdata == model_table[n][8 * contexts[0] + reads],
            $sformatf("table read behind a held RECAL returned %h, expected the RECAL's entry %h", table_read.rdata,
                      model_table[n][8 * contexts[0] + reads]));
      wait_command_done(n);

      // a RECAL written while a RECAL or a CLEAR is held starts when that command ends
      for (int round = 0; round < 2; round++) begin
        foreach (contexts[i]) reg_write(part_addr(n, TABLE + 8 * contexts[i] + reads), 32'h1357_9BDF + i);
        reg_write(part_addr(n, COUNT_READS), reads);
        first = axi_write_start(part_addr(n, COMMAND), (round == 0 ? 32'h100 : 32'h200) | contexts[0]);
        second = axi_write_start(part_addr(n, COMMAND), 32'h100 | contexts[1]);
        axi_wait(first);
        axi_wait(second);
        check(second.resp == OKAY, $sformatf("COMMAND held behind a running command answered %b", second.resp));
        check(second.response_cycle > clear_end[n] - 16,
              $sformatf("COMMAND written while another waits for the clear answered in cycle %0d, before the clear's end (about %0d)",
                        second.response_cycle, clear_end[n]));
        wait_command_done(n);
        foreach (contexts[i]) reg_check_model(part_addr(n, TABLE + 8 * contexts[i] + reads));
        check_counts(n, contexts[0], "commands behind the clear of every row");
      end
      reg_check_model(part_addr(n, STATUS));
    endtask

    static task automatic count_rules_partition(int n);
      Retry retry;
      logic [31:0] preload [2][8];
      logic [31:0] data;
      int unsigned expected [2][8];
      logic [31:0] words [0:1023];
      int ctx;
      int other;
      string where;
      where = $sformatf("partition %0d", n);

      // first recalibration after reset, from cleared rows
      retry = new_retry(n, 2, 1, 7);
      ctx = context_of(retry.die, retry.page_type);
      check_counts(n, ctx, "after reset");
      run_retry(retry);
      check(retry.count_pass, {where, ": seven-read retry with COUNT_READS 7 ran no count pass"});
      check_counts(n, ctx, "first count pass");
      reg_write(part_addr(n, COMMAND), 32'h100 | ctx);
      wait_command_done(n);
      reg_check_model(part_addr(n, TABLE + table_index(retry.die, retry.page_type, 7)));
      retry = new_retry(n, 2, 1, 7);
      run_retry(retry);

      // a short successful retry releases at fb_last and the next one runs
      retry = new_retry(n, 2, 1, 3);
      run_retry(retry);
      check(!retry.count_pass, {where, ": three-read retry ran a count pass with COUNT_READS 7"});
      retry = new_retry(n, 2, 1, 1);
      run_retry(retry);
      check_counts(n, ctx, "after retries without a count pass");

      // another COUNT_READS: seven reads release at fb_last, five reads count
      set_count_reads(n, 5);
      check_counts(n, ctx, "after a COUNT_READS write");
      retry = new_retry(n, 2, 1, 7);
      run_retry(retry);
      check(!retry.count_pass, {where, ": seven-read retry ran a count pass with COUNT_READS 5"});
      retry = new_retry(n, 2, 1, 1);
      run_retry(retry);
      retry = new_retry(n, 2, 1, 5);
      run_retry(retry);
      check(retry.count_pass, {where, ": five-read retry with COUNT_READS 5 ran no count pass"});
      check_counts(n, ctx, "five-read count pass");
      reg_write(part_addr(n, RECAL_SHIFT), 2);
      reg_write(part_addr(n, COMMAND), 32'h100 | ctx);
      wait_command_done(n);
      reg_check_model(part_addr(n, TABLE + table_index(retry.die, retry.page_type, 5)));

      // halving: the first update lands exactly below 2^31, the second crosses it
      set_count_reads(n, 1);
      retry = new_retry(n, 5, 2, 1);
      ctx = context_of(retry.die, retry.page_type);
      codeword_counts(retry, expected);
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) preload[t][b] = (b < 2) ? 32'h4000_0000 + $urandom_range(100000) : 0;
      preload[1][1] = 32'h8000_0000 - 1 - expected[1][1];
      preload_counts(n, ctx, preload);
      run_retry(retry);
      check_counts(n, ctx, "update just below 2^31");
      check(model_count[n][2 * ctx + 1][1] == 32'h7FFF_FFFF, "bench: halving case does not reach 2^31 - 1");
      retry = new_retry(n, 5, 2, 1);
      run_retry(retry);
      check_counts(n, ctx, "update crossing 2^31");
      check(model_count[n][2 * ctx + 1][1] < 32'h4800_0000, "bench: halving case did not halve");

      // counters written above 2^31 are halved by the next update, whose sum passes 2^32
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) preload[t][b] = (b < 2) ? 32'hFFFF_0000 + $urandom_range(4000) : $urandom_range(1000);
      preload_counts(n, ctx, preload);
      retry = new_retry(n, 5, 2, 1);
      run_retry(retry);
      check_counts(n, ctx, "update of counters above 2^31");

      // COUNT_READS write during a count pass cancels the update and clears every row
      set_count_reads(n, 2);
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) preload[t][b] = $urandom_range(1000000);
      preload_counts(n, context_of(6, 0), preload);
      retry = new_retry(n, 6, 1, 2);
      retry.fb_hold_at = 100;
      ensure_table(retry);
      queue_retry(retry);
      wait_fb_hold(n, 10000, "count pass reaching beat 100");
      check(state[n] == CH_COUNT, {where, " is not counting"});
      reg_write(part_addr(n, COUNT_READS), 2);
      check(retry.cancelled, "bench: COUNT_READS write not seen during the count pass");
      fb_hold[n] = 0;
      wait_retry(retry);
      wait_clear_done(n);
      check_counts(n, context_of(6, 1), "cancelled update");
      check_counts(n, context_of(6, 0), "rows cleared by COUNT_READS");
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, STATUS), 32'h1F);

      // CLEAR of the pass's own context cancels the update
      preload_counts(n, context_of(6, 0), preload);
      preload_counts(n, context_of(6, 1), preload);
      retry = new_retry(n, 6, 1, 2);
      retry.fb_hold_at = 50;
      queue_retry(retry);
      wait_fb_hold(n, 10000, "count pass reaching beat 50");
      reg_write(part_addr(n, COMMAND), 32'h200 | context_of(6, 1));
      check(retry.cancelled, "bench: CLEAR not seen during the count pass");
      fb_hold[n] = 0;
      wait_retry(retry);
      wait_command_done(n);
      check_counts(n, context_of(6, 1), "CLEAR of the counting context");
      check_counts(n, context_of(6, 0), "context beside a CLEAR");
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, STATUS), 32'h1F);

      // UPDATE_CANCELLED cleared after the cancelling access stays clear through later ones in the same pass
      retry = new_retry(n, 6, 1, 2);
      retry.fb_hold_at = 50;
      queue_retry(retry);
      wait_fb_hold(n, 10000, "count pass reaching beat 50");
      reg_write(part_addr(n, COUNT_READS), 2);
      wait_clear_done(n);
      check(retry.cancelled && model_status[n][4], "bench: COUNT_READS write did not cancel the count pass");
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, STATUS), 32'h10);
      reg_write(part_addr(n, COMMAND), 32'h200 | context_of(6, 1));
      wait_command_done(n);
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, COUNT_READS), 2);
      wait_clear_done(n);
      check(!model_status[n][4], "bench: UPDATE_CANCELLED set again within one count pass");
      reg_check_model(part_addr(n, STATUS));
      fb_hold[n] = 0;
      wait_retry(retry);
      check_counts(n, context_of(6, 1), "update cancelled three times");
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, STATUS), 32'h1F);

      // CLEARs of contexts one bit away do not cancel it, and a counter written during the pass is added to
      ctx = context_of(6, 1);
      for (int k = 0; k < 5; k++) preload_counts(n, ctx ^ (1 << k), preload);
      retry = new_retry(n, 6, 1, 2);
      retry.fb_hold_at = 50;
      queue_retry(retry);
      wait_fb_hold(n, 10000, "count pass reaching beat 50");
      for (int k = 0; k < 5; k++) begin
        reg_write(part_addr(n, COMMAND), 32'h200 | (ctx ^ (1 << k)));
        wait_command_done(n);
      end
      reg_write(part_addr(n, COUNT + 16 * ctx + 3), 32'h0012_3456);
      reg_check_model(part_addr(n, COUNT + 16 * ctx + 3));
      fb_hold[n] = 0;
      wait_retry(retry);
      check(!retry.cancelled, "bench: CLEAR of another context cancelled the pass");
      check_counts(n, ctx, "update beside CLEARs and a counter write");
      for (int k = 0; k < 5; k++) check_counts(n, ctx ^ (1 << k), "CLEAR of another context");
      reg_check_model(part_addr(n, STATUS));

      // commands and counter accesses that meet the count store update
      for (int offset = 0; offset < 4; offset++) begin
        AxiRequest clear_other;
        AxiRequest recal_own;
        AxiRequest counter_write;
        AxiRequest counter_read;
        logic [31:0] before_update;
        logic [31:0] after_update;
        int unsigned pass_counts [2][8];
        ctx = context_of(6, 1);
        other = ctx ^ (1 << offset);
        preload_counts(n, other, preload);
        retry = new_retry(n, 6, 1, 2);
        retry.fb_hold_at = 255;
        codeword_counts(retry, pass_counts);
        queue_retry(retry);
        wait_fb_hold(n, 10000, "count pass reaching its last beat");
        before_update = model_count[n][2 * ctx + 1][1];
        tick(offset);
        fb_hold[n] = 0;
        clear_other = axi_write_start(part_addr(n, COMMAND), 32'h200 | other);
        counter_read = axi_read_start(part_addr(n, COUNT + 16 * ctx + 8 + 1));
        while (retry.fb_last_cycle < 0) tick();
        recal_own = axi_write_start(part_addr(n, COMMAND), 32'h100 | ctx);
        counter_write = axi_write_start(part_addr(n, COUNT + 16 * ctx + 4), 32'h0000_0100);
        axi_wait(clear_other);
        axi_wait(counter_read);
        axi_wait(recal_own);
        axi_wait(counter_write);
        wait_retry(retry);
        wait_command_done(n);
        after_update = before_update + pass_counts[1][1];
        check(counter_read.rdata == before_update || counter_read.rdata == after_update,
              $sformatf("%s: counter read beside the update returned %h, neither %h nor %h", where, counter_read.rdata,
                        before_update, after_update));
        reg_read(part_addr(n, COUNT + 16 * ctx + 4), data);
        check(data == 32'h100 || data == 32'h100 + pass_counts[0][4],
              $sformatf("%s: counter written beside the update reads %h", where, data));
        model_count[n][2 * ctx][4] = data;
        check_counts(n, ctx, "update beside commands");
        check_counts(n, other, "CLEAR beside an update");
        reg_check_model(part_addr(n, TABLE + table_index(6, 1, 2)));
        reg_write(part_addr(n, STATUS), 32'h1F);
      end

      // COUNT_READS of 0 stores 7, and COMMAND with both or neither bit does nothing
      reg_write(part_addr(n, COUNT_READS), 0);
      wait_clear_done(n);
      reg_check_model(part_addr(n, COUNT_READS));
      preload_counts(n, 3, preload);
      reg_write(part_addr(n, COMMAND), 32'h300 | 3);
      reg_write(part_addr(n, COMMAND), 32'h000 | 3);
      tick(100);
      check_counts(n, 3, "COMMAND with both or neither bit");
      reg_check_model(part_addr(n, STATUS));

      // one-beat feedback that runs no pass, from a failed decode and from a read count other than COUNT_READS
      retry = new_retry(n, 2, 1, 7);
      retry.fb_beats = 1;
      retry.fb_ok = 0;
      run_retry(retry);
      check(!retry.count_pass, {where, ": one-beat feedback with fb_ok low ran a count pass"});
      retry = new_retry(n, 2, 1, 4);
      retry.fb_beats = 1;
      run_retry(retry);
      check(!retry.count_pass, {where, ": one-beat feedback of a four-read retry ran a count pass with COUNT_READS 7"});
      check_counts(n, context_of(2, 1), "one-beat feedback without a pass");

      // a counter read that meets the update of a one-beat pass, one fb_last timing per round
      set_count_reads(n, 1);
      ctx = context_of(3, 2);
      for (int delay = 9; delay >= 0; delay--) begin
        AxiRequest counter_read;
        logic [31:0] before_update;
        retry = new_retry(n, 3, 2, 1);
        retry.fb_beats = 1;
        retry.fb_hold_at = 0;
        ensure_table(retry);
        queue_retry(retry);
        wait_fb_hold(n, 10000, "one-read retry waiting for feedback");
        before_update = model_count[n][2 * ctx + 1][1];
        counter_read = axi_read_start(part_addr(n, COUNT + 16 * ctx + 8 + 1));
        wait_address(counter_read);
        tick(delay);
        fb_hold[n] = 0;
        axi_wait(counter_read);
        wait_retry(retry, 200);
        if (!retry.released) begin
          error($sformatf("%s: retry held after a counter read %0d cycles ahead of its fb_last", where, delay));
          break;
        end
        check(counter_read.rdata == before_update || counter_read.rdata == model_count[n][2 * ctx + 1][1],
              $sformatf("%s: counter read %0d cycles ahead of a one-beat pass returned %h, neither %h nor %h", where,
                        delay, counter_read.rdata, before_update, model_count[n][2 * ctx + 1][1]));
      end
      check_counts(n, ctx, "one-beat count passes beside counter reads");

      // a counter write held by the clear of every row reaches the store ahead of a one-beat pass, so it is added to
      begin
        AxiRequest counter_write;
        retry = new_retry(n, 3, 2, 1);
        retry.fb_beats = 1;
        retry.fb_hold_at = 0;
        ensure_table(retry);
        queue_retry(retry);
        wait_fb_hold(n, 10000, "one-read retry waiting for feedback");
        reg_write(part_addr(n, COUNT_READS), 1);
        counter_write = axi_write_start(part_addr(n, COUNT + 16 * ctx + 8 + 1), 32'h0001_0000);
        wait_address(counter_write);
        tick(20);
        fb_hold[n] = 0;
        while (retry.fb_last_cycle < 0) tick();
        check(!counter_write.done, {where, ": bench: counter write answered before fb_last, so the clear was not running"});
        wait_retry(retry, 200);
        axi_wait(counter_write);
        check(retry.count_pass, {where, ": one-beat feedback of a one-read retry ran no count pass"});
        model_count[n][2 * ctx + 1][1] = 32'h0001_0000 + retry.counts[1][1];
        check_counts(n, ctx, "counter write ahead of a one-beat count pass");
      end
    endtask

    // A CLEAR and a counter write both wait for the clear of every row while a one-beat pass ends. The
    // feedback is sent in each of the 16 cycles up to a few past the bench's estimate of the clear's end,
    // so in one round the update request meets the start of the held CLEAR. The slave took the counter
    // write at least 20 cycles before the feedback went out, so the write reached the partition first and
    // the update must add to it.
    static task automatic update_meets_held_clear(int n);
      Retry retry;
      AxiRequest clear_other;
      AxiRequest counter_write;
      longint release_cycle;
      int ctx;
      int other;
      set_count_reads(n, 1);
      ctx = context_of(3, 2);
      other = context_of(5, 1);
      for (int offset = -12; offset < 4; offset++) begin
        retry = new_retry(n, 3, 2, 1);
        retry.fb_beats = 1;
        retry.fb_hold_at = 0;
        ensure_table(retry);
        queue_retry(retry);
        wait_fb_hold(n, 10000, "one-read retry waiting for feedback");
        reg_write(part_addr(n, COUNT_READS), 1);
        clear_other = axi_write_start(part_addr(n, COMMAND), 32'h200 | other);
        counter_write = axi_write_start(part_addr(n, COUNT + 16 * ctx + 8 + 1), 32'h0002_0000 + offset);
        wait_address(counter_write);
        release_cycle = clear_end[n] + offset;
        check(release_cycle >= cycle + 20, "bench: feedback of the held-clear sweep would go out too soon after the counter write");
        while (cycle < release_cycle) tick();
        fb_hold[n] = 0;
        while (retry.fb_last_cycle < 0) tick();
        wait_retry(retry, 200);
        axi_wait(clear_other);
        axi_wait(counter_write);
        if (!retry.released) break;
        check(retry.count_pass, $sformatf("partition %0d: one-beat feedback of a one-read retry ran no count pass", n));
        model_count[n][2 * ctx + 1][1] = 32'h0002_0000 + offset + retry.counts[1][1];
        check_counts(n, ctx, $sformatf("counter write and CLEAR held by the clear, feedback %0d cycles from its end", offset));
        wait_command_done(n);
      end
    endtask

    static task automatic recal_partition(int n);
      Retry retry;
      logic [31:0] preload [2][8];
      logic [31:0] words [0:1023];
      int other;

      // table writes and RECAL during a merge, and a table write and RECAL of one entry in both orders
      set_count_reads(n, 7);
      begin
        AxiRequest table_write;
        AxiRequest recal;
        logic [31:0] new_entry;
        retry = new_retry(n, 1, 3, 7);
        ensure_table(retry);
        queue_retry(retry);
        wait_llr_beats(n, 10);
        llr_hold[n] = 1;
        new_entry = $urandom();
        reg_write(part_addr(n, TABLE + table_index(1, 3, 7)), new_entry);
        reg_write(part_addr(n, COMMAND), 32'h100 | context_of(2, 1));
        wait_command_done(n);
        tick(20);
        llr_hold[n] = 0;
        wait_retry(retry);
        reg_check_model(part_addr(n, TABLE + table_index(1, 3, 7)));
        reg_check_model(part_addr(n, TABLE + table_index(2, 1, 7)));
        retry = new_retry(n, 1, 3, 7);
        run_retry(retry);

        table_write = axi_write_start(part_addr(n, TABLE + table_index(2, 1, 7)), $urandom());
        recal = axi_write_start(part_addr(n, COMMAND), 32'h100 | context_of(2, 1));
        axi_wait(recal);
        wait_command_done(n);
        reg_check_model(part_addr(n, TABLE + table_index(2, 1, 7)));
        recal = axi_write_start(part_addr(n, COMMAND), 32'h100 | context_of(2, 1));
        table_write = axi_write_start(part_addr(n, TABLE + table_index(2, 1, 7)), $urandom());
        axi_wait(table_write);
        wait_command_done(n);
        reg_check_model(part_addr(n, TABLE + table_index(2, 1, 7)));
      end

      // recalibration of the reference cases, one command per RECAL_SHIFT
      for (int i = 0; i < 1024; i++) words[i] = 32'hFFFF_FFFF;
      $readmemh("tests/cases/recal_cases.hex", words);
      for (int shift = 0; shift < 4; shift++) begin
        int next_case;
        int bin;
        next_case = 0;
        while (next_case < 64) begin
          bin = 0;
          for (int b = 0; b < 8; b++) begin
            preload[0][b] = 0;
            preload[1][b] = 0;
          end
          while (next_case < 64 && bin < 8) begin
            if (words[4 * next_case + 2] == shift && words[4 * next_case + 3] <= 15) begin
              preload[0][bin] = words[4 * next_case];
              preload[1][bin] = words[4 * next_case + 1];
              bin++;
            end
            next_case++;
          end
          if (bin == 0) break;
          other = 20 + (shift + n) % 4;
          preload_counts(n, other, preload);
          reg_write(part_addr(n, RECAL_SHIFT), shift);
          reg_write(part_addr(n, COMMAND), 32'h100 | other);
          wait_command_done(n);
          reg_check_model(part_addr(n, TABLE + 8 * other + 7));
        end
      end

      recal_sweep(n);

      // edge and random counts at every shift, including zero on one side
      for (int round = 0; round < 8; round++) begin
        int shift;
        shift = round % 4;
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < 8; b++) preload[t][b] = edge_count();
        preload[round % 2][round] = 0;
        other = 24 + shift;
        other = 24 + shift;
        preload_counts(n, other, preload);
        reg_write(part_addr(n, RECAL_SHIFT), shift);
        reg_write(part_addr(n, COMMAND), 32'h100 | other);
        wait_command_done(n);
        reg_check_model(part_addr(n, TABLE + 8 * other + 7));
      end
    endtask

    // Every leading-one position and fraction of q(n), each paired with a count a few quarter steps
    // away so that the LLR stays below the clamp and shows the exact difference
    static task automatic recal_sweep(int n);
      logic [31:0] tested [$];
      logic [31:0] preload [2][8];
      logic [32:0] m;
      int bin;
      int ctx;
      for (int p = 0; p <= 32; p++)
        for (int f = 0; f < 4; f++) begin
          if (p == 0 && f > 0) continue;
          if (p == 1 && f % 2 == 1) continue;
          m = 33'h1 << p;
          if (p >= 2) m = m | (33'(f) << (p - 2));
          if (p == 1) m = m | 33'(f / 2);
          tested.push_back(32'(m - 33'h1));
          if (p >= 3) tested.push_back(32'((m | ((33'h1 << (p - 2)) - 33'h1)) - 33'h1));
        end
      reg_write(part_addr(n, RECAL_SHIFT), 0);
      ctx = 16 + n;
      bin = 0;
      foreach (tested[i]) begin
        preload[i % 2][bin] = tested[i];
        preload[1 - i % 2][bin] = (tested[i] < 32'h8) ? tested[i] + 1 : (tested[i] >> 1);
        bin++;
        if (bin == 8 || i == tested.size() - 1) begin
          while (bin < 8) begin
            preload[0][bin] = 0;
            preload[1][bin] = 0;
            bin++;
          end
          preload_counts(n, ctx, preload);
          reg_write(part_addr(n, COMMAND), 32'h100 | ctx);
          wait_command_done(n);
          reg_check_model(part_addr(n, TABLE + 8 * ctx + model_count_reads[n]));
          bin = 0;
        end
      end
    endtask

    // Counter values around the leading-one and fraction steps of q(n)
    static function automatic logic [31:0] edge_count();
      int k;
      k = $urandom_range(31);
      case ($urandom_range(5))
        0: return (32'h1 << k) - 1;
        1: return 32'h1 << k;
        2: return (32'h1 << k) | (32'h1 << (k > 0 ? k - 1 : 0));
        3: return 32'hFFFF_FFFF >> $urandom_range(3);
        4: return $urandom_range(7);
        default: return $urandom() >> k;
      endcase
    endfunction

    // Input errors release the retry at once, with no LLR and no feedback

    static task automatic error_case(int n, int die, int plane_plan [$], int beat_plan [$], string what, bit interleave = 0);
      Retry retry;
      retry = new_retry(n, die, n);
      foreach (plane_plan[i]) retry.add_read(plane_plan[i], beat_plan[i]);
      retry.scramble = 1;
      retry.interleave = interleave;
      run_retry(retry);
      if (retry.input_error) check(retry.release_cycle - retry.last_cycle <= 5, $sformatf("%s: released late", what));
      reg_check_model(part_addr(n, STATUS));
      reg_check_model(part_addr(n, ERROR_CAUSE));
      reg_check_model(part_addr(n, PAGE_ADDR));
      reg_write(part_addr(n, STATUS), 32'h1F);
      reg_check_model(part_addr(n, STATUS));
    endtask

    static task automatic stray_case(int n);
      Retry retry;
      retry = new_retry(n, 4, 3);
      retry.add_read(0, 512);
      retry.add_read(1, 200);
      retry.add_read(2, 512);
      queue_retry(retry);
      while (retry.first_cycle < 0) tick();
      tick(50);
      send_stray_feedback(n, 6);
      wait_retry(retry);
      send_stray_feedback(n, 3);
      wait_feedback_drained(n);
      tick(10);
      reg_check_model(part_addr(n, STATUS));
      reg_check_model(part_addr(n, ERROR_CAUSE));
      reg_write(part_addr(n, STATUS), 32'h1F);

      // stray beats with fb_ok high during a merge are dropped, and the retry's own feedback still counts
      set_count_reads(n, 1);
      retry = new_retry(n, 4, 2, 1);
      ensure_table(retry);
      queue_retry(retry);
      wait_llr_beats(n, 20);
      llr_hold[n] = 1;
      send_stray_feedback(n, 5);
      foreach (fb_queue[n][i]) fb_queue[n][i].ok = 1;
      wait_feedback_drained(n);
      llr_hold[n] = 0;
      wait_retry(retry);
      check(retry.count_pass, "one-read retry after stray feedback ran no count pass");
      check_counts(n, context_of(4, 2), "count pass after stray feedback");
      reg_check_model(part_addr(n, STATUS));
      reg_write(part_addr(n, STATUS), 32'h1F);
      set_count_reads(n, 7);
    endtask

    // Every channel runs every case, each starting at a different one
    static task automatic input_errors_partition(int n);
      for (int k = 0; k < 8; k++) begin
        case ((k + 2 * n) % 8)
          0: error_case(n, 1, '{0, 2, 1}, '{512, 512, 512}, "reads out of order");
          1: error_case(n, 1, '{0, 1, 3}, '{512, 512, 512}, "gap");
          2: error_case(n, 2, '{0, 1, 1}, '{512, 512, 512}, "repeated read");
          3: error_case(n, 2, '{0, 1, 2}, '{512, 512, 300}, "short read");
          4: error_case(n, 3, '{0, 7}, '{512, 512}, "read index 7");
          5: error_case(n, 3, '{0}, '{100}, "no complete plane");
          6: stray_case(n);
          default: error_case(n, 4, '{0, 0}, '{512, 1}, "one repeated beat");
        endcase
        error_case(n, 5, '{0, 1, 2, 3, 4, 5, 6}, '{512, 512, 512, 512, 512, 512, 512}, "normal retry after an input error", 1);
      end
    endtask

    static task automatic test_input_errors();
      fork
        input_errors_partition(0);
        input_errors_partition(1);
        input_errors_partition(2);
        input_errors_partition(3);
      join
      check_idle("input_errors");
    endtask

    // RS accumulation and every rebuild case, with both contexts interleaved

    static task automatic restart_case(int ctx, int last_word, int stalls);
      Stripe stripe;
      rs_beat_t beat;
      int stalls_before;
      stripe = new_stripe(ctx, '{5, 6, 9}, '{9});
      for (int w = 0; w <= last_word; w++) begin
        beat.data = random_word();
        beat.stripe = 1'(ctx);
        beat.die = 5;
        beat.first = (w == 0);
        beat.last = 0;
        rs_queue.push_back(beat);
      end
      queue_stripes(stripe, null);
      stalls_before = rs_stalls;
      wait_rs_drained();
      check(rs_stalls - stalls_before == stalls, $sformatf("restart after word %0d stalled rs_ready %0d cycles, expected %0d",
                                                    last_word, rs_stalls - stalls_before, stalls));
      rebuild(ctx, 9, 0, 0, stripe);
    endtask

    static task automatic wait_irq(logic expected, string what);
      int waited;
      waited = 0;
      while (irq_seen !== expected && waited < 40) begin
        tick();
        waited++;
      end
      check(irq_seen === expected, $sformatf("irq is %b after %s, expected %b", irq_seen, what, expected));
    endtask

    static task automatic test_rs_rebuild();
      Stripe first;
      Stripe second;
      Stripe held;
      rs_beat_t beat;
      int stalls_before;

      // data + data beside data + P, interleaved beat by beat
      first = new_stripe(0, '{3, 17, 20, 26}, '{3, 17});
      second = new_stripe(1, '{1, 9, 12}, '{9, 30});
      stalls_before = rs_stalls;
      queue_stripes(first, second);
      wait_rs_drained();
      check(rs_stalls == stalls_before, $sformatf("rs_ready dropped %0d times while two stripes interleaved", rs_stalls - stalls_before));
      tick(4);
      check_rs_status();
      clear_rs_status();
      rebuild(0, 3, 17, 1, first);
      rebuild(1, 30, 9, 1, second);
      check_rs_status();
      clear_rs_status();

      // a rebuild of one context while the other accumulates
      for (int ctx = 0; ctx < 2; ctx++) begin
        first = new_stripe(ctx, '{2, 6, 13, 21}, '{6, 21});
        second = new_stripe(1 - ctx, '{4, 15}, '{15});
        queue_stripes(second, null);
        wait_rs_drained();
        queue_stripes(first, null);
        tick(30);
        start_rebuild(1 - ctx, 15, 0, 0, second);
        wait_rs_drained();
        wait_rebuild_done();
        rebuild(ctx, 21, 6, 1, first);
      end
      clear_rs_status();

      // an even word of context 0 with a beat of context 1, under rebuild, right behind it; one rebuild phase per round
      first = new_stripe(1, '{2, 6, 13}, '{13});
      queue_stripes(null, first);
      wait_rs_drained();
      for (int shift = 0; shift < 4; shift++) begin
        rs_beat_t beats_zero [$];
        rs_beat_t beats_one [$];
        second = new_stripe(0, '{4, 15}, '{15});
        held = new_stripe(1, '{2, 6, 13}, '{13});
        second.beats(beats_zero);
        held.beats(beats_one);
        start_rebuild(1, 13, 0, 0, first);
        tick(20 + shift);
        for (int i = 0; i < 3; i++) rs_queue.push_back(beats_zero[i]);
        foreach (beats_one[i]) rs_queue.push_back(beats_one[i]);
        for (int i = 3; i < beats_zero.size(); i++) rs_queue.push_back(beats_zero[i]);
        wait_rebuild_done();
        wait_rs_drained();
        rebuild(0, 15, 0, 0, second);
        first = held;
      end
      rebuild(1, 13, 0, 0, first);
      clear_rs_status();

      // data + Q and P + Q; a stripe sent to a context under rebuild waits for rb_last
      first = new_stripe(0, '{0, 14, 29}, '{0, 31});
      second = new_stripe(1, '{6, 19}, '{30, 31});
      queue_stripes(first, second);
      wait_rs_drained();
      held = new_stripe(0, '{4, 5, 6}, '{5});
      rb_hold = 1;
      start_rebuild(0, 0, 31, 1, first);
      tick(20);
      check_rs_status(32'h300, 1);
      queue_stripes(held, null);
      tick(200);
      check(rs_queue.size() >= 3 * 256 - 2, $sformatf("%0d beats of a locked context were taken", 3 * 256 - rs_queue.size()));
      rb_hold = 0;
      wait_rebuild_done();
      wait_rs_drained();
      rebuild(1, 31, 30, 1, second);
      rebuild(0, 5, 0, 0, held);

      // a held beat with the other context's last beat right behind it
      begin
        Stripe next;
        rs_beat_t beats_second [$];
        rs_beat_t beats_next [$];
        first = new_stripe(0, '{3, 12}, '{12});
        second = new_stripe(1, '{5, 24}, '{24, 30});
        next = new_stripe(0, '{7, 13}, '{13, 31});
        second.beats(beats_second);
        next.beats(beats_next);
        queue_stripes(first, null);
        for (int i = 0; i < beats_second.size() - 1; i++) rs_queue.push_back(beats_second[i]);
        wait_rs_drained();
        rb_hold = 1;
        start_rebuild(0, 12, 0, 0, first);
        rs_queue.push_back(beats_next[0]);
        rs_queue.push_back(beats_second[beats_second.size() - 1]);
        for (int i = 1; i < beats_next.size(); i++) rs_queue.push_back(beats_next[i]);
        tick(60);
        rb_hold = 0;
        wait_rebuild_done();
        wait_rs_drained();
        tick(4);
        check_rs_status();
        rebuild(1, 30, 24, 1, second);
        rebuild(0, 13, 31, 1, next);
        clear_rs_status();
      end

      // P alone and Q alone
      first = new_stripe(0, '{2, 10}, '{30});
      second = new_stripe(1, '{11, 23}, '{31});
      queue_stripes(first, second);
      wait_rs_drained();
      rebuild(0, 30, 0, 0, first);
      rebuild(1, 31, 0, 0, second);
      check_rs_status(0, 1);
      clear_rs_status();

      // a command written while a rebuild runs waits with its context locked
      first = new_stripe(0, '{8, 16}, '{16, 31});
      second = new_stripe(1, '{9, 17}, '{17});
      queue_stripes(first, second);
      wait_rs_drained();
      rb_hold = 1;
      start_rebuild(0, 16, 31, 1, first);
      start_rebuild(1, 17, 0, 0, second);
      tick(10);
      check_rs_status(32'h700, 1);
      reg_write(RS_CMD, rs_command(1, 9, 0, 0));
      model_rs_status[3] = 1;
      rb_hold = 0;
      wait_rebuild_done();
      tick(20);
      check_rs_status(0, 1);
      clear_rs_status();

      // restart by rs_first: after an even word the bank is still being written back
      restart_case(1, 10, 1);
      restart_case(0, 11, 0);
      restart_case(0, 254, 1);

      // command errors: a equal to b, and a second command for a context being rebuilt
      reg_write(RS_CMD, rs_command(0, 4, 4, 1));
      model_rs_status[3] = 1;
      tick(300);
      check_rs_status(0, 1);
      clear_rs_status();
      first = new_stripe(1, '{7, 8, 20}, '{8, 20});
      queue_stripes(null, first);
      wait_rs_drained();
      rb_hold = 1;
      start_rebuild(1, 8, 20, 1, first);
      reg_write(RS_CMD, rs_command(1, 7, 3, 1));
      reg_write(RS_CMD, rs_command(0, 11, 11, 1));
      model_rs_status[3] = 1;
      tick(20);
      rb_hold = 0;
      wait_rebuild_done();
      tick(300);
      check_rs_status(0, 1);
      clear_rs_status();

      // order errors: a die change inside a die, one die bit at a time, and rs_last on a word other than 255
      // The other context runs a correct one-die stripe beat by beat beside it, so each context
      // also sees cycles without a beat of its own.
      for (int ctx = 0; ctx < 2; ctx++)
        for (int k = 0; k < 10; k++) begin
          int base;
          base = (k < 5) ? (9 + ctx) : ((k % 2 == 0) ? 21 : 26);
          for (int w = 0; w < 256; w++) begin
            beat.data = random_word();
            beat.stripe = 1'(ctx);
            beat.die = (w < 100) ? 5'(base) : 5'(base ^ (1 << (k % 5)));
            beat.first = (w == 0);
            beat.last = (w == 255);
            rs_queue.push_back(beat);
            beat.data = random_word();
            beat.stripe = 1'(1 - ctx);
            beat.die = 5'(base);
            rs_queue.push_back(beat);
          end
          wait_rs_drained();
          tick(4);
          check_rs_status(0, 1);
          clear_rs_status();
        end
      for (int w = 0; w < 10; w++) begin
        beat.data = random_word();
        beat.stripe = 1;
        beat.die = 2;
        beat.first = (w == 0);
        beat.last = (w == 9);
        rs_queue.push_back(beat);
      end
      wait_rs_drained();
      tick(4);
      check_rs_status(0, 1);
      clear_rs_status();

      // stripes opening with a parity die, which writes zero into the other syndrome
      for (int round = 0; round < 2; round++) begin
        first = new_stripe(0, '{1, 18, 27}, '{18});
        second = new_stripe(1, '{2, 19, 28}, '{28, 2});
        open_with(first, round == 0 ? 30 : 31);
        open_with(second, round == 0 ? 31 : 30);
        queue_stripes(first, second);
        wait_rs_drained();
        rebuild(0, 18, 0, 0, first);
        rebuild(1, 28, 2, 1, second);
      end
      clear_rs_status();

      // parity dies moved, so data dies 30 and 31 take g^30 and g^31
      reg_write(RS_PQ_DIE, 32'h0000_0C04);
      first = new_stripe(0, '{30, 31, 7}, '{30, 31});
      second = new_stripe(1, '{0, 31}, '{31, 12});
      queue_stripes(first, second);
      wait_rs_drained();
      rebuild(0, 30, 31, 1, first);
      rebuild(1, 12, 31, 1, second);
      reg_write(RS_PQ_DIE, 32'h0000_1F1E);
      reg_check_model(RS_PQ_DIE);

      // RS interrupt through RS_IRQ_ENABLE and IRQ_ENABLE
      clear_rs_status();
      reg_write(RS_IRQ_ENABLE, 32'h4);
      reg_write(IRQ_ENABLE, 32'h10);
      wait_irq(0, "enabling with no status set");
      first = new_stripe(0, '{1}, '{30});
      queue_stripes(first, null);
      wait_rs_drained();
      rebuild(0, 30, 0, 0, first);
      wait_irq(1, "REBUILD_DONE with its enable set");
      reg_check_model(IRQ_STATUS);
      reg_write(RS_STATUS, 32'h4);
      wait_irq(0, "clearing REBUILD_DONE");
      reg_check_model(IRQ_STATUS);
      check_rs_status(0, 1);
      check_idle("rs_rebuild");
    endtask

    // Register map, reset values, access types, interrupts and responses

    static task automatic rw_check(logic [31:0] addr);
      logic [31:0] value;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_check_model(addr);
      reg_write(addr, 32'h0);
      reg_check_model(addr);
      value = $urandom();
      reg_write(addr, value);
      reg_check_model(addr);
    endtask

    static task automatic set_all_status_bits(int n);
      Retry retry;
      retry = new_retry(n, 0, 0);
      retry.add_read(0, 1);
      run_retry(retry);
      send_stray_feedback(n, 2);
      wait_feedback_drained(n);
      reg_write(part_addr(n, COMMAND), 32'h200);
      wait_command_done(n);
      reg_write(part_addr(n, COMMAND), 32'h200);
      set_count_reads(n, 1);
      retry = new_retry(n, 1, 1, 1);
      retry.fb_hold_at = 10;
      ensure_table(retry);
      queue_retry(retry);
      wait_fb_hold(n, 5000, "count pass reaching beat 10");
      reg_write(part_addr(n, COUNT_READS), 1);
      fb_hold[n] = 0;
      wait_retry(retry);
      wait_clear_done(n);
      tick(20);
      check(model_status[n] == 5'h1F, "bench: not every STATUS bit was set");
      reg_check_model(part_addr(n, STATUS));
    endtask

    static task automatic test_registers();
      logic [31:0] data;
      logic [31:0] value;
      AxiRequest write_request;
      AxiRequest read_request;
      logic [31:0] unlisted [$];
      int entry;

      // reset values
      check_block_registers();
      for (int n = 0; n < 4; n++) begin
        reg_check(part_addr(n, CAPABILITY), 32'h10, 32'hFFFF_FFFF, "CAPABILITY");
        check_partition_registers(n);
        check_counts(n, $urandom_range(31), "after reset");
      end

      // read/write fields, with unlisted bits reading 0
      rw_check(IRQ_ENABLE);
      rw_check(RS_IRQ_ENABLE);
      rw_check(RS_PQ_DIE);
      reg_write(RS_PQ_DIE, 32'h0000_1F1E);
      for (int n = 0; n < 4; n++) begin
        rw_check(part_addr(n, RECAL_SHIFT));
        rw_check(part_addr(n, PART_IRQ_ENABLE));
      end
      for (int n = 0; n < 4; n++) begin
        reg_write(part_addr(n, COUNT_READS), 32'hFFFF_FFF8);
        reg_read(part_addr(n, STATUS), data);
        check(data[13], $sformatf("partition %0d STATUS clear busy not set right after a COUNT_READS write", n));
        wait_clear_done(n);
        reg_check_model(part_addr(n, COUNT_READS));
        set_count_reads(n, 5);
        reg_check_model(part_addr(n, COUNT_READS));
        set_count_reads(n, 0);
        reg_check_model(part_addr(n, COUNT_READS));
        set_count_reads(n, 32'hFFFF_FFFA);
        reg_check_model(part_addr(n, COUNT_READS));
        set_count_reads(n, 7);
      end

      // read-only registers keep their value
      reg_write(BLOCK_ID, 32'h0);
      reg_check_model(BLOCK_ID);
      reg_write(IRQ_STATUS, 32'h1F);
      reg_check_model(IRQ_STATUS);
      for (int n = 0; n < 4; n++) begin
        reg_write(part_addr(n, CAPABILITY), 32'h0);
        reg_check_model(part_addr(n, CAPABILITY));
        reg_write(part_addr(n, ERROR_CAUSE), 32'hFFFF_FFFF);
        reg_check_model(part_addr(n, ERROR_CAUSE));
        reg_write(part_addr(n, PAGE_ADDR), 32'hFFFF_FFFF);
        reg_check_model(part_addr(n, PAGE_ADDR));
        reg_check_model(part_addr(n, COMMAND));
      end
      reg_check_model(RS_CMD);

      // address bits 1:0 are ignored
      reg_write(part_addr(1, RECAL_SHIFT) + 3, 32'h2);
      reg_check_model(part_addr(1, RECAL_SHIFT) + 1);
      reg_write(IRQ_ENABLE + 2, 32'h0A);
      reg_check_model(IRQ_ENABLE + 3);
      reg_check_model(BLOCK_ID + 2);
      reg_write(IRQ_ENABLE, 32'h0);

      // table and count windows
      for (int i = 0; i < 256; i++) reg_write(part_addr(0, TABLE + i), $urandom());
      for (int i = 0; i < 256; i++) reg_check_model(part_addr(0, TABLE + i));
      for (int n = 1; n < 4; n++)
        for (int i = 0; i < 16; i++) begin
          entry = $urandom_range(255);
          reg_write(part_addr(n, TABLE + entry), $urandom());
          reg_check_model(part_addr(n, TABLE + entry));
        end
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < (n == 0 ? 64 : 16); i++) begin
          entry = $urandom_range(511);
          reg_write(part_addr(n, COUNT + entry), $urandom());
          reg_check_model(part_addr(n, COUNT + entry));
        end
      reg_write(part_addr(0, COUNT + 511), 32'hFFFF_FFFF);
      reg_check_model(part_addr(0, COUNT + 511));

      // STATUS bits one at a time through the partition and block enables
      set_all_status_bits(1);
      for (int k = 0; k < 5; k++) begin
        reg_write(part_addr(1, PART_IRQ_ENABLE), 1 << k);
        reg_check_model(IRQ_STATUS);
        wait_irq(0, "a partition enable with the block enable clear");
        reg_write(IRQ_ENABLE, 32'h2);
        wait_irq(1, $sformatf("STATUS bit %0d enabled at both levels", k));
        reg_write(IRQ_ENABLE, 32'h1D);
        wait_irq(0, "clearing the block enable of partition 1");
        reg_write(IRQ_ENABLE, 32'h2);
        wait_irq(1, "setting the block enable again");
        reg_write(part_addr(1, STATUS), 1 << k);
        reg_check_model(part_addr(1, STATUS));
        reg_check_model(IRQ_STATUS);
        wait_irq(0, $sformatf("clearing STATUS bit %0d", k));
        reg_write(IRQ_ENABLE, 32'h0);
      end
      reg_write(part_addr(1, PART_IRQ_ENABLE), 0);
      set_all_status_bits(2);
      reg_write(part_addr(2, STATUS), 32'h0);
      reg_check_model(part_addr(2, STATUS));
      reg_write(part_addr(2, STATUS), 32'h0000_FF0A);
      reg_check_model(part_addr(2, STATUS));
      reg_write(part_addr(2, STATUS), 32'h1F);
      reg_check_model(part_addr(2, STATUS));

      // RS_STATUS bits
      queue_stripes(new_stripe(0, '{3}, '{}), null);
      wait_rs_drained();
      rebuild(0, 30, 0, 0);
      reg_write(RS_CMD, rs_command(0, 9, 9, 1));
      model_rs_status[3] = 1;
      for (int w = 0; w < 12; w++) begin
        rs_beat_t beat;
        beat.data = random_word();
        beat.stripe = 1'(w / 6);
        beat.die = 2;
        beat.first = (w % 6 == 0);
        beat.last = (w % 6 == 5);
        rs_queue.push_back(beat);
      end
      wait_rs_drained();
      tick(4);
      check(model_rs_status == 6'h3F, "bench: not every RS_STATUS bit was set");
      check_rs_status(0, 1);
      reg_write(IRQ_ENABLE, 32'h10);
      for (int k = 0; k < 6; k++) begin
        reg_write(RS_IRQ_ENABLE, 1 << k);
        wait_irq(1, $sformatf("RS_STATUS bit %0d enabled", k));
        reg_check_model(IRQ_STATUS);
        reg_write(RS_STATUS, 1 << k);
        wait_irq(0, $sformatf("clearing RS_STATUS bit %0d", k));
        check_rs_status(0, 1);
      end
      reg_write(IRQ_ENABLE, 32'h0);
      reg_write(RS_IRQ_ENABLE, 32'h0);

      // responses: SLVERR for a partial write, DECERR outside the map
      reg_write(part_addr(0, RECAL_SHIFT), 32'h0, SLVERR, 4'b0111);
      reg_check_model(part_addr(0, RECAL_SHIFT));
      reg_write(IRQ_ENABLE, 32'h1F, SLVERR, 4'b0001);
      reg_check_model(IRQ_ENABLE);
      reg_write(part_addr(2, TABLE + 5), 32'h1234_5678, SLVERR, 4'b1110);
      reg_write(part_addr(3, COUNT + 9), 32'h1234_5678, SLVERR, 4'b0000);
      reg_check_model(part_addr(3, COUNT + 9));
      unlisted = '{32'h5000, 32'h5004, 32'h7FFC, 32'h1_0000, 32'h8000_0000, 32'hFFFF_FFFC, 32'h00C, 32'h020, 32'h800, 32'hFFC,
                   part_addr(0, 8), part_addr(1, 32'h80), part_addr(3, 32'hFF)};
      foreach (unlisted[i]) begin
        reg_read(unlisted[i], data, DECERR);
        check(data == 0, $sformatf("DECERR read of %h returned %h", unlisted[i], data));
        reg_write(unlisted[i], 32'hFFFF_FFFF, DECERR);
      end
      check_block_registers();
      for (int n = 0; n < 4; n++) check_partition_registers(n);

      // a write and a read waiting together: the write is served first
      for (int n = 0; n < 4; n++) begin
        value = (n + 1) % 4;
        write_request = axi_write_start(part_addr(n, RECAL_SHIFT), value);
        read_request = axi_read_start(part_addr(n, RECAL_SHIFT));
        axi_wait(write_request);
        axi_wait(read_request);
        check(read_request.rdata == value && write_request.response_cycle < read_request.response_cycle,
              $sformatf("read waiting beside a write returned %h at cycle %0d, write answered at %0d", read_request.rdata,
                        read_request.response_cycle, write_request.response_cycle));
      end
      for (int n = 0; n < 4; n++) begin
        value = $urandom_range(3);
        write_request = axi_write_start(part_addr(n, RECAL_SHIFT), value);
        read_request = axi_read_start(n == 3 ? RS_PQ_DIE : part_addr(n + 1, RECAL_SHIFT));
        axi_wait(write_request);
        axi_wait(read_request);
        check(write_request.response_cycle < read_request.response_cycle, "read beside a write was answered first");
        reg_check_model(part_addr(n, RECAL_SHIFT));
        if (n < 3) check(read_request.rdata == model_recal_shift[n + 1],
                         $sformatf("read of partition %0d beside a write to partition %0d returned %h", n + 1, n, read_request.rdata));
      end
      write_request = axi_write_start(IRQ_ENABLE, 32'h15);
      read_request = axi_read_start(IRQ_ENABLE);
      axi_wait(write_request);
      axi_wait(read_request);
      check(read_request.rdata == 32'h15, $sformatf("IRQ_ENABLE read beside its write returned %h", read_request.rdata));
      check_idle("registers");
    endtask

    // Random traffic on every interface, with input errors, stray feedback and resets

    static function automatic Retry random_retry(int n);
      Retry retry;
      int reads;
      retry = new_retry(n, $urandom_range(6), $urandom_range(3));
      reads = $urandom_range(1) ? model_count_reads[n] : $urandom_range(7, 1);
      case ($urandom_range(9))
        0: begin
          retry.add_reads(reads);
          retry.add_read($urandom_range(reads - 1));
        end
        1: begin
          retry.add_reads(reads);
          retry.add_read(reads, $urandom_range(511, 1));
        end
        2: begin
          retry.add_read(0);
          retry.add_read(2);
        end
        3: begin
          retry.add_reads(reads);
          retry.add_read(7, $urandom_range(512, 1));
        end
        default: retry.add_reads(reads);
      endcase
      retry.fb_ok = $urandom_range(3) != 0;
      retry.fb_delay = $urandom_range(40);
      if ($urandom_range(7) == 0) retry.fb_beats = $urandom_range(256, 1);
      retry.scramble = $urandom_range(1);
      retry.interleave = !retry.input_error && $urandom_range(3) == 0;
      return retry;
    endfunction

    static task automatic stress_channel(int n, int retries);
      Retry retry;
      for (int k = 0; k < retries; k++) begin
        retry = random_retry(n);
        ensure_table(retry);
        queue_retry(retry);
        if ($urandom_range(4) == 0) begin
          while (retry.first_cycle < 0) tick();
          send_stray_feedback(n, $urandom_range(4, 1));
        end
        wait_retry(retry);
        wait_feedback_drained(n);
      end
    endtask

    static task automatic stress_rs(int rounds);
      Stripe first;
      Stripe second;
      int data_dies [$];
      int lost [$];
      for (int round = 0; round < rounds; round++) begin
        data_dies.delete();
        for (int d = 0; d < 30; d++) if ($urandom_range(9) == 0) data_dies.push_back(d);
        if (data_dies.size() < 2) data_dies = '{$urandom_range(14), 15 + $urandom_range(14)};
        lost = '{data_dies[0], ($urandom_range(1) == 1) ? 30 : data_dies[1]};
        first = new_stripe(0, data_dies, lost);
        second = new_stripe(1, data_dies, '{data_dies[data_dies.size() - 1]});
        queue_stripes(first, second);
        wait_rs_drained();
        start_rebuild(0, lost[1], lost[0], 1, first);
        start_rebuild(1, data_dies[data_dies.size() - 1], 0, 0, second);
        wait_rebuild_done();
      end
    endtask

    static task automatic stress_registers(int accesses);
      int n;
      int entry;
      for (int i = 0; i < accesses; i++) begin
        n = $urandom_range(3);
        entry = table_index(7, $urandom_range(3), $urandom_range(7));
        case ($urandom_range(3))
          0: reg_write(part_addr(n, TABLE + entry), $urandom());
          1: reg_check_model(part_addr(n, TABLE + entry));
          2: reg_check_model(part_addr(n, COUNT_READS));
          default: reg_check_model($urandom_range(1) ? RS_PQ_DIE : BLOCK_ID);
        endcase
      end
    endtask

    static task automatic test_stress();
      int ctx;
      gap_percent = 15;
      stall_percent = 15;
      axi_random = 1;
      for (int round = 0; round < 3; round++) begin
        for (int n = 0; n < 4; n++) set_count_reads(n, $urandom_range(7, 1));
        if (round == 2) begin
          random_traffic(3);
          tick($urandom_range(800, 100));
          if ($urandom_range(1)) begin
            $display("rst_n falls in cycle %0d", cycle);
            core_reset();
            wait_core_ready();
          end else begin
            $display("aresetn falls in cycle %0d", cycle);
            axi_reset_begin();
            tick(16);
            axi_reset_end();
            reg_write(IRQ_ENABLE, 0);
            for (int n = 0; n < 4; n++) begin
              while (state[n] != CH_IDLE || seq_queue[n].size() > 0) tick();
            end
            wait_rs_drained();
          end
          write_queue.delete();
          read_queue.delete();
        end
        fork
          stress_channel(0, 3);
          stress_channel(1, 3);
          stress_channel(2, 3);
          stress_channel(3, 3);
          stress_rs(2);
          stress_registers(40);
        join
        for (int n = 0; n < 4; n++) begin
          ctx = $urandom_range(27);
          check_counts(n, ctx, "stress");
          reg_write(part_addr(n, COMMAND), 32'h100 | ctx);
          wait_command_done(n);
          reg_check_model(part_addr(n, TABLE + 8 * ctx + model_count_reads[n]));
          check_partition_registers(n);
        end
      end
      gap_percent = 0;
      stall_percent = 0;
      axi_random = 0;
      check_idle("stress");
    endtask

    // One run and its verdict

    static task automatic run(string name);
      check_reference_cases();
      power_up();
      read_capability();
      case (name)
        "workload": test_workload();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_both": test_reset_both();
        "backpressure": test_backpressure();
        "count_rules": test_count_rules();
        "recal": test_recal();
        "input_errors": test_input_errors();
        "rs_rebuild": test_rs_rebuild();
        "registers": test_registers();
        "stress": test_stress();
        default: error($sformatf("unknown test %s", name));
      endcase
      finish_run();
    endtask

    static task automatic finish_run();
      tick(20);
      $display("%s: %0d LLR beats, %0d rebuilt words, %0d count passes and %0d register accesses checked in %0d cycles",
               test_name, llr_checked, rb_checked, count_passes, axi_answered, cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endtask

  endclass

endpackage
