// Merge latency of llr_part, from the first plane read at the macro pins to the first LLR beat
module merge_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int TABLE = 'h100;

  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         seq_valid = 1'b0;
  logic         seq_ready;
  logic [31:0]  seq_data = '0;
  logic [2:0]   seq_die = 3'd5;
  logic [1:0]   seq_page_type = 2'd2;
  logic [2:0]   seq_read_index = '0;
  logic [26:0]  seq_page_addr = 27'h0123456;
  logic         seq_last = 1'b0;
  logic         llr_valid;
  logic         llr_ready = 1'b1;
  logic [255:0] llr_data;
  logic         llr_last;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [63:0]  fb_data = '0;
  logic         fb_ok = 1'b0;
  logic         fb_last = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         cfg_ack;
  logic         irq;

  llr_part dut (.*);

  merge_latency_probe probe ();

  // Stimulus is driven a quarter cycle after the edge
  task automatic cfg_write_word(input int address, input logic [31:0] data);
    @(posedge clk);
    #2;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 10'(address);
    cfg_wdata = data;
    do @(posedge clk); while (!cfg_ack);
    #2;
    cfg_req = 1'b0;
    @(posedge clk);
  endtask

  task automatic send_reads(input int reads);
    for (int read = 0; read < reads; read++) begin
      for (int beat = 0; beat < 512; beat++) begin
        #2;
        seq_valid = 1'b1;
        seq_read_index = 3'(read);
        seq_data = {8'(read), 8'(beat), 16'hA5C3 ^ 16'(beat * 37)};
        seq_last = read == reads - 1 && beat == 511;
        do @(posedge clk); while (!seq_ready);
      end
    end
    #2;
    seq_valid = 1'b0;
    seq_last = 1'b0;
  endtask

  int reads = 3;
  int beats = 0;
  bit last_seen = 1'b0;

  always @(posedge clk) begin
    if (llr_valid && llr_ready) begin
      beats++;
      if (llr_last)
        last_seen = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("reads=%d", reads));
    repeat (RESET_CYCLES) @(posedge clk);
    #2 rst_n = 1'b1;

    // Table entry of this retry, so that the LLRs are known
    wait (seq_ready === 1'b1);
    cfg_write_word(TABLE + {seq_die, seq_page_type, 3'(reads)}, 32'h7531_0246);

    fork
      send_reads(reads);
      begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        $display("merge_latency: no complete merge within %0d cycles", TIMEOUT_CYCLES);
        $display("RESULT FAIL");
        $finish;
      end
      begin
        wait (last_seen);
        repeat (4) @(posedge clk);
        if (probe.first_read < 0 || probe.first_beat < 0) begin
          $display("merge_latency: plane read in cycle %0d, first LLR beat in cycle %0d", probe.first_read, probe.first_beat);
          $display("RESULT FAIL");
        end else begin
          $display("merge_latency: %0d reads, first plane read at the pins in cycle %0d, first llr_valid in cycle %0d, %0d beats",
                   reads, probe.first_read, probe.first_beat, beats);
          $display("merge_latency_cycles %0d", probe.first_beat - probe.first_read);
          if (beats != 256)
            $display("RESULT FAIL %0d beats instead of 256", beats);
          else
            $display("RESULT DONE");
        end
        $finish;
      end
    join
  end

endmodule

// Watches the plane macros' pins by hierarchical reference. A read at the
// pins is ce_in high with we_in low on any of the seven macros, and only
// reads after the input phase has closed belong to the merge.
module merge_latency_probe;
  longint first_read = -1;
  longint first_beat = -1;
  bit     input_closed = 1'b0;
  logic [6:0] reading;

  for (genvar p = 0; p < 7; p++) begin : g_pin
    assign reading[p] = merge_latency_tb.dut.u_lane_path.g_plane[p].u_plane.u_macro.ce_in === 1'b1
                     && merge_latency_tb.dut.u_lane_path.g_plane[p].u_plane.u_macro.we_in === 1'b0;
  end

  // Sampled mid-cycle, when the pins hold this cycle's values
  always @(negedge merge_latency_tb.clk) begin
    if (merge_latency_tb.seq_valid && merge_latency_tb.seq_ready && merge_latency_tb.seq_last)
      input_closed = 1'b1;
    if (first_read == -1 && |reading && !input_closed) begin
      $display("merge_latency: plane read at the pins in cycle %0d, before the input phase closed", merge_latency_tb.cycle);
      first_read = -2;
    end
    if (first_read == -1 && input_closed && |reading)
      first_read = merge_latency_tb.cycle;
    if (first_beat < 0 && first_read >= 0 && merge_latency_tb.llr_valid === 1'b1)
      first_beat = merge_latency_tb.cycle;
  end
endmodule
