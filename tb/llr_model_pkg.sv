// Scoreboard arithmetic of the testbench: bins, LLR lookup, counts, recalibration and GF(2^8) rebuild
package llr_model_pkg;

  // GF(2^8), polynomial 0x11D, generator 2

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(input logic [7:0] base, input int exponent);
    logic [7:0] result;
    logic [7:0] square;
    int e;
    e = exponent % 255;
    if (e < 0) e += 255;
    result = 8'h01;
    square = base;
    while (e != 0) begin
      if (e & 1) result = gf_mul(result, square);
      square = gf_mul(square, square);
      e = e >> 1;
    end
    return result;
  endfunction

  function automatic logic [7:0] gf_exp(input int exponent);
    return gf_power(8'h02, exponent);
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return gf_power(a, 254);
  endfunction

  function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
    return gf_mul(a, gf_inv(b));
  endfunction

  function automatic logic [7:0] gf_log(input logic [7:0] v);
    logic [7:0] x;
    x = 8'h01;
    for (int k = 0; k < 255; k++) begin
      if (x == v) return 8'(k);
      x = gf_mul(x, 8'h02);
    end
    return 8'h00;
  endfunction

  function automatic logic [63:0] gf_scale_word(input logic [7:0] coefficient, input logic [63:0] word);
    logic [63:0] result;
    for (int j = 0; j < 8; j++) result[8*j +: 8] = gf_mul(coefficient, word[8*j +: 8]);
    return result;
  endfunction

  // Rebuild of one byte from S_P and S_Q

  typedef enum int { DIE_DATA, DIE_P, DIE_Q } die_kind_e;

  function automatic die_kind_e die_kind(input int die, input int p_die, input int q_die);
    if (die == p_die) return DIE_P;
    if (die == q_die) return DIE_Q;
    return DIE_DATA;
  endfunction

  function automatic void rebuild_byte(input int die_a, input int die_b, input bit two_dies,
                                       input int p_die, input int q_die,
                                       input logic [7:0] sp, input logic [7:0] sq,
                                       output logic [7:0] value_a, output logic [7:0] value_b);
    die_kind_e kind_a;
    die_kind_e kind_b;
    int x;
    int y;
    logic [7:0] dx;
    logic [7:0] dy;
    kind_a = die_kind(die_a, p_die, q_die);
    kind_b = die_kind(die_b, p_die, q_die);
    value_b = 8'h00;
    if (!two_dies) begin
      value_a = (kind_a == DIE_Q) ? sq : sp;
      return;
    end

    if (kind_a == DIE_DATA && kind_b == DIE_DATA) begin
      x = die_a;
      y = die_b;
      dx = gf_div(sq ^ gf_mul(gf_exp(y), sp), gf_exp(x) ^ gf_exp(y));
      dy = sp ^ dx;
      value_a = dx;
      value_b = dy;
    end else if (kind_a == DIE_DATA || kind_b == DIE_DATA) begin
      x = (kind_a == DIE_DATA) ? die_a : die_b;
      if (kind_a == DIE_P || kind_b == DIE_P) begin
        dx = gf_mul(gf_exp(-x), sq);
        dy = sp ^ dx;
      end else begin
        dx = sp;
        dy = sq ^ gf_mul(gf_exp(x), dx);
      end
      value_a = (kind_a == DIE_DATA) ? dx : dy;
      value_b = (kind_a == DIE_DATA) ? dy : dx;
    end else begin
      value_a = (kind_a == DIE_P) ? sp : sq;
      value_b = (kind_b == DIE_P) ? sp : sq;
    end
  endfunction

  function automatic void rebuild_word(input int die_a, input int die_b, input bit two_dies,
                                       input int p_die, input int q_die,
                                       input logic [63:0] sp, input logic [63:0] sq,
                                       output logic [63:0] word_a, output logic [63:0] word_b);
    logic [7:0] byte_a;
    logic [7:0] byte_b;
    for (int j = 0; j < 8; j++) begin
      rebuild_byte(die_a, die_b, two_dies, p_die, q_die, sp[8*j +: 8], sq[8*j +: 8], byte_a, byte_b);
      word_a[8*j +: 8] = byte_a;
      word_b[8*j +: 8] = byte_b;
    end
  endfunction

  // Syndrome contribution of one die's word

  function automatic void syndrome_terms(input int die, input int p_die, input int q_die, input logic [63:0] word,
                                         output logic [63:0] term_p, output logic [63:0] term_q);
    case (die_kind(die, p_die, q_die))
      DIE_P: begin
        term_p = word;
        term_q = 64'h0;
      end
      DIE_Q: begin
        term_p = 64'h0;
        term_q = word;
      end
      default: begin
        term_p = word;
        term_q = gf_scale_word(gf_exp(die), word);
      end
    endcase
  endfunction

  // Recalibration

  function automatic int quarter_log(input logic [31:0] n);
    logic [32:0] m;
    int p;
    int f;
    m = {1'b0, n} + 33'd1;
    p = 0;
    for (int i = 32; i >= 0; i--) begin
      if (m[i]) begin
        p = i;
        break;
      end
    end
    if (p >= 2) f = {m[p-1], m[p-2]};
    else if (p == 1) f = {m[0], 1'b0};
    else f = 0;
    return 4 * p + f;
  endfunction

  function automatic logic [3:0] recal_llr(input logic [31:0] n0, input logic [31:0] n1, input int shift);
    int d;
    int magnitude;
    d = quarter_log(n0) - quarter_log(n1);
    magnitude = ((d < 0) ? -d : d) >> shift;
    if (magnitude > 7) magnitude = 7;
    return {(d < 0) && (magnitude != 0), 3'(magnitude)};
  endfunction

  // Bins and merge

  function automatic int cell_bin(input logic [63:0] plane_words [8], input int reads, input int lane);
    int ones;
    ones = 0;
    for (int k = 0; k < reads; k++) ones += int'(plane_words[k][lane]);
    return ones;
  endfunction

  function automatic logic [255:0] merge_word(input logic [63:0] plane_words [8], input int reads, input logic [31:0] entry);
    logic [255:0] llrs;
    int b;
    for (int lane = 0; lane < 64; lane++) begin
      b = cell_bin(plane_words, reads, lane);
      llrs[4*lane +: 4] = entry[4*b +: 4];
    end
    return llrs;
  endfunction

  // Count store update with halving

  function automatic void count_update(ref logic [31:0] rows [2][8], input int unsigned added [2][8]);
    bit halve;
    halve = 0;
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 8; b++)
        if (64'(rows[t][b]) + 64'(added[t][b]) >= 64'h8000_0000) halve = 1;
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 8; b++)
        rows[t][b] = (halve ? (rows[t][b] >> 1) : rows[t][b]) + added[t][b];
  endfunction

endpackage
