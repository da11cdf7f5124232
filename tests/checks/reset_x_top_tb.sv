// Four-state reset check of peniche_llr: no control output unknown once reset has acted
module reset_x_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CORE_ACTED_EDGES = 6;
  localparam int AXI_ACTED_EDGES = 4;
  localparam int SETTLE_CYCLES = 400;
  localparam int RERUN_CYCLES = 300;

  // Clocks: aclk rises with every other rising edge of clk
  logic clk = 1'b0;
  logic aclk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      aclk = ~aclk;
      #5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports, named as the block's own
  logic rst_n;
  logic aresetn;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic irq;

`define CHANNEL(n) \
  logic         seq``n``_valid; \
  logic         seq``n``_ready; \
  logic [31:0]  seq``n``_data; \
  logic [2:0]   seq``n``_die; \
  logic [1:0]   seq``n``_page_type; \
  logic [2:0]   seq``n``_read_index; \
  logic [26:0]  seq``n``_page_addr; \
  logic         seq``n``_last; \
  logic         llr``n``_valid; \
  logic         llr``n``_ready; \
  logic [255:0] llr``n``_data; \
  logic         llr``n``_last; \
  logic         fb``n``_valid; \
  logic         fb``n``_ready; \
  logic [63:0]  fb``n``_data; \
  logic         fb``n``_ok; \
  logic         fb``n``_last;

  `CHANNEL(0)
  `CHANNEL(1)
  `CHANNEL(2)
  `CHANNEL(3)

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

  peniche_llr dut (.*);

  // Inputs
  // Payloads float for the whole run. Stream valids and the readies of our
  // outputs float while the sources are in reset with us, and are known
  // from the release on. In a later reset they float only once our outputs
  // have gone low, because a valid that floats while we still run would
  // deliver an unknown beat. AXI valids stay low, as AXI asks of a master
  // in reset.
  logic core_float = 1'b1;
  logic axi_float = 1'b1;

`define CHANNEL_INPUTS(n) \
  assign seq``n``_valid = core_float ? 1'bx : 1'b0; \
  assign seq``n``_data = 'x; \
  assign seq``n``_die = 'x; \
  assign seq``n``_page_type = 'x; \
  assign seq``n``_read_index = 'x; \
  assign seq``n``_page_addr = 'x; \
  assign seq``n``_last = 1'bx; \
  assign llr``n``_ready = core_float ? 1'bx : 1'b1; \
  assign fb``n``_valid = core_float ? 1'bx : 1'b0; \
  assign fb``n``_data = 'x; \
  assign fb``n``_ok = 1'bx; \
  assign fb``n``_last = 1'bx;

  `CHANNEL_INPUTS(0)
  `CHANNEL_INPUTS(1)
  `CHANNEL_INPUTS(2)
  `CHANNEL_INPUTS(3)

  assign rs_valid = core_float ? 1'bx : 1'b0;
  assign rs_data = 'x;
  assign rs_stripe = 1'bx;
  assign rs_die = 'x;
  assign rs_first = 1'bx;
  assign rs_last = 1'bx;
  assign rb_ready = core_float ? 1'bx : 1'b1;

  assign s_axi_awvalid = 1'b0;
  assign s_axi_awaddr = 'x;
  assign s_axi_wvalid = 1'b0;
  assign s_axi_wdata = 'x;
  assign s_axi_wstrb = 'x;
  assign s_axi_bready = axi_float ? 1'bx : 1'b1;
  assign s_axi_arvalid = 1'b0;
  assign s_axi_araddr = 'x;
  assign s_axi_rready = axi_float ? 1'bx : 1'b1;

  assign scan_en = 1'b0;
  assign scan_in = 'x;

  // Unknown control outputs
  logic core_acted = 1'b0;
  logic axi_acted = 1'b0;
  int   failures = 0;
  int   samples = 0;
  string reported[$];

  function automatic bit seen(input string name);
    foreach (reported[i])
      if (reported[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic sample(input string name, input logic [1:0] value, input logic enabled);
    if (enabled && $isunknown(value)) begin
      failures++;
      if (!seen(name)) begin
        reported.push_back(name);
        if (name.substr(name.len() - 4, name.len() - 1) == "resp")
          $display("reset_x: %s is %b in cycle %0d, first unknown sample", name, value, cycle);
        else
          $display("reset_x: %s is %b in cycle %0d, first unknown sample", name, value[0], cycle);
      end
    end
  endtask

`define CHANNEL_OUTPUTS(n) \
    sample(`"seq``n``_ready`", {1'b0, seq``n``_ready}, core_acted); \
    sample(`"llr``n``_valid`", {1'b0, llr``n``_valid}, core_acted); \
    sample(`"llr``n``_last`", {1'b0, llr``n``_last}, core_acted); \
    sample(`"fb``n``_ready`", {1'b0, fb``n``_ready}, core_acted);

  always @(negedge clk) begin
    `CHANNEL_OUTPUTS(0)
    `CHANNEL_OUTPUTS(1)
    `CHANNEL_OUTPUTS(2)
    `CHANNEL_OUTPUTS(3)
    sample("rs_ready", {1'b0, rs_ready}, core_acted);
    sample("rb_valid", {1'b0, rb_valid}, core_acted);
    sample("rb_last", {1'b0, rb_last}, core_acted);
    sample("rb_index", {1'b0, rb_index}, core_acted);
    sample("s_axi_awready", {1'b0, s_axi_awready}, axi_acted);
    sample("s_axi_wready", {1'b0, s_axi_wready}, axi_acted);
    sample("s_axi_bvalid", {1'b0, s_axi_bvalid}, axi_acted);
    sample("s_axi_bresp", s_axi_bresp, axi_acted);
    sample("s_axi_arready", {1'b0, s_axi_arready}, axi_acted);
    sample("s_axi_rvalid", {1'b0, s_axi_rvalid}, axi_acted);
    sample("s_axi_rresp", s_axi_rresp, axi_acted);
    sample("irq", {1'b0, irq}, axi_acted);
    if (core_acted || axi_acted)
      samples++;
  end

  // Readies that must have risen, so that the window covers the count SRAM clear
  logic [5:0] risen = '0;

  always @(negedge clk) begin
    if (core_acted) begin
      risen |= {rs_ready, seq3_ready, seq2_ready, seq1_ready, seq0_ready, fb0_ready & fb1_ready & fb2_ready & fb3_ready};
    end
  end

  // Resets
  // Both fall before the first edge, while every register is still unknown.
  // Each is released just after its last edge, so it spans exactly its
  // minimum length, and the checks start once the port table says it has
  // acted (sixth clk edge, fourth aclk edge).
  task automatic core_reset();
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_ACTED_EDGES) @(posedge clk);
        #1;
        core_acted = 1'b1;
        core_float = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    core_float = 1'b0;
  endtask

  task automatic axi_reset();
    aresetn = 1'b0;
    fork
      begin
        repeat (AXI_ACTED_EDGES) @(posedge aclk);
        #1;
        axi_acted = 1'b1;
        axi_float = 1'b1;
      end
    join_none
    repeat (AXI_RESET_CYCLES) @(posedge aclk);
    #1;
    aresetn = 1'b1;
    axi_float = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      core_reset();
      axi_reset();
    join
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (risen != '1) begin
      $display("reset_x: readies never rose after the reset (risen %b: rs, seq3 to seq0, fb), so the window missed the count SRAM clear", risen);
      failures++;
    end

    // Each reset again alone, from a known state
    #3 core_reset();
    repeat (RERUN_CYCLES) @(posedge clk);
    #3 axi_reset();
    repeat (RERUN_CYCLES) @(posedge clk);

    if (failures == 0)
      $display("RESULT PASS peniche_llr: 28 control outputs known in %0d sampled cycles", samples);
    else
      $display("RESULT FAIL peniche_llr: %0d unknown samples of control outputs in %0d sampled cycles", failures, samples);
    $finish;
  end

endmodule
