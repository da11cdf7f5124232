--- /dev/null
+++ b/rtl/part/keystream.sv
@@ -0,0 +1,194 @@
+// Keystream window of the de-randomizer.
+//
+// W holds 96 consecutive keystream bits, and W[63:0] is the key of the word
+// in the lanes. W is loaded from the start copy S at the start of a merge and
+// steps by 64 bits at each merge beat loaded into the output flops and at each
+// counted word, the new bits coming from W and the taps R = x^96 mod p. It is
+// reloaded from S after the last merge beat and after word 255 of a count
+// pass, so both passes begin at the codeword's offset.
+module keystream (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  input  logic        merge_start,
+  input  logic        retry_release,
+  input  logic        merge_pending,
+  input  logic        merge_head_last,
+  input  logic        llr_valid,
+  input  logic        llr_ready,
+  input  logic        count_issue,
+  input  logic        count_word_done,
+  input  logic [7:0]  count_word,
+
+  input  logic        fill_valid,
+  input  logic        fill_bit,
+  input  logic        taps_load,
+  input  logic [31:0] taps_value,
+
+  output logic [63:0] key_word
+);
+
+  logic [95:0] window;
+  logic [95:0] start_copy;
+  logic [31:0] taps;
+  logic [63:0] next_bits;
+
+  keystream_array u_array (
+    .taps      (taps),
+    .window    (window[94:0]),
+    .next_bits (next_bits)
+  );
+
+  assign key_word = window[63:0];
+
+  // Start copy and taps
+  logic start_clock;
+  logic taps_clock;
+
+  clock_gate u_start_gate (.clk(clk), .enable(fill_valid), .test_enable(scan_en), .gated_clk(start_clock));
+  clock_gate u_taps_gate (.clk(clk), .enable(taps_load), .test_enable(scan_en), .gated_clk(taps_clock));
+
+  always_ff @(posedge start_clock) begin
+    start_copy <= {fill_bit, start_copy[95:1]};
+  end
+
+  always_ff @(posedge taps_clock) begin
+    taps <= taps_value;
+  end
+
+  // Window steps
+  // The window's clock runs from merge_start to the release on a flop, never
+  // on llr_ready. Its selects take their own copy of the output load, with
+  // llr_ready on the last select, because the port arrives late in the cycle.
+  logic        window_active;
+  logic        window_load;
+  logic        merge_load;
+  logic        load_ahead;
+  logic [95:0] stepped;
+  logic [95:0] window_loaded;
+  logic [95:0] window_idle;
+  logic [95:0] window_next;
+  logic        reload;
+  logic        step;
+  logic        window_clock;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      window_active <= 1'b0;
+      window_load <= 1'b0;
+    end else begin
+      if (merge_start) begin
+        window_active <= 1'b1;
+      end else if (retry_release) begin
+        window_active <= 1'b0;
+      end
+      window_load <= merge_start;
+    end
+  end
+
+  assign stepped = {next_bits, window[95:64]};
+  assign window_loaded = window_load || merge_head_last ? start_copy : stepped;
+  assign window_idle = window_load || (count_word_done && count_word == 8'd255) ? start_copy
+                     : count_word_done ? stepped : window;
+  assign load_ahead = merge_pending && !llr_valid;
+  assign merge_load = merge_pending && (!llr_valid || llr_ready);
+  assign window_next = llr_ready ? (merge_pending ? window_loaded : window_idle)
+                                 : (load_ahead ? window_loaded : window_idle);
+
+  clock_gate u_window_gate (.clk(clk), .enable(window_active), .test_enable(scan_en), .gated_clk(window_clock));
+
+  always_ff @(posedge window_clock) begin
+    window <= window_next;
+  end
+
+  assign reload = window_load || (merge_load && merge_head_last) || (count_word_done && count_word == 8'd255);
+  assign step = merge_load || count_word_done;
+
+`ifdef SYNTHESIS
+  // W back at word 0 after the last merge beat
+  logic last_loaded;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_loaded <= 1'b0;
+    end else begin
+      last_loaded <= merge_load && merge_head_last;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && last_loaded) begin
+      assert (window == start_copy) else $error("keystream: W is not back at word 0 after the last merge beat");
+    end
+  end
+
+  // One step of W for each counted word
+  // The word index is clocked by W's own gate, so a gate that misses a step
+  // leaves it behind count_word.
+  logic [7:0] window_word;
+
+  always_ff @(posedge window_clock) begin
+    if (reload) begin
+      window_word <= '0;
+    end else if (step) begin
+      window_word <= window_word + 8'd1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && count_issue) begin
+      assert (window_word == count_word) else $error("keystream: W is not at the word of the count issue");
+    end
+  end
+`else
+  // In simulation the checks wait until rst_n has been low once: a
+  // gate-level run starts its registers at random values, and the reset
+  // pipeline ahead of rst_n can hold it high for the first cycles. The
+  // block above stays as synthesized.
+  logic check_reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      check_reset_seen <= 1'b1;
+    end
+  end
+
+  // W back at word 0 after the last merge beat
+  logic last_loaded_sim;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_loaded_sim <= 1'b0;
+    end else begin
+      last_loaded_sim <= merge_load && merge_head_last;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && check_reset_seen && last_loaded_sim) begin
+      assert (window == start_copy) else $error("keystream: W is not back at word 0 after the last merge beat");
+    end
+  end
+
+  // One step of W for each counted word
+  // The word index is clocked by W's own gate, so a gate that misses a step
+  // leaves it behind count_word.
+  logic [7:0] window_word_sim;
+
+  always_ff @(posedge window_clock) begin
+    if (reload) begin
+      window_word_sim <= '0;
+    end else if (step) begin
+      window_word_sim <= window_word_sim + 8'd1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && check_reset_seen && count_issue) begin
+      assert (window_word_sim == count_word) else $error("keystream: W is not at the word of the count issue");
+    end
+  end
+`endif
+
+endmodule
--- /dev/null
+++ b/rtl/part/keystream_array.sv
@@ -0,0 +1,53 @@
+// Next 64 keystream bits from the window, as a two-level Karatsuba array.
+//
+// Bit k is parity(taps AND window[k+31:k]), the product of a sliding (Hankel)
+// matrix of window bits with the taps. Each 32-output half is split twice into
+// three half-size products, y_low = M(r0 + r1, B) + M(r0, A + B) and
+// y_high = M(r0 + r1, B) + M(r1, B + C) for the overlapping windows A, B and C,
+// which leaves nine 8 x 8 products. The sums of the taps are formed once for
+// both halves, because they depend on the polynomial only.
+module keystream_array (
+  input  logic [31:0] taps,
+  input  logic [94:0] window,
+  output logic [63:0] next_bits
+);
+
+  function automatic logic [7:0] product8(logic [7:0] r, logic [14:0] v);
+    for (int k = 0; k < 8; k++) begin
+      product8[k] = ^(r & v[k +: 8]);
+    end
+  endfunction
+
+  function automatic logic [15:0] product16(logic [2:0][7:0] r, logic [30:0] v);
+    logic [7:0] shared;
+    shared = product8(r[2], v[22:8]);
+    product16[7:0] = shared ^ product8(r[0], v[14:0] ^ v[22:8]);
+    product16[15:8] = shared ^ product8(r[1], v[22:8] ^ v[30:16]);
+  endfunction
+
+  function automatic logic [31:0] product32(logic [2:0][2:0][7:0] r, logic [62:0] v);
+    logic [15:0] shared;
+    shared = product16(r[2], v[46:16]);
+    product32[15:0] = shared ^ product16(r[0], v[30:0] ^ v[46:16]);
+    product32[31:16] = shared ^ product16(r[1], v[46:16] ^ v[62:32]);
+  endfunction
+
+  // Tap sums: r[a][b] is part b of part a, part 2 being the sum of parts 0 and 1
+  logic [2:0][15:0]      tap_halves;
+  logic [2:0][2:0][7:0]  tap_parts;
+
+  assign tap_halves[0] = taps[15:0];
+  assign tap_halves[1] = taps[31:16];
+  assign tap_halves[2] = taps[15:0] ^ taps[31:16];
+
+  for (genvar a = 0; a < 3; a++) begin : g_taps
+    assign tap_parts[a][0] = tap_halves[a][7:0];
+    assign tap_parts[a][1] = tap_halves[a][15:8];
+    assign tap_parts[a][2] = tap_halves[a][7:0] ^ tap_halves[a][15:8];
+  end
+
+  // Two halves
+  assign next_bits[31:0] = product32(tap_parts, window[62:0]);
+  assign next_bits[63:32] = product32(tap_parts, window[94:32]);
+
+endmodule
--- /dev/null
+++ b/rtl/part/keystream_jump.sv
@@ -0,0 +1,262 @@
+// Precompute and jump of the de-randomizer.
+//
+// A serial multiplier modulo the key polynomial works on one accumulator. After
+// a polynomial write it steps x up to x^96 and squares x^32 nine times, which
+// gives the window's taps R = x^96 and P = x^16384. For each retry it forms
+// U = x^(16384 c) by square-and-multiply on the codeword index c and then steps
+// from U through 96 powers of x, whose parities with the start value fill S.
+module keystream_jump (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [31:0] key_polynomial,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [31:0] key_seed,
+  input  logic [5:0]  key_degree,
+  input  logic        polynomial_write,
+
+  input  logic        retry_started,
+  input  logic        retry_release,
+  input  logic [26:0] page_address,
+
+  output logic        jump_busy,
+  output logic        precompute_pending,
+  output logic        key_ready,
+
+  output logic        fill_valid,
+  output logic        fill_bit,
+  output logic        taps_load,
+  output logic [31:0] accumulator
+);
+
+  typedef enum logic [2:0] {
+    IDLE,
+    LOAD,
+    STEP,
+    SQUARE,
+    JUMP,
+    PRODUCT,
+    FILL
+  } state_t;
+
+  state_t     state;
+  logic [6:0] cycle;
+  logic [3:0] round;
+  logic       multiply;
+  logic [1:0] index_bits;
+  logic [1:0] rounds_left;
+  logic       precompute_due;
+  logic       key_hold;
+  logic       precomputing;
+  logic       precompute_go;
+  logic       jump_go;
+  logic       product_end;
+
+  logic [31:0] power;
+  logic [31:0] jump_power;
+
+  // Multiply by x modulo p
+  // The modulus carries the x^d term at bit d below degree 32, where it
+  // cancels the bit shifted out of position d - 1.
+  logic [31:0] modulus;
+  logic [31:0] top_mask;
+  logic        degree_zero;
+  logic [31:0] accumulator_times_x;
+
+  assign modulus = {key_polynomial[30:0], 1'b1};
+  assign degree_zero = key_degree == 6'd0;
+  assign top_mask = degree_zero ? 32'd0 : 32'd1 << (key_degree - 6'd1);
+  assign accumulator_times_x = {accumulator[30:0], 1'b0} ^ (|(accumulator & top_mask) ? modulus : 32'd0);
+
+  // Horner step of a product: bits of the multiplier from the top, U added
+  logic [31:0] multiplier;
+  logic        multiplier_bit;
+  logic [31:0] product_next;
+
+  assign multiplier = multiply ? jump_power : power;
+  assign multiplier_bit = multiplier[5'd31 - cycle[4:0]];
+  assign product_next = (cycle == 7'd0 ? 32'd0 : accumulator_times_x) ^ (multiplier_bit ? power : 32'd0);
+
+  // Sequencer
+  assign precomputing = state == LOAD || state == STEP || state == SQUARE;
+  assign jump_busy = state == JUMP || state == PRODUCT || state == FILL;
+  assign precompute_pending = precompute_due || precomputing;
+  assign precompute_go = state == IDLE && precompute_due && !key_hold && !polynomial_write;
+  assign jump_go = state == IDLE && retry_started && !retry_release && !key_hold && !precompute_due && !polynomial_write;
+  assign product_end = cycle == 7'd32;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state <= IDLE;
+      cycle <= '0;
+      round <= '0;
+      multiply <= 1'b0;
+      index_bits <= '0;
+      rounds_left <= '0;
+      precompute_due <= 1'b0;
+      key_hold <= 1'b0;
+      key_ready <= 1'b0;
+    end else begin
+      if (polynomial_write) begin
+        precompute_due <= 1'b1;
+      end else if (precompute_go) begin
+        precompute_due <= 1'b0;
+      end
+
+      if (retry_release) begin
+        key_hold <= 1'b0;
+      end else if (jump_go) begin
+        key_hold <= 1'b1;
+      end
+
+      if (retry_release) begin
+        key_ready <= 1'b0;
+      end else if (state == FILL && cycle == 7'd95) begin
+        key_ready <= 1'b1;
+      end
+
+      cycle <= cycle + 7'd1;
+      case (state)
+        IDLE: begin
+          cycle <= '0;
+          multiply <= 1'b0;
+          if (precompute_go) begin
+            state <= LOAD;
+          end else if (jump_go) begin
+            state <= JUMP;
+          end
+        end
+        LOAD: begin
+          cycle <= '0;
+          state <= STEP;
+        end
+        STEP: begin
+          if (cycle == 7'd95) begin
+            cycle <= '0;
+            round <= '0;
+            state <= SQUARE;
+          end
+        end
+        SQUARE: begin
+          if (product_end) begin
+            cycle <= '0;
+            round <= round + 4'd1;
+            if (round == 4'd8) begin
+              state <= IDLE;
+            end
+          end
+        end
+        JUMP: begin
+          cycle <= '0;
+          if (page_address[2]) begin
+            index_bits <= page_address[1:0];
+            rounds_left <= 2'd2;
+            state <= PRODUCT;
+          end else if (page_address[1]) begin
+            index_bits <= {page_address[0], 1'b0};
+            rounds_left <= 2'd1;
+            state <= PRODUCT;
+          end else begin
+            state <= FILL;
+          end
+        end
+        PRODUCT: begin
+          if (product_end) begin
+            cycle <= '0;
+            if (!multiply && index_bits[1]) begin
+              multiply <= 1'b1;
+            end else begin
+              multiply <= 1'b0;
+              index_bits <= {index_bits[0], 1'b0};
+              rounds_left <= rounds_left - 2'd1;
+              if (rounds_left == 2'd1) begin
+                state <= FILL;
+              end
+            end
+          end
+        end
+        FILL: begin
+          if (cycle == 7'd95) begin
+            state <= IDLE;
+          end
+        end
+        default: begin
+          state <= IDLE;
+        end
+      endcase
+
+      // A new polynomial stops its precompute, and a release the jump
+      if (polynomial_write && precomputing) begin
+        state <= IDLE;
+      end
+      if (retry_release && jump_busy) begin
+        state <= IDLE;
+      end
+    end
+  end
+
+  // Accumulator
+  logic [31:0] start_power;
+  logic        accumulator_clock;
+
+  assign start_power = page_address[2:0] == 3'd0 ? {31'd0, !degree_zero} : jump_power;
+
+  clock_gate u_accumulator_gate (
+    .clk         (clk),
+    .enable      (state != IDLE),
+    .test_enable (scan_en),
+    .gated_clk   (accumulator_clock)
+  );
+
+  always_ff @(posedge accumulator_clock) begin
+    case (state)
+      LOAD: accumulator <= {31'd0, !degree_zero};
+      STEP, FILL: accumulator <= accumulator_times_x;
+      SQUARE, PRODUCT: begin
+        if (!product_end) begin
+          accumulator <= product_next;
+        end
+      end
+      JUMP: accumulator <= start_power;
+      default: accumulator <= accumulator;
+    endcase
+  end
+
+  // U: x^32 and its squares in the precompute, then the jump's power
+  logic power_load;
+  logic power_clock;
+
+  assign power_load = (state == STEP && cycle == 7'd32) || ((state == SQUARE || state == PRODUCT) && product_end)
+                   || state == JUMP;
+
+  clock_gate u_power_gate (.clk(clk), .enable(power_load), .test_enable(scan_en), .gated_clk(power_clock));
+
+  always_ff @(posedge power_clock) begin
+    power <= state == JUMP ? start_power : accumulator;
+  end
+
+  // P = x^16384, stored with the last squaring
+  logic jump_power_clock;
+
+  clock_gate u_jump_power_gate (
+    .clk         (clk),
+    .enable      (state == SQUARE && product_end && round == 4'd8),
+    .test_enable (scan_en),
+    .gated_clk   (jump_power_clock)
+  );
+
+  always_ff @(posedge jump_power_clock) begin
+    jump_power <= accumulator;
+  end
+
+  // Fill of S and load of R
+  logic [31:0] start_value;
+
+  assign start_value = key_seed ^ {8'd0, page_address[26:3]};
+  assign fill_valid = state == FILL;
+  assign fill_bit = !degree_zero && ^(accumulator & start_value);
+  assign taps_load = state == SQUARE && round == 4'd0 && cycle == 7'd0;
+
+endmodule
--- a/rtl/part/lane_path.sv
+++ b/rtl/part/lane_path.sv
@@ -6,7 +6,9 @@
 // and reads are issued only while the bin buffer has room for every beat in
 // flight, so llr_ready can stall the port without stalling the SRAM pipeline.
 // In the count pass the planes are read again for each feedback word, and the
-// lanes add their (true bit, bin) categories into 16 pass accumulators.
+// lanes add their (true bit, bin) categories into 16 pass accumulators. The
+// key word flips the LLR signs and turns the corrected bits back into the
+// stored bits.
 module lane_path #(
   parameter int COUNT_LANES = 64
 ) (
@@ -29,6 +31,13 @@
   output logic              count_done,
   output logic [15:0][23:0] category_count,
 
+  input  logic [63:0]       key_word,
+  output logic              merge_pending,
+  output logic              merge_head_last,
+  output logic              count_issue,
+  output logic              count_word_done,
+  output logic [7:0]        count_word,
+
   output logic              llr_valid,
   input  logic              llr_ready,
   output logic [255:0]      llr_data,
@@ -91,11 +100,13 @@
   end
 
   // Count read issue, one read per lane group
+  logic [63:0] stored_word;
+
+  assign stored_word = feedback_word ^ key_word;
+
   logic                   group_active;
   logic [1:0]             group_index;
   logic                   group_last_beat;
-  logic [7:0]             count_word;
-  logic                   count_issue;
   logic [1:0]             issue_group;
   logic                   issue_last;
   logic [COUNT_LANES-1:0] issue_truth;
@@ -103,7 +114,8 @@
   assign count_issue = count_beat || group_active;
   assign issue_group = group_active ? group_index : 2'd0;
   assign issue_last = (group_active ? group_last_beat : count_beat_last) && issue_group == LAST_GROUP;
-  assign issue_truth = feedback_word[COUNT_LANES * issue_group +: COUNT_LANES];
+  assign issue_truth = stored_word[COUNT_LANES * issue_group +: COUNT_LANES];
+  assign count_word_done = count_issue && issue_group == LAST_GROUP;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -336,6 +348,8 @@
   assign output_load = fifo_count != 3'd0 && (!llr_valid || llr_ready);
   assign head_bins = fifo_bins[read_pointer];
   assign head_merge_last = fifo_last[read_pointer];
+  assign merge_pending = fifo_count != 3'd0;
+  assign merge_head_last = head_merge_last;
 
   for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
     clock_gate u_entry_gate (
@@ -460,20 +474,24 @@
 
   assign table_read_data = table_capture;
 
-  // LLR lookup and output flop
+  // LLR lookup, sign flip and output flop
+  // An LLR of magnitude 0 keeps its sign, so no negative zero leaves.
   logic [255:0] llr_lookup;
+  logic [255:0] llr_flipped;
   logic         llr_clock;
 
   always_comb begin
     for (int i = 0; i < 64; i++) begin
       llr_lookup[4 * i +: 4] = table_entry[{head_bins[i], 2'b00} +: 4];
+      llr_flipped[4 * i +: 3] = llr_lookup[4 * i +: 3];
+      llr_flipped[4 * i + 3] = llr_lookup[4 * i + 3] ^ (key_word[i] && llr_lookup[4 * i +: 3] != 3'd0);
     end
   end
 
   clock_gate u_llr_gate (.clk(clk), .enable(output_load), .test_enable(scan_en), .gated_clk(llr_clock));
 
   always_ff @(posedge llr_clock) begin
-    llr_data <= llr_lookup;
+    llr_data <= llr_flipped;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/part/llr_part.sv
+++ b/rtl/part/llr_part.sv
@@ -73,6 +73,25 @@
 
   assign retry_context = {retry_die, retry_page_type};
 
+  // De-randomizer
+  logic [31:0] key_polynomial;
+  logic [31:0] key_seed;
+  logic [5:0]  key_degree;
+  logic        polynomial_write;
+  logic        jump_busy;
+  logic        precompute_pending;
+  logic        key_ready;
+  logic        fill_valid;
+  logic        fill_bit;
+  logic        taps_load;
+  logic [31:0] accumulator;
+  logic [63:0] key_word;
+  logic        merge_pending;
+  logic        merge_head_last;
+  logic        count_issue;
+  logic        count_word_done;
+  logic [7:0]  count_word;
+
   // Plane writes
   logic [6:0]  plane_write;
   logic [7:0]  plane_write_address;
@@ -155,6 +174,7 @@
     .fb_last           (fb_last),
     .input_result      (input_result),
     .input_error       (input_error),
+    .key_ready         (key_ready),
     .read_count        (read_count),
     .count_reads       (count_reads),
     .retry_release     (retry_release),
@@ -192,6 +212,12 @@
     .feedback_word       (feedback_word),
     .count_done          (count_done),
     .category_count      (category_count),
+    .key_word            (key_word),
+    .merge_pending       (merge_pending),
+    .merge_head_last     (merge_head_last),
+    .count_issue         (count_issue),
+    .count_word_done     (count_word_done),
+    .count_word          (count_word),
     .llr_valid           (llr_valid),
     .llr_ready           (llr_ready),
     .llr_data            (llr_data),
@@ -306,7 +332,80 @@
     .input_result       (input_result),
     .error_cause        (error_cause),
     .read_count         (read_count),
-    .page_address       (page_address)
+    .page_address       (page_address),
+    .key_polynomial     (key_polynomial),
+    .key_seed           (key_seed),
+    .key_degree         (key_degree),
+    .polynomial_write   (polynomial_write),
+    .jump_busy          (jump_busy),
+    .precompute_pending (precompute_pending),
+    .key_pending        (retry_started && !key_ready)
+  );
+
+  keystream_jump u_keystream_jump (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .key_polynomial     (key_polynomial),
+    .key_seed           (key_seed),
+    .key_degree         (key_degree),
+    .polynomial_write   (polynomial_write),
+    .retry_started      (retry_started),
+    .retry_release      (retry_release),
+    .page_address       (page_address),
+    .jump_busy          (jump_busy),
+    .precompute_pending (precompute_pending),
+    .key_ready          (key_ready),
+    .fill_valid         (fill_valid),
+    .fill_bit           (fill_bit),
+    .taps_load          (taps_load),
+    .accumulator        (accumulator)
   );
 
+  keystream u_keystream (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .merge_start     (merge_start),
+    .retry_release   (retry_release),
+    .merge_pending   (merge_pending),
+    .merge_head_last (merge_head_last),
+    .llr_valid       (llr_valid),
+    .llr_ready       (llr_ready),
+    .count_issue     (count_issue),
+    .count_word_done (count_word_done),
+    .count_word      (count_word),
+    .fill_valid      (fill_valid),
+    .fill_bit        (fill_bit),
+    .taps_load       (taps_load),
+    .taps_value      (accumulator),
+    .key_word        (key_word)
+  );
+
+`ifdef SYNTHESIS
+  // No merge read before the keystream is ready
+  always @(posedge clk) begin
+    if (rst_n && (merge_start || state_merge)) begin
+      assert (key_ready) else $error("llr_part: merge without a ready keystream");
+    end
+  end
+`else
+  // In simulation the check waits until rst_n has been low once (a
+  // gate-level run starts its registers at random values).
+  logic merge_reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      merge_reset_seen <= 1'b1;
+    end
+  end
+
+  // No merge read before the keystream is ready
+  always @(posedge clk) begin
+    if (rst_n && merge_reset_seen && (merge_start || state_merge)) begin
+      assert (key_ready) else $error("llr_part: merge without a ready keystream");
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/part/part_regs.sv
+++ b/rtl/part/part_regs.sv
@@ -1,9 +1,10 @@
 // Configuration bus slave and registers of the channel partition.
 //
 // The bus inputs are registered when a request rises. Plain registers answer
-// in the next cycle, while TABLE and COUNT accesses and COMMAND writes hold
-// cfg_ack back until the unit behind them has done the access or started the
-// command. After an ack the slave waits for cfg_req to fall.
+// in the next cycle, while TABLE and COUNT accesses, COMMAND writes and key
+// writes during a jump hold cfg_ack back until the unit behind them has done
+// the access, started the command or ended the jump. After an ack the slave
+// waits for cfg_req to fall.
 module part_regs #(
   parameter int COUNT_LANES = 64
 ) (
@@ -55,7 +56,15 @@
   input  logic        input_result,
   input  logic [4:0]  error_cause,
   input  logic [2:0]  read_count,
-  input  logic [26:0] page_address
+  input  logic [26:0] page_address,
+
+  output logic [31:0] key_polynomial,
+  output logic [31:0] key_seed,
+  output logic [5:0]  key_degree,
+  output logic        polynomial_write,
+  input  logic        jump_busy,
+  input  logic        precompute_pending,
+  input  logic        key_pending
 );
 
   localparam logic [9:0] CAPABILITY = 10'h000;
@@ -66,6 +75,9 @@
   localparam logic [9:0] ERROR_CAUSE = 10'h005;
   localparam logic [9:0] COMMAND = 10'h006;
   localparam logic [9:0] PAGE_ADDR = 10'h007;
+  localparam logic [9:0] KEY_POLYNOMIAL = 10'h008;
+  localparam logic [9:0] KEY_SEED = 10'h009;
+  localparam logic [9:0] KEY_STATUS = 10'h00A;
 
   // Bus capture
   logic        request;
@@ -96,6 +108,7 @@
     TABLE,
     COUNTER,
     COMMAND_WAIT,
+    KEY_WAIT,
     RELEASE
   } access_t;
 
@@ -107,6 +120,9 @@
   logic    command_busy;
   logic    register_done;
   logic    command_go;
+  logic    key_write;
+  logic    key_held;
+  logic    key_go;
   logic    finish;
 
   assign start = access == IDLE && request;
@@ -114,11 +130,14 @@
   assign counter_select = address[9];
   assign command_valid = write_data[8] != write_data[9];
   assign command_busy = recal_busy || clear_context_busy;
+  assign key_write = write && (address == KEY_POLYNOMIAL || address == KEY_SEED);
+  assign key_held = key_write && jump_busy;
   assign register_done = start && !table_select && !counter_select
-                      && !(write && address == COMMAND && command_valid);
+                      && !(write && address == COMMAND && command_valid) && !key_held;
+  assign key_go = access == KEY_WAIT && !jump_busy;
   assign command_go = (start || access == COMMAND_WAIT) && write && address == COMMAND
                    && command_valid && !command_busy && !table_select && !counter_select;
-  assign finish = register_done || command_go
+  assign finish = register_done || command_go || key_go
                || (access == TABLE && table_done)
                || (access == COUNTER && counter_done);
 
@@ -135,6 +154,8 @@
               access <= COUNTER;
             end else if (command_go || register_done) begin
               access <= RELEASE;
+            end else if (key_held) begin
+              access <= KEY_WAIT;
             end else begin
               access <= COMMAND_WAIT;
             end
@@ -160,6 +181,11 @@
             access <= RELEASE;
           end
         end
+        KEY_WAIT: begin
+          if (key_go) begin
+            access <= RELEASE;
+          end
+        end
         RELEASE: begin
           if (!request) begin
             access <= IDLE;
@@ -196,7 +222,7 @@
   logic [4:0]  status_set;
   logic [4:0]  status_clear;
 
-  assign register_write = register_done && write;
+  assign register_write = (register_done || key_go) && write;
   assign clear_all_request = register_write && address == COUNT_READS;
   assign status_set = {update_cancelled, stray_feedback, recal_done || clear_done, retry_release, input_error_event};
   assign status_clear = register_write && address == STATUS ? write_data[4:0] : 5'd0;
@@ -231,12 +257,44 @@
     end
   end
 
+  // Key registers
+  // The degree is found once on the write, so the jump's degree select needs
+  // no leading-one search.
+  logic [5:0] written_degree;
+
+  always_comb begin
+    written_degree = '0;
+    for (int i = 0; i < 32; i++) begin
+      if (write_data[i]) begin
+        written_degree = 6'(i + 1);
+      end
+    end
+  end
+
+  assign polynomial_write = register_write && address == KEY_POLYNOMIAL;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      key_polynomial <= '0;
+      key_seed <= '0;
+      key_degree <= '0;
+    end else begin
+      if (polynomial_write) begin
+        key_polynomial <= write_data;
+        key_degree <= written_degree;
+      end
+      if (register_write && address == KEY_SEED) begin
+        key_seed <= write_data;
+      end
+    end
+  end
+
   // Read data and ack
   logic [31:0] register_read_data;
 
   always_comb begin
     case (address)
-      CAPABILITY: register_read_data = 32'(COUNT_LANES);
+      CAPABILITY: register_read_data = 32'h100 | 32'(COUNT_LANES);
       COUNT_READS: register_read_data = {29'd0, count_reads};
       RECAL_SHIFT: register_read_data = {30'd0, recal_shift};
       STATUS: begin
@@ -246,6 +304,9 @@
       IRQ_ENABLE: register_read_data = {27'd0, irq_enable};
       ERROR_CAUSE: register_read_data = {21'd0, last_read_count, 3'd0, cause};
       PAGE_ADDR: register_read_data = {5'd0, page_address};
+      KEY_POLYNOMIAL: register_read_data = key_polynomial;
+      KEY_SEED: register_read_data = key_seed;
+      KEY_STATUS: register_read_data = {18'd0, key_degree, 6'd0, key_pending, precompute_pending};
       default: register_read_data = '0;
     endcase
   end
--- a/rtl/part/retry_ctl.sv
+++ b/rtl/part/retry_ctl.sv
@@ -3,8 +3,9 @@
 // A retry moves from input to merge, waits for the decoder's feedback and
 // then either counts it or drops it. The retry is released at once on an
 // input error, at fb_last when no count pass runs, and when the count store
-// has written (or cancelled) the update after a count pass. The feedback
-// port registers live here too, because the first beat decides the pass.
+// has written (or cancelled) the update after a count pass. The merge waits
+// for the retry's keystream. The feedback port registers live here too,
+// because the first beat decides the pass.
 module retry_ctl #(
   parameter int COUNT_LANES = 64
 ) (
@@ -20,6 +21,7 @@
 
   input  logic        input_result,
   input  logic        input_error,
+  input  logic        key_ready,
   input  logic [2:0]  read_count,
   input  logic [2:0]  count_reads,
   output logic        retry_release,
@@ -111,7 +113,21 @@
   end
 
   // Retry state
+  // A merge that finds the keystream not ready is held in INPUT, because its
+  // jump may still wait for a precompute.
   logic start_pass;
+  logic merge_due;
+  logic merge_held;
+
+  assign merge_due = state == INPUT && ((input_result && !input_error) || merge_held);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      merge_held <= 1'b0;
+    end else begin
+      merge_held <= merge_due && !key_ready;
+    end
+  end
 
   assign start_pass = state == FEEDBACK && feedback_valid && feedback_pass;
 
@@ -121,7 +137,7 @@
     end else begin
       case (state)
         INPUT: begin
-          if (input_result && !input_error) begin
+          if (merge_due && key_ready) begin
             state <= MERGE;
           end
         end
@@ -165,7 +181,7 @@
     end
   end
 
-  assign merge_start = state == INPUT && input_result && !input_error;
+  assign merge_start = merge_due && key_ready;
   assign count_start = merge_done;
   assign count_beat = feedback_valid && (start_pass || state == COUNT);
   assign count_beat_last = feedback_last;
--- a/rtl/top/axi_slave.sv
+++ b/rtl/top/axi_slave.sv
@@ -86,7 +86,7 @@
         request_target = TARGET_RS;
     end else begin
       request_target = address[14:12] - 3'd1;
-      if (address[11:10] == 2'b00 && address[9:2] > 8'd7)
+      if (address[11:10] == 2'b00 && address[9:2] > 8'd10)
         decode_error = 1'b1;
     end
   end
