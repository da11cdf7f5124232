// Stimulus items of the testbench: retries, RS stripes and AXI4-Lite requests
package llr_tb_pkg;
  import llr_model_pkg::*;

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  die;
    logic [1:0]  page_type;
    logic [2:0]  read_index;
    logic [26:0] page_addr;
    logic        last;
  } seq_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        ok;
    logic        last;
    logic        stray;
  } fb_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        stripe;
    logic [4:0]  die;
    logic        first;
    logic        last;
  } rs_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        index;
    logic        last;
  } rb_beat_t;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // One read retry of a channel

  class Retry;
    int channel;
    int serial;
    logic [2:0] die;
    logic [1:0] page_type;
    logic [26:0] page_addr;
    int read_plan [$];
    int beat_plan [$];
    bit scramble;
    bit interleave;
    logic [63:0] plane [8][256];
    logic [63:0] truth [256];

    int reads;
    bit input_error;
    logic [4:0] cause;

    bit fb_ok;
    int fb_beats;
    int fb_delay;
    int fb_hold_at;

    longint first_cycle;
    longint last_cycle;
    longint fb_last_cycle;
    longint release_cycle;
    bit merged;
    bit released;
    bit count_pass;
    bit cancelled;
    int unsigned counts [2][8];

    function new(int channel, int serial, logic [2:0] die, logic [1:0] page_type);
      this.channel = channel;
      this.serial = serial;
      this.die = die;
      this.page_type = page_type;
      page_addr = 27'($urandom());
      scramble = 0;
      interleave = 0;
      fb_ok = 1;
      fb_beats = 256;
      fb_delay = 0;
      fb_hold_at = -1;
      first_cycle = -1;
      last_cycle = -1;
      fb_last_cycle = -1;
      release_cycle = -1;
      merged = 0;
      released = 0;
      count_pass = 0;
      cancelled = 0;
      reads = 0;
      input_error = 0;
      cause = 0;
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < 8; b++) counts[t][b] = 0;
      fill(2);
    endfunction

    // Each read senses the true bit with some cells flipped; noise_level n flips about 2^-n of them.
    function void fill(int noise_level);
      logic [63:0] noise;
      for (int w = 0; w < 256; w++) begin
        truth[w] = random_word();
        for (int k = 0; k < 8; k++) begin
          noise = random_word();
          for (int i = 1; i < noise_level; i++) noise &= random_word();
          plane[k][w] = truth[w] ^ noise;
        end
      end
    endfunction

    function void add_read(int plane_index, int beats = 512);
      read_plan.push_back(plane_index);
      beat_plan.push_back(beats);
      evaluate();
    endfunction

    function void add_reads(int count);
      for (int k = 0; k < count; k++) add_read(k);
    endfunction

    function void evaluate();
      int received [8];
      bit index7;
      bit repeated;
      bit short_read;
      bit gap;
      index7 = 0;
      repeated = 0;
      short_read = 0;
      gap = 0;
      for (int k = 0; k < 8; k++) received[k] = 0;
      foreach (read_plan[r]) begin
        for (int j = 0; j < beat_plan[r]; j++) begin
          if (read_plan[r] == 7) index7 = 1;
          else if (received[read_plan[r]] == 512) repeated = 1;
          else received[read_plan[r]]++;
        end
      end
      reads = 0;
      for (int k = 0; k < 7; k++) begin
        if (received[k] == 512) reads++;
        if (received[k] > 0 && received[k] < 512) short_read = 1;
        for (int j = 0; j < k; j++)
          if (received[k] == 512 && received[j] != 512) gap = 1;
      end
      cause = {index7, reads == 0, repeated, gap, short_read};
      input_error = |cause;
    endfunction

    function logic [63:0] words_of(int w, output logic [63:0] plane_words [8]);
      for (int k = 0; k < 8; k++) plane_words[k] = plane[k][w];
      return truth[w];
    endfunction

    // Reads go one after another, or with interleave set, beat by beat in turn; the spec orders
    // only the beats of one read. Interleaving is for plans without a repeated plane.
    function void beats(ref seq_beat_t beat_queue [$]);
      bit sent [8];
      seq_beat_t reads [$][$];
      seq_beat_t beat;
      int remaining;
      int from;
      from = beat_queue.size();
      for (int k = 0; k < 8; k++) sent[k] = 0;
      foreach (read_plan[r]) begin
        seq_beat_t one_read [$];
        one_read.delete();
        for (int j = 0; j < beat_plan[r]; j++) begin
          if (sent[read_plan[r]] || read_plan[r] == 7 || j >= 512) beat.data = $urandom();
          else beat.data = plane[read_plan[r]][j / 2][32 * (j % 2) +: 32];
          beat.read_index = 3'(read_plan[r]);
          beat.die = 3'($urandom());
          beat.page_type = 2'($urandom());
          beat.page_addr = 27'($urandom());
          beat.last = 0;
          one_read.push_back(beat);
        end
        reads.push_back(one_read);
        sent[read_plan[r]] = 1;
      end

      remaining = 1;
      while (remaining > 0) begin
        remaining = 0;
        foreach (reads[r]) begin
          if (reads[r].size() > 0) begin
            beat_queue.push_back(reads[r].pop_front());
            if (!interleave) while (reads[r].size() > 0) beat_queue.push_back(reads[r].pop_front());
            remaining += reads[r].size();
          end
        end
      end
      sideband(beat_queue, from);
    endfunction

    function void sideband(ref seq_beat_t beat_queue [$], input int from);
      for (int i = from; i < beat_queue.size(); i++) begin
        if (i == from || !scramble) begin
          beat_queue[i].die = die;
          beat_queue[i].page_type = page_type;
          beat_queue[i].page_addr = page_addr;
        end
        beat_queue[i].last = (i == beat_queue.size() - 1);
      end
    endfunction
  endclass

  // One RS stripe of a context

  class Stripe;
    int ctx;
    int p_die;
    int q_die;
    int members [$];
    int lost [$];
    int order [$];
    logic [63:0] words [32][256];

    function new(int ctx, int p_die, int q_die, int data_dies [$]);
      logic [63:0] term_p;
      logic [63:0] term_q;
      this.ctx = ctx;
      this.p_die = p_die;
      this.q_die = q_die;
      for (int w = 0; w < 256; w++) begin
        words[p_die][w] = 64'h0;
        words[q_die][w] = 64'h0;
      end
      foreach (data_dies[i]) begin
        members.push_back(data_dies[i]);
        for (int w = 0; w < 256; w++) begin
          words[data_dies[i]][w] = random_word();
          syndrome_terms(data_dies[i], p_die, q_die, words[data_dies[i]][w], term_p, term_q);
          words[p_die][w] ^= term_p;
          words[q_die][w] ^= term_q;
        end
      end
      members.push_back(p_die);
      members.push_back(q_die);
    endfunction

    // Every die except the lost ones, in a random order
    function void shuffle_order();
      int pool [$];
      int pick;
      order.delete();
      foreach (members[i]) begin
        bit is_lost;
        is_lost = 0;
        foreach (lost[j]) if (lost[j] == members[i]) is_lost = 1;
        if (!is_lost) pool.push_back(members[i]);
      end
      while (pool.size() > 0) begin
        pick = $urandom_range(pool.size() - 1);
        order.push_back(pool[pick]);
        pool.delete(pick);
      end
    endfunction

    function void beats(ref rs_beat_t beat_queue [$]);
      rs_beat_t beat;
      foreach (order[d]) begin
        for (int w = 0; w < 256; w++) begin
          beat.data = words[order[d]][w];
          beat.stripe = 1'(ctx);
          beat.die = 5'(order[d]);
          beat.first = (d == 0) && (w == 0);
          beat.last = (d == order.size() - 1) && (w == 255);
          beat_queue.push_back(beat);
        end
      end
    endfunction
  endclass

  // Two beat lists merged beat by beat
  function automatic void interleave(ref rs_beat_t first [$], ref rs_beat_t second [$], ref rs_beat_t beat_queue [$]);
    int i;
    i = 0;
    while (i < first.size() || i < second.size()) begin
      if (i < first.size()) beat_queue.push_back(first[i]);
      if (i < second.size()) beat_queue.push_back(second[i]);
      i++;
    end
  endfunction

  // One AXI4-Lite access

  class AxiRequest;
    bit write;
    logic [31:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] resp;
    logic [31:0] rdata;
    bit done;
    bit aborted;
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    longint issue_cycle;
    longint address_cycle;
    longint response_cycle;
    longint core_reset_cycle;

    function new(bit write, logic [31:0] addr, logic [31:0] data, logic [3:0] strb);
      this.write = write;
      this.addr = addr;
      this.data = data;
      this.strb = strb;
      resp = 2'b00;
      rdata = 32'h0;
      done = 0;
      aborted = 0;
      address_done = 0;
      data_done = 0;
      address_delay = 0;
      data_delay = 0;
      issue_cycle = -1;
      address_cycle = -1;
      response_cycle = -1;
      core_reset_cycle = -1;
    endfunction
  endclass

endpackage
