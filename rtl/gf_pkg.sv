// ============================================================================
// gf_pkg.sv  GF(2^10) arithmetic, field polynomial x^10+x^3+1
// ============================================================================

package gf_pkg;

  localparam int GF_BITS  = 10;
  localparam int GF_ORDER = 1023;

  typedef logic [GF_BITS-1:0] gf_t;

  // ==========================================================================
  // Reduction and multiplication
  // ==========================================================================

  // x^10 = x^3 + 1, folded from the top bit down
  function automatic gf_t gf_reduce(input logic [2*GF_BITS-2:0] product);
    logic [2*GF_BITS-2:0] folded;
    folded = product;
    for (int i = 2 * GF_BITS - 2; i >= GF_BITS; i--) begin
      folded[i - 7]  = folded[i - 7] ^ folded[i];
      folded[i - 10] = folded[i - 10] ^ folded[i];
    end
    return folded[GF_BITS-1:0];
  endfunction

  // general multiply
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [2*GF_BITS-2:0] product;
    product = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      product = product ^ ({(2 * GF_BITS - 1){b[i]}} & ({{(GF_BITS - 1){1'b0}}, a} << i));
    end
    return gf_reduce(product);
  endfunction

  // multiply by alpha
  function automatic gf_t gf_times_alpha(input gf_t a);
    return {a[GF_BITS-2:0], 1'b0} ^ ({GF_BITS{a[GF_BITS-1]}} & 10'h009);
  endfunction

  // squaring, a linear map
  function automatic gf_t gf_square(input gf_t a);
    logic [2*GF_BITS-2:0] spread;
    spread = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      spread[2 * i] = a[i];
    end
    return gf_reduce(spread);
  endfunction

  // a^(2^count), a linear map
  function automatic gf_t gf_square_times(input gf_t a, input int count);
    gf_t value;
    value = a;
    for (int i = 0; i < count; i++) begin
      value = gf_square(value);
    end
    return value;
  endfunction

  // ==========================================================================
  // Constants
  // ==========================================================================

  // alpha^power for any integer power, meant for constant expressions
  function automatic gf_t gf_alpha(input int power);
    int  exponent;
    gf_t base;
    gf_t value;
    exponent = power % GF_ORDER;
    if (exponent < 0) begin
      exponent = exponent + GF_ORDER;
    end
    base  = 10'h002;
    value = 10'h001;
    for (int i = 0; i < GF_BITS; i++) begin
      if (exponent[i]) begin
        value = gf_mul(value, base);
      end
      base = gf_mul(base, base);
    end
    return value;
  endfunction

  // multiply by a constant; with constant_value fixed this is an XOR network
  function automatic gf_t gf_mul_const(input gf_t a, input gf_t constant_value);
    gf_t result;
    gf_t shifted;
    result  = '0;
    shifted = constant_value;
    for (int i = 0; i < GF_BITS; i++) begin
      result  = result ^ ({GF_BITS{a[i]}} & shifted);
      shifted = gf_times_alpha(shifted);
    end
    return result;
  endfunction

endpackage
