// Peniche-LLR block top

module peniche_llr (
  input  logic          seq0_valid,
  output logic          seq0_ready,
  input  logic [31:0]   seq0_data,
  input  logic [2:0]    seq0_die,
  input  logic [1:0]    seq0_page_type,
  input  logic [2:0]    seq0_read_index,
  input  logic [26:0]   seq0_page_addr,
  input  logic          seq0_last,

  input  logic          seq1_valid,
  output logic          seq1_ready,
  input  logic [31:0]   seq1_data,
  input  logic [2:0]    seq1_die,
  input  logic [1:0]    seq1_page_type,
  input  logic [2:0]    seq1_read_index,
  input  logic [26:0]   seq1_page_addr,
  input  logic          seq1_last,

  input  logic          seq2_valid,
  output logic          seq2_ready,
  input  logic [31:0]   seq2_data,
  input  logic [2:0]    seq2_die,
  input  logic [1:0]    seq2_page_type,
  input  logic [2:0]    seq2_read_index,
  input  logic [26:0]   seq2_page_addr,
  input  logic          seq2_last,

  input  logic          seq3_valid,
  output logic          seq3_ready,
  input  logic [31:0]   seq3_data,
  input  logic [2:0]    seq3_die,
  input  logic [1:0]    seq3_page_type,
  input  logic [2:0]    seq3_read_index,
  input  logic [26:0]   seq3_page_addr,
  input  logic          seq3_last,

  output logic          llr0_valid,
  input  logic          llr0_ready,
  output logic [255:0]  llr0_data,
  output logic          llr0_last,

  output logic          llr1_valid,
  input  logic          llr1_ready,
  output logic [255:0]  llr1_data,
  output logic          llr1_last,

  output logic          llr2_valid,
  input  logic          llr2_ready,
  output logic [255:0]  llr2_data,
  output logic          llr2_last,

  output logic          llr3_valid,
  input  logic          llr3_ready,
  output logic [255:0]  llr3_data,
  output logic          llr3_last,

  input  logic          fb0_valid,
  output logic          fb0_ready,
  input  logic [63:0]   fb0_data,
  input  logic          fb0_ok,
  input  logic          fb0_last,

  input  logic          fb1_valid,
  output logic          fb1_ready,
  input  logic [63:0]   fb1_data,
  input  logic          fb1_ok,
  input  logic          fb1_last,

  input  logic          fb2_valid,
  output logic          fb2_ready,
  input  logic [63:0]   fb2_data,
  input  logic          fb2_ok,
  input  logic          fb2_last,

  input  logic          fb3_valid,
  output logic          fb3_ready,
  input  logic [63:0]   fb3_data,
  input  logic          fb3_ok,
  input  logic          fb3_last,

  input  logic          rs_valid,
  output logic          rs_ready,
  input  logic [63:0]   rs_data,
  input  logic          rs_stripe,
  input  logic [4:0]    rs_die,
  input  logic          rs_first,
  input  logic          rs_last,

  output logic          rb_valid,
  input  logic          rb_ready,
  output logic [63:0]   rb_data,
  output logic          rb_index,
  output logic          rb_last,

  input  logic          clk,
  input  logic          rst_n,
  input  logic          aclk,
  input  logic          aresetn,
  input  logic          scan_en,
  // bits 19:16 feed the top's own chains, which are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]   scan_out,
  output logic          irq,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [31:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  logic            core_reset_sync_n;
  logic            core_reset_stage;
  logic [3:0]      part_reset_n;
  logic            core_ready;
  logic            axi_reset_n;

  logic            request;
  logic            request_abort;
  logic            request_write;
  logic [2:0]      request_target;
  logic [9:0]      request_address;
  logic [31:0]     request_wdata;
  logic            bridge_idle;
  logic            bridge_done;
  logic [31:0]     bridge_rdata;

  logic [4:0]      cfg_req;
  logic            cfg_write;
  logic [9:0]      cfg_addr;
  logic [31:0]     cfg_wdata;
  logic [4:0][31:0] cfg_rdata;
  logic [4:0]      cfg_ack;
  logic [4:0]      target_irq;

  // Resets
  // The core reset takes two more stages on its way to the partitions. Each
  // partition gets its own copy of the last stage, and core_ready is the top's
  // copy, used by the RS engine, the bridge's core side and the AXI slave.
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage <= core_reset_sync_n;
    part_reset_n <= {4{core_reset_stage}};
    core_ready <= core_reset_stage;
  end

  reset_sync u_axi_reset_sync (
    .clk         (aclk),
    .reset_n_in  (aresetn),
    .reset_n_out (axi_reset_n)
  );

  // Scan chains of the top's own logic are stitched after synthesis
  assign scan_out[19:16] = 4'b0;

  // AXI4-Lite slave and register bridge
  axi_slave u_axi (
    .aclk            (aclk),
    .reset_n         (axi_reset_n),
    .core_ready      (core_ready),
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
    .request         (request),
    .request_abort   (request_abort),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .bridge_idle     (bridge_idle),
    .bridge_done     (bridge_done),
    .bridge_rdata    (bridge_rdata)
  );

  reg_bridge u_bridge (
    .aclk            (aclk),
    .areset_n        (axi_reset_n),
    .request         (request),
    .request_abort   (request_abort),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .bridge_idle     (bridge_idle),
    .bridge_done     (bridge_done),
    .bridge_rdata    (bridge_rdata),
    .irq             (irq),
    .clk             (clk),
    .reset_n         (core_ready),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_ack         (cfg_ack),
    .target_irq      (target_irq)
  );

  // RS engine
  rs_engine u_rs (
    .clk       (clk),
    .reset_n   (core_ready),
    .scan_en   (scan_en),
    .rs_valid  (rs_valid),
    .rs_ready  (rs_ready),
    .rs_data   (rs_data),
    .rs_stripe (rs_stripe),
    .rs_die    (rs_die),
    .rs_first  (rs_first),
    .rs_last   (rs_last),
    .rb_valid  (rb_valid),
    .rb_ready  (rb_ready),
    .rb_data   (rb_data),
    .rb_index  (rb_index),
    .rb_last   (rb_last),
    .cfg_req   (cfg_req[4]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr[1:0]),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[4]),
    .cfg_ack   (cfg_ack[4]),
    .irq       (target_irq[4])
  );

  // Partitions
  llr_part u_part0 (
    .clk            (clk),
    .rst_n          (part_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .seq_valid      (seq0_valid),
    .seq_ready      (seq0_ready),
    .seq_data       (seq0_data),
    .seq_die        (seq0_die),
    .seq_page_type  (seq0_page_type),
    .seq_read_index (seq0_read_index),
    .seq_page_addr  (seq0_page_addr),
    .seq_last       (seq0_last),
    .llr_valid      (llr0_valid),
    .llr_ready      (llr0_ready),
    .llr_data       (llr0_data),
    .llr_last       (llr0_last),
    .fb_valid       (fb0_valid),
    .fb_ready       (fb0_ready),
    .fb_data        (fb0_data),
    .fb_ok          (fb0_ok),
    .fb_last        (fb0_last),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_ack        (cfg_ack[0]),
    .irq            (target_irq[0])
  );

  llr_part u_part1 (
    .clk            (clk),
    .rst_n          (part_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .seq_valid      (seq1_valid),
    .seq_ready      (seq1_ready),
    .seq_data       (seq1_data),
    .seq_die        (seq1_die),
    .seq_page_type  (seq1_page_type),
    .seq_read_index (seq1_read_index),
    .seq_page_addr  (seq1_page_addr),
    .seq_last       (seq1_last),
    .llr_valid      (llr1_valid),
    .llr_ready      (llr1_ready),
    .llr_data       (llr1_data),
    .llr_last       (llr1_last),
    .fb_valid       (fb1_valid),
    .fb_ready       (fb1_ready),
    .fb_data        (fb1_data),
    .fb_ok          (fb1_ok),
    .fb_last        (fb1_last),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_ack        (cfg_ack[1]),
    .irq            (target_irq[1])
  );

  llr_part u_part2 (
    .clk            (clk),
    .rst_n          (part_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .seq_valid      (seq2_valid),
    .seq_ready      (seq2_ready),
    .seq_data       (seq2_data),
    .seq_die        (seq2_die),
    .seq_page_type  (seq2_page_type),
    .seq_read_index (seq2_read_index),
    .seq_page_addr  (seq2_page_addr),
    .seq_last       (seq2_last),
    .llr_valid      (llr2_valid),
    .llr_ready      (llr2_ready),
    .llr_data       (llr2_data),
    .llr_last       (llr2_last),
    .fb_valid       (fb2_valid),
    .fb_ready       (fb2_ready),
    .fb_data        (fb2_data),
    .fb_ok          (fb2_ok),
    .fb_last        (fb2_last),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_ack        (cfg_ack[2]),
    .irq            (target_irq[2])
  );

  llr_part u_part3 (
    .clk            (clk),
    .rst_n          (part_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .seq_valid      (seq3_valid),
    .seq_ready      (seq3_ready),
    .seq_data       (seq3_data),
    .seq_die        (seq3_die),
    .seq_page_type  (seq3_page_type),
    .seq_read_index (seq3_read_index),
    .seq_page_addr  (seq3_page_addr),
    .seq_last       (seq3_last),
    .llr_valid      (llr3_valid),
    .llr_ready      (llr3_ready),
    .llr_data       (llr3_data),
    .llr_last       (llr3_last),
    .fb_valid       (fb3_valid),
    .fb_ready       (fb3_ready),
    .fb_data        (fb3_data),
    .fb_ok          (fb3_ok),
    .fb_last        (fb3_last),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_ack        (cfg_ack[3]),
    .irq            (target_irq[3])
  );

endmodule
