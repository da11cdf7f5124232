// Four-state reset check of llr_part: no control output unknown once reset has acted
module reset_x_part_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The partition's rst_n is already synchronized, so it acts at the second
  // edge: one to reset the registers and one to show it at the outputs.
  localparam int RESET_CYCLES = 8;
  localparam int ACTED_EDGES = 2;
  localparam int SETTLE_CYCLES = 400;
  localparam int RERUN_CYCLES = 300;

  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports, named as the partition's own
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         seq_valid;
  logic         seq_ready;
  logic [31:0]  seq_data;
  logic [2:0]   seq_die;
  logic [1:0]   seq_page_type;
  logic [2:0]   seq_read_index;
  logic [26:0]  seq_page_addr;
  logic         seq_last;
  logic         llr_valid;
  logic         llr_ready;
  logic [255:0] llr_data;
  logic         llr_last;
  logic         fb_valid;
  logic         fb_ready;
  logic [63:0]  fb_data;
  logic         fb_ok;
  logic         fb_last;
  logic         cfg_req;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         cfg_ack;
  logic         irq;

  llr_part dut (.*);

  // Inputs
  // Payloads float for the whole run. Valids and the decoder's ready float
  // while their sources are in reset with us, and only once our outputs
  // are low, so that no unknown beat is delivered to a running partition.
  // A configuration request is never made here.
  logic inputs_float = 1'b1;

  assign seq_valid = inputs_float ? 1'bx : 1'b0;
  assign seq_data = 'x;
  assign seq_die = 'x;
  assign seq_page_type = 'x;
  assign seq_read_index = 'x;
  assign seq_page_addr = 'x;
  assign seq_last = 1'bx;
  assign llr_ready = inputs_float ? 1'bx : 1'b1;
  assign fb_valid = inputs_float ? 1'bx : 1'b0;
  assign fb_data = 'x;
  assign fb_ok = 1'bx;
  assign fb_last = 1'bx;
  assign cfg_req = 1'b0;
  assign cfg_write = 1'bx;
  assign cfg_addr = 'x;
  assign cfg_wdata = 'x;
  assign scan_en = 1'b0;
  assign scan_in = 'x;

  // Unknown control outputs
  logic acted = 1'b0;
  int   failures = 0;
  int   samples = 0;
  string reported[$];

  function automatic bit seen(input string name);
    foreach (reported[i])
      if (reported[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic sample(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (!seen(name)) begin
        reported.push_back(name);
        $display("reset_x: %s is %b in cycle %0d, first unknown sample", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (acted) begin
      sample("seq_ready", seq_ready);
      sample("llr_valid", llr_valid);
      sample("llr_last", llr_last);
      sample("fb_ready", fb_ready);
      sample("cfg_ack", cfg_ack);
      sample("irq", irq);
      samples++;
    end
  end

  // Readies that must have risen, so that the window covers the count SRAM clear
  logic [1:0] risen = '0;

  always @(negedge clk) begin
    if (acted)
      risen |= {seq_ready, fb_ready};
  end

  // Reset
  // Released just after its last edge, so that it spans exactly its minimum length
  task automatic part_reset();
    rst_n = 1'b0;
    fork
      begin
        repeat (ACTED_EDGES) @(posedge clk);
        #1;
        acted = 1'b1;
        inputs_float = 1'b1;
      end
    join_none
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    inputs_float = 1'b0;
  endtask

  initial begin
    part_reset();
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (risen != '1) begin
      $display("reset_x: readies never rose after the reset (risen %b: seq, fb), so the window missed the count SRAM clear", risen);
      failures++;
    end

    // Reset again from a known state
    #3 part_reset();
    repeat (RERUN_CYCLES) @(posedge clk);

    if (failures == 0)
      $display("RESULT PASS llr_part: 6 control outputs known in %0d sampled cycles", samples);
    else
      $display("RESULT FAIL llr_part: %0d unknown samples of control outputs in %0d sampled cycles", failures, samples);
    $finish;
  end

endmodule
