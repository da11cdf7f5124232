// GF(2^8) arithmetic of the RS engine, field polynomial 0x11D, generator 0x02

package gf256_pkg;

  function automatic logic [2047:0] build_antilog();
    logic [7:0] value;
    value = 8'h01;
    for (int exponent = 0; exponent < 256; exponent++) begin
      build_antilog[8*exponent +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
  endfunction

  // log(0) is undefined and left at 0
  function automatic logic [2047:0] build_log();
    logic [7:0] value;
    build_log = '0;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      build_log[8*value +: 8] = 8'(exponent);
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
  endfunction

  // Entry 255 is g^255 = 1, so g^-k can be read at 255 - k for k = 0 to 254.
  localparam logic [2047:0] ANTILOG = build_antilog();
  localparam logic [2047:0] LOG = build_log();

  // x^8 to x^14 reduced modulo 0x11D
  localparam logic [55:0] REDUCTION = {8'h13, 8'h87, 8'hCD, 8'hE8, 8'h74, 8'h3A, 8'h1D};

  function automatic logic [7:0] multiply(logic [7:0] a, logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      product = product ^ ((15'(a) << bit_index) & {15{b[bit_index]}});
    multiply = product[7:0];
    for (int high = 0; high < 7; high++)
      multiply = multiply ^ (REDUCTION[8*high +: 8] & {8{product[8 + high]}});
  endfunction

  function automatic logic [63:0] multiply_word(logic [7:0] coefficient, logic [63:0] word);
    for (int lane = 0; lane < 8; lane++)
      multiply_word[8*lane +: 8] = multiply(coefficient, word[8*lane +: 8]);
  endfunction

endpackage
