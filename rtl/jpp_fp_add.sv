// Floating-point adder over {zero, sign, exponent, mantissa} words, which
// rounds the exact sum to nearest even on the usual two paths. The far path
// aligns the operand with the smaller exponent in the first cycle, then adds,
// normalizes by at most one place and rounds, and it also passes a lone
// nonzero operand. The near path takes the subtractions whose exponents
// differ by at most one and that lose a leading bit, subtracts in the first
// cycle and normalizes in the second, and its result is always exact.
module jpp_fp_add #(
  parameter int WIDTH = 32
) (
  input  logic                                     clk,
  input  logic [WIDTH+jpp_pkg::EXPONENT_BITS+1:0] x,
  input  logic [WIDTH+jpp_pkg::EXPONENT_BITS+1:0] y,
  output logic [WIDTH+jpp_pkg::EXPONENT_BITS+1:0] sum
);

  localparam int E = jpp_pkg::EXPONENT_BITS;
  localparam int FLOAT_BITS = WIDTH + E + 2;
  localparam int SHIFT_BITS = $clog2(WIDTH + 4);
  localparam int COUNT_BITS = $clog2(WIDTH);
  localparam logic [FLOAT_BITS-1:0] ZERO = {1'b1, {(FLOAT_BITS - 1){1'b0}}};

  logic x_zero;
  logic x_sign;
  logic signed [E-1:0] x_exponent;
  logic [WIDTH-1:0] x_mantissa;
  logic y_zero;
  logic y_sign;
  logic signed [E-1:0] y_exponent;
  logic [WIDTH-1:0] y_mantissa;

  assign {x_zero, x_sign, x_exponent, x_mantissa} = x;
  assign {y_zero, y_sign, y_exponent, y_mantissa} = y;

  // exponent order
  logic [E:0] x_ahead;
  logic [E:0] y_ahead;
  logic x_first;
  logic [E:0] distance;
  logic subtract;
  logic one_zero;

  assign x_ahead = {x_exponent[E-1], x_exponent} - {y_exponent[E-1], y_exponent};
  assign y_ahead = {y_exponent[E-1], y_exponent} - {x_exponent[E-1], x_exponent};
  assign one_zero = x_zero | y_zero;

  // A zero operand goes in as the smaller one with nothing to add, so the far
  // path passes the other operand through unchanged.
  assign x_first = y_zero | (~x_zero & ~x_ahead[E]);
  assign distance = x_first ? x_ahead : y_ahead;
  assign subtract = (x_sign ^ y_sign) & ~one_zero;

  logic big_sign;
  logic [E-1:0] big_exponent;
  logic [WIDTH-1:0] big_mantissa;
  logic [WIDTH-1:0] small_mantissa;

  assign big_sign = x_first ? x_sign : y_sign;
  assign big_exponent = x_first ? x_exponent : y_exponent;
  assign big_mantissa = x_first ? x_mantissa : y_mantissa;
  assign small_mantissa = one_zero ? '0 : x_first ? y_mantissa : x_mantissa;

  // far path alignment
  logic [WIDTH-1:0] x_reversed;
  logic [WIDTH-1:0] y_reversed;
  logic [COUNT_BITS-1:0] x_trailing;
  logic [COUNT_BITS-1:0] y_trailing;
  logic [COUNT_BITS-1:0] small_trailing;
  logic [SHIFT_BITS-1:0] shift;
  logic [WIDTH+1:0] aligned;
  logic sticky;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      x_reversed[i] = x_mantissa[WIDTH-1-i];
      y_reversed[i] = y_mantissa[WIDTH-1-i];
    end
  end

  jpp_leading_zeros #(
    .WIDTH(WIDTH)
  ) u_x_trailing (
    .value(x_reversed),
    .count(x_trailing),
    .zero()
  );

  jpp_leading_zeros #(
    .WIDTH(WIDTH)
  ) u_y_trailing (
    .value(y_reversed),
    .count(y_trailing),
    .zero()
  );

  assign small_trailing = x_first ? y_trailing : x_trailing;
  assign shift = distance > (E + 1)'(WIDTH + 2) ? SHIFT_BITS'(WIDTH + 3) : distance[SHIFT_BITS-1:0];
  assign aligned = {small_mantissa, 2'b00} >> shift;

  // The bits shifted out are not formed: some are lost exactly when the
  // lowest one of the mantissa lies more than two places below the distance.
  assign sticky = ~one_zero & distance > (E + 1)'(small_trailing) + (E + 1)'(2);

  // near path subtraction
  // The near path does not wait for the exponent difference. a == b + 1 is
  // found as a zero sum of a and ~b, which needs no carries.
  function automatic logic one_above(logic [E-1:0] a, logic [E-1:0] b);
    logic [E-1:0] half;
    logic [E-2:0] carry;
    half = ~(a ^ b);
    carry = a[E-2:0] | ~b[E-2:0];
    return ~half[0] & (half[E-1:1] == carry);
  endfunction

  logic exponents_equal;
  logic x_above;
  logic y_above;
  logic near_big_sign;
  logic [E-1:0] near_big_exponent;
  logic [WIDTH-1:0] near_big;
  logic near_small_sign;
  logic [WIDTH-1:0] near_small;
  logic [WIDTH:0] near_minuend;
  logic [WIDTH+1:0] near_forward;
  logic [WIDTH-1:0] near_reverse;
  logic near_negative;
  logic near_taken;

  assign exponents_equal = x_exponent == y_exponent;
  assign x_above = one_above(x_exponent, y_exponent);
  assign y_above = one_above(y_exponent, x_exponent);

  assign near_big_sign = y_above ? y_sign : x_sign;
  assign near_big_exponent = y_above ? y_exponent : x_exponent;
  assign near_big = y_above ? y_mantissa : x_mantissa;
  assign near_small_sign = y_above ? x_sign : y_sign;
  assign near_small = y_above ? x_mantissa : y_mantissa;

  assign near_minuend = x_above | y_above ? {near_big, 1'b0} : {1'b0, near_big};
  assign near_forward = {1'b0, near_minuend} - {2'b00, near_small};
  assign near_reverse = near_small - near_big;
  assign near_negative = near_forward[WIDTH+1];

  // With the exponents one apart, a difference that keeps its top bit needs
  // rounding, which only the far path does.
  assign near_taken = subtract & (exponents_equal | ((x_above | y_above) & ~near_forward[WIDTH]));

  // first stage registers
  logic both_zero;
  logic far_subtract;
  logic far_sign;
  logic [E-1:0] far_exponent;
  logic [WIDTH-1:0] far_big;
  logic [WIDTH+1:0] far_small;
  logic far_sticky;
  logic near_use;
  logic near_sign;
  logic [E-1:0] near_exponent;
  logic [WIDTH-1:0] near_value;

  always_ff @(posedge clk) begin
    both_zero <= x_zero & y_zero;

    far_subtract <= subtract;
    far_sign <= big_sign;
    far_exponent <= big_exponent;
    far_big <= big_mantissa;
    far_small <= aligned;
    far_sticky <= sticky;

    near_use <= near_taken;
    near_sign <= near_negative ? near_small_sign : near_big_sign;
    near_exponent <= near_big_exponent - E'(x_above | y_above);
    near_value <= near_negative ? near_reverse : near_forward[WIDTH-1:0];
  end

  // far path sum and rounding
  logic [WIDTH+3:0] far_total;
  logic [WIDTH-1:0] far_kept;
  logic far_guard;
  logic far_rest;
  logic far_round_up;
  logic far_carry;
  logic [WIDTH-1:0] far_rounded;
  logic [E-1:0] far_result_exponent;

  always_comb begin
    if (far_subtract) begin
      far_total = {1'b0, far_big, 3'b000} - {1'b0, far_small, far_sticky};
    end else begin
      far_total = {1'b0, far_big, 3'b000} + {1'b0, far_small, far_sticky};
    end
  end

  always_comb begin
    if (far_total[WIDTH+3]) begin
      far_kept = far_total[WIDTH+3:4];
      far_guard = far_total[3];
      far_rest = |far_total[2:0];
    end else if (far_total[WIDTH+2]) begin
      far_kept = far_total[WIDTH+2:3];
      far_guard = far_total[2];
      far_rest = |far_total[1:0];
    end else begin
      far_kept = far_total[WIDTH+1:2];
      far_guard = far_total[1];
      far_rest = far_total[0];
    end
  end

  // The carry out of the rounding is found from the kept bits, so that the
  // exponent is only a choice among values formed beside the adder.
  assign far_round_up = far_guard & (far_rest | far_kept[0]);
  assign far_carry = far_round_up & (&far_kept);
  assign far_rounded = far_carry ? {1'b1, {(WIDTH - 1){1'b0}}} : far_kept + WIDTH'(far_round_up);

  logic [E-1:0] far_exponent_less;
  logic [E-1:0] far_exponent_more;
  logic [E-1:0] far_exponent_most;

  assign far_exponent_less = far_exponent - E'(1);
  assign far_exponent_more = far_exponent + E'(1);
  assign far_exponent_most = far_exponent + E'(2);

  always_comb begin
    if (far_total[WIDTH+3]) begin
      far_result_exponent = far_carry ? far_exponent_most : far_exponent_more;
    end else if (far_total[WIDTH+2]) begin
      far_result_exponent = far_carry ? far_exponent_more : far_exponent;
    end else begin
      far_result_exponent = far_carry ? far_exponent : far_exponent_less;
    end
  end

  // near path normalization
  logic [COUNT_BITS-1:0] near_count;
  logic near_zero;

  jpp_leading_zeros #(
    .WIDTH(WIDTH)
  ) u_near_count (
    .value(near_value),
    .count(near_count),
    .zero(near_zero)
  );

  always_ff @(posedge clk) begin
    if (both_zero || (near_use && near_zero)) begin
      sum <= ZERO;
    end else if (near_use) begin
      sum <= {1'b0, near_sign, near_exponent - E'(near_count), near_value << near_count};
    end else begin
      sum <= {1'b0, far_sign, far_result_exponent, far_rounded};
    end
  end

endmodule
