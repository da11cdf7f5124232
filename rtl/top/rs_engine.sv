// RS stripe engine: P and Q syndrome accumulation and rebuild of lost dies
//
// Beats pass an input buffer, get their word number and bank, are multiplied
// by g^die and are read, summed and written back over two cycles in the bank
// of their word parity. Each stripe context owns four banks (P and Q, even and
// odd words). A rebuild command locks its context, waits for that context's
// last write-back and then reads the syndromes out through rs_rebuild.

module rs_engine
  import gf256_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        rs_valid,
  output logic        rs_ready,
  input  logic [63:0] rs_data,
  input  logic        rs_stripe,
  input  logic [4:0]  rs_die,
  input  logic        rs_first,
  input  logic        rs_last,

  output logic        rb_valid,
  input  logic        rb_ready,
  output logic [63:0] rb_data,
  output logic        rb_index,
  output logic        rb_last,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_addr,
  // unlisted register bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic        irq
);

  localparam logic [1:0] REG_PQ_DIE = 2'd0;
  localparam logic [1:0] REG_CMD = 2'd1;
  localparam logic [1:0] REG_STATUS = 2'd2;
  localparam logic [1:0] REG_IRQ_ENABLE = 2'd3;

  // Registers
  logic [4:0]       p_die;
  logic [4:0]       q_die;
  logic [5:0]       status;
  logic [5:0]       irq_enable;
  logic [1:0]       locked;
  logic [1:0][4:0]  command_die_a;
  logic [1:0][4:0]  command_die_b;
  logic [1:0]       command_two_dies;
  logic             cfg_access;
  logic             command_write;
  logic             command_context;
  logic             command_reject;
  logic [31:0]      read_value;
  logic [5:0]       status_set;
  logic [5:0]       status_clear;

  // Input buffer
  logic             take;
  logic             head_free;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_stripe;
  logic [4:0]       head_die;
  logic             head_first;
  logic             head_last;
  logic             skid_valid;
  logic [63:0]      skid_data;
  logic             skid_stripe;
  logic [4:0]       skid_die;
  logic             skid_first;
  logic             skid_last;

  // Stripe contexts
  logic [1:0][7:0]  word_count;
  logic [1:0][4:0]  previous_die;
  logic [1:0]       first_die;
  logic [7:0]       head_word;
  logic             hazard;
  logic             head_go;
  logic             order_error;

  // Read stage and write-back stage
  logic             x_clk;
  logic             x_valid;
  logic             x_context;
  logic             x_parity;
  logic             x_overwrite;
  logic             x_is_q;
  logic [7:0]       x_weight;
  logic [7:0]       head_weight;
  logic [63:0]      x_data;
  logic             w_clk;
  logic             w_valid;
  logic             w_context;
  logic             w_overwrite;
  logic [63:0]      w_p_contribution;
  logic [63:0]      w_q_contribution;

  // Banks, indexed {context, word parity}
  logic [3:0]       read_request;
  logic [3:0]       write_request;
  logic [3:0][6:0]  bank_address;
  logic [3:0][63:0] p_read_data;
  logic [3:0][63:0] q_read_data;

  // Rebuild
  logic             rebuild_start;
  logic             rebuild_start_context;
  logic             rebuild_drained;
  logic             rebuild_busy;
  logic             rebuild_context;
  logic             rebuild_done;
  logic             rebuild_read;
  logic [7:0]       rebuild_word;

  // Register access
  assign cfg_access = cfg_req && !cfg_ack;
  assign command_write = cfg_access && cfg_write && cfg_addr == REG_CMD;
  assign command_context = cfg_wdata[0];
  assign command_reject = locked[command_context] || (cfg_wdata[24] && cfg_wdata[12:8] == cfg_wdata[20:16]);

  always_comb begin
    case (cfg_addr)
      REG_PQ_DIE: read_value = {19'b0, q_die, 3'b0, p_die};
      REG_STATUS: read_value = {21'b0, locked, rebuild_busy, 2'b0, status};
      REG_IRQ_ENABLE: read_value = {26'b0, irq_enable};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= cfg_access;
  end

  always_ff @(posedge clk) begin
    if (cfg_access)
      cfg_rdata <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p_die <= 5'd30;
      q_die <= 5'd31;
      irq_enable <= '0;
    end else if (cfg_access && cfg_write) begin
      if (cfg_addr == REG_PQ_DIE) begin
        p_die <= cfg_wdata[4:0];
        q_die <= cfg_wdata[12:8];
      end
      if (cfg_addr == REG_IRQ_ENABLE)
        irq_enable <= cfg_wdata[5:0];
    end
  end

  // Status: a new event wins over a write-one-to-clear in the same cycle
  assign order_error = (!head_first && head_die != previous_die[head_stripe] && word_count[head_stripe] != 8'd0)
                    || (head_last && head_word != 8'd255);

  always_comb begin
    status_set = '0;
    status_set[0] = head_go && head_last && !head_stripe;
    status_set[1] = head_go && head_last && head_stripe;
    status_set[2] = rebuild_done;
    status_set[3] = command_write && command_reject;
    status_set[4] = head_go && order_error && !head_stripe;
    status_set[5] = head_go && order_error && head_stripe;
  end

  assign status_clear = (cfg_access && cfg_write && cfg_addr == REG_STATUS) ? cfg_wdata[5:0] : 6'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq <= |(status & irq_enable);
    end
  end

  // Rebuild commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked <= '0;
    end else begin
      if (command_write && !command_reject)
        locked[command_context] <= 1'b1;
      if (rebuild_done)
        locked[rebuild_context] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_write && !command_reject) begin
      command_die_a[command_context] <= cfg_wdata[12:8];
      command_die_b[command_context] <= cfg_wdata[20:16];
      command_two_dies[command_context] <= cfg_wdata[24];
    end
  end

  // Input buffer
  // rs_ready is the skid register's free flag, so it never waits on rs_valid.
  // The head beat leaves when its context is not locked and its bank is not
  // being written back.
  assign take = rs_valid && rs_ready;
  assign head_free = !head_valid || head_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      rs_ready <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid || take;
      skid_valid <= 1'b0;
      rs_ready <= 1'b1;
    end else if (take) begin
      skid_valid <= 1'b1;
      rs_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      head_data <= skid_data;
      head_stripe <= skid_stripe;
      head_die <= skid_die;
      head_first <= skid_first;
      head_last <= skid_last;
    end else if (head_free && take) begin
      head_data <= rs_data;
      head_stripe <= rs_stripe;
      head_die <= rs_die;
      head_first <= rs_first;
      head_last <= rs_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !head_free) begin
      skid_data <= rs_data;
      skid_stripe <= rs_stripe;
      skid_die <= rs_die;
      skid_first <= rs_first;
      skid_last <= rs_last;
    end
  end

  // Word number and bank guard
  // A restart by rs_first can put two beats of one context on the same bank
  // in consecutive cycles. The second waits one cycle.
  assign head_word = head_first ? 8'd0 : word_count[head_stripe];
  assign hazard = x_valid && x_context == head_stripe && x_parity == head_word[0];
  assign head_go = head_valid && !locked[head_stripe] && !hazard;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_count <= '0;
      previous_die <= '0;
      first_die <= '0;
    end else if (head_go) begin
      word_count[head_stripe] <= head_word + 8'd1;
      previous_die[head_stripe] <= head_die;
      if (head_first)
        first_die[head_stripe] <= 1'b1;
      else if (head_word == 8'd255)
        first_die[head_stripe] <= 1'b0;
    end
  end

  // Read stage
  // The S_Q weight is g^die for a data die, 1 for the Q die and 0 for the P die.
  always_comb begin
    if (head_die == p_die)
      head_weight = 8'h00;
    else if (head_die == q_die)
      head_weight = 8'h01;
    else
      head_weight = ANTILOG[8 * head_die +: 8];
  end

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      x_valid <= 1'b0;
    else
      x_valid <= head_go;
  end

  always_ff @(posedge x_clk) begin
    x_context <= head_stripe;
    x_parity <= head_word[0];
    x_overwrite <= head_first || first_die[head_stripe];
    x_is_q <= head_die == q_die;
    x_weight <= head_weight;
    x_data <= head_data;
  end

  // Write-back stage
  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      w_valid <= 1'b0;
    else
      w_valid <= x_valid;
  end

  always_ff @(posedge w_clk) begin
    w_context <= x_context;
    w_overwrite <= x_overwrite;
    w_p_contribution <= x_is_q ? 64'b0 : x_data;
    w_q_contribution <= multiply_word(x_weight, x_data);
  end

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic BANK_CONTEXT = 1'(bank >> 1);
    localparam logic BANK_PARITY = 1'(bank & 1);

    assign read_request[bank] = (head_go && head_stripe == BANK_CONTEXT && head_word[0] == BANK_PARITY)
                             || (rebuild_read && rebuild_context == BANK_CONTEXT && rebuild_word[0] == BANK_PARITY);
    assign write_request[bank] = x_valid && x_context == BANK_CONTEXT && x_parity == BANK_PARITY;
    assign bank_address[bank] = locked[BANK_CONTEXT] ? rebuild_word[7:1] : head_word[7:1];

    rs_bank u_p_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .read_request  (read_request[bank]),
      .write_request (write_request[bank]),
      .address       (bank_address[bank]),
      .overwrite     (w_overwrite),
      .contribution  (w_p_contribution),
      .read_data     (p_read_data[bank])
    );

    rs_bank u_q_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .read_request  (read_request[bank]),
      .write_request (write_request[bank]),
      .address       (bank_address[bank]),
      .overwrite     (w_overwrite),
      .contribution  (w_q_contribution),
      .read_data     (q_read_data[bank])
    );
  end

  // Rebuild
  // A finished command clears its lock one cycle after busy falls, so the
  // done pulse also blocks a restart in that cycle.
  assign rebuild_start = !rebuild_busy && !rebuild_done && locked != 2'b00;
  assign rebuild_start_context = !locked[0];
  assign rebuild_drained = !(x_valid && x_context == rebuild_context) && !(w_valid && w_context == rebuild_context);

  rs_rebuild u_rebuild (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (rebuild_start),
    .start_context (rebuild_start_context),
    .die_a         (command_die_a[rebuild_start_context]),
    .die_b         (command_die_b[rebuild_start_context]),
    .two_dies      (command_two_dies[rebuild_start_context]),
    .p_die         (p_die),
    .q_die         (q_die),
    .drained       (rebuild_drained),
    .busy          (rebuild_busy),
    .context_q     (rebuild_context),
    .done          (rebuild_done),
    .read_request  (rebuild_read),
    .read_word     (rebuild_word),
    .p_read_data   (p_read_data),
    .q_read_data   (q_read_data),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_data       (rb_data),
    .rb_index      (rb_index),
    .rb_last       (rb_last)
  );

endmodule
