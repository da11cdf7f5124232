// Rebuild coefficients of one RS command
//
// Each rebuilt byte is kp * S_P + kq * S_Q, with one (kp, kq) pair for die a
// and one for die b. We work the pairs out once per command in six steps that
// share one antilog and one log table, well before the first syndrome read.

module rs_coef
  import gf256_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic [4:0] die_a,
  input  logic [4:0] die_b,
  input  logic       two_dies,
  input  logic [4:0] p_die,
  input  logic [4:0] q_die,
  output logic       ready,
  output logic [7:0] p_coef_a,
  output logic [7:0] q_coef_a,
  output logic [7:0] p_coef_b,
  output logic [7:0] q_coef_b
);

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_P,
    KIND_Q
  } die_kind_t;

  die_kind_t  kind_a;
  die_kind_t  kind_b;
  logic       two_dies_q;
  logic [4:0] die_x;
  logic [4:0] die_y;
  logic       running;
  logic [2:0] step;

  logic [7:0] antilog_index;
  logic [7:0] antilog_value;
  logic [8:0] weight_exponent;
  logic [7:0] g_x;
  logic [7:0] g_y;
  logic [7:0] g_neg_x;
  logic [7:0] log_sum;
  logic [7:0] inverse;
  logic [7:0] weight;

  logic [7:0] next_p_a;
  logic [7:0] next_q_a;
  logic [7:0] next_p_b;
  logic [7:0] next_q_b;

  // Die roles
  function automatic die_kind_t kind_of(logic [4:0] die, logic [4:0] p, logic [4:0] q);
    if (die == p)
      kind_of = KIND_P;
    else if (die == q)
      kind_of = KIND_Q;
    else
      kind_of = KIND_DATA;
  endfunction

  // x is the data die of a mixed pair, y the other die of a data pair
  always_ff @(posedge clk) begin
    if (start) begin
      kind_a <= kind_of(die_a, p_die, q_die);
      kind_b <= kind_of(die_b, p_die, q_die);
      two_dies_q <= two_dies;
      die_x <= (kind_of(die_a, p_die, q_die) == KIND_DATA) ? die_a : die_b;
      die_y <= (kind_of(die_a, p_die, q_die) == KIND_DATA) ? die_b : die_a;
    end
  end

  // Step sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      ready <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      ready <= 1'b0;
      step <= '0;
    end else if (running) begin
      step <= step + 3'd1;
      if (step == 3'd5) begin
        running <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Shared antilog lookup
  // g^y / (g^x + g^y) = g^(y - log(g^x + g^y)), taken modulo 255
  assign weight_exponent = {4'b0, die_y} - {1'b0, log_sum};

  always_comb begin
    case (step)
      3'd0: antilog_index = {3'b0, die_x};
      3'd1: antilog_index = {3'b0, die_y};
      3'd2: antilog_index = 8'd255 - {3'b0, die_x};
      3'd3: antilog_index = 8'd255 - log_sum;
      default: antilog_index = weight_exponent[8] ? weight_exponent[7:0] + 8'd255 : weight_exponent[7:0];
    endcase
  end

  assign antilog_value = ANTILOG[8 * antilog_index +: 8];

  always_ff @(posedge clk) begin
    if (running) begin
      case (step)
        3'd0: g_x <= antilog_value;
        3'd1: g_y <= antilog_value;
        3'd2: begin
          g_neg_x <= antilog_value;
          log_sum <= LOG[8 * (g_x ^ g_y) +: 8];
        end
        3'd3: inverse <= antilog_value;
        3'd4: weight <= antilog_value;
        default: ;
      endcase
    end
  end

  // Coefficient pairs from the table of lost-die cases
  always_comb begin
    next_p_a = 8'h01;
    next_q_a = 8'h00;
    next_p_b = 8'h00;
    next_q_b = 8'h00;
    if (!two_dies_q) begin
      if (kind_a == KIND_Q) begin
        next_p_a = 8'h00;
        next_q_a = 8'h01;
      end
    end else begin
      case ({kind_a, kind_b})
        {KIND_DATA, KIND_DATA}: begin
          next_p_a = weight;
          next_q_a = inverse;
          next_p_b = weight ^ 8'h01;
          next_q_b = inverse;
        end
        {KIND_DATA, KIND_P}: begin
          next_p_a = 8'h00;
          next_q_a = g_neg_x;
          next_p_b = 8'h01;
          next_q_b = g_neg_x;
        end
        {KIND_P, KIND_DATA}: begin
          next_p_a = 8'h01;
          next_q_a = g_neg_x;
          next_p_b = 8'h00;
          next_q_b = g_neg_x;
        end
        {KIND_DATA, KIND_Q}: begin
          next_p_b = g_x;
          next_q_b = 8'h01;
        end
        {KIND_Q, KIND_DATA}: begin
          next_p_a = g_x;
          next_q_a = 8'h01;
          next_p_b = 8'h01;
        end
        {KIND_Q, KIND_P}: begin
          next_p_a = 8'h00;
          next_q_a = 8'h01;
          next_p_b = 8'h01;
        end
        default: begin
          next_q_b = 8'h01;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 3'd5) begin
      p_coef_a <= next_p_a;
      q_coef_a <= next_q_a;
      p_coef_b <= next_p_b;
      q_coef_b <= next_q_b;
    end
  end

endmodule
