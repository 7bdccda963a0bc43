// Floating-point multiplier over {zero, sign, exponent, mantissa} words with
// the hidden one explicit. The first cycle forms the whole product of the
// mantissas and the second rounds it to nearest even. The product is written
// as a plain multiplication, which synthesis builds as a carry-save tree with
// one fast adder. A tree written out by hand here came out larger and slower,
// because synthesis does not rebuild hand-written adders.
module jpp_fp_mul #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 24,
  parameter int OUT_WIDTH = 32,
  parameter int EXPONENT_ADJUST = 0
) (
  input  logic                                         clk,
  input  logic                                         load,
  input  logic [A_WIDTH+jpp_pkg::EXPONENT_BITS+1:0]   a,
  input  logic [B_WIDTH+jpp_pkg::EXPONENT_BITS+1:0]   b,
  output logic [OUT_WIDTH+jpp_pkg::EXPONENT_BITS+1:0] product
);

  localparam int E = jpp_pkg::EXPONENT_BITS;
  localparam int PRODUCT_BITS = A_WIDTH + B_WIDTH;

  logic a_zero;
  logic a_sign;
  logic signed [E-1:0] a_exponent;
  logic [A_WIDTH-1:0] a_mantissa;
  logic b_zero;
  logic b_sign;
  logic signed [E-1:0] b_exponent;
  logic [B_WIDTH-1:0] b_mantissa;

  assign {a_zero, a_sign, a_exponent, a_mantissa} = a;
  assign {b_zero, b_sign, b_exponent, b_mantissa} = b;

  // exact product
  logic [PRODUCT_BITS-1:0] full;
  logic full_zero;
  logic full_sign;
  logic [E-1:0] full_exponent;

  always_ff @(posedge clk) begin
    full <= a_mantissa * b_mantissa;
    full_zero <= a_zero | b_zero;
    full_sign <= a_sign ^ b_sign;
    full_exponent <= a_exponent + b_exponent + E'(EXPONENT_ADJUST);
  end

  // rounding
  logic high;
  logic [OUT_WIDTH-1:0] kept;
  logic guard;
  logic sticky;
  logic round_up;
  logic carry;
  logic [OUT_WIDTH-1:0] mantissa;
  logic [E-1:0] exponent_more;
  logic [E-1:0] exponent_most;
  logic [E-1:0] exponent;

  assign high = full[PRODUCT_BITS-1];

  always_comb begin
    if (high) begin
      kept = full[PRODUCT_BITS-1 -: OUT_WIDTH];
      guard = full[PRODUCT_BITS-1-OUT_WIDTH];
      sticky = |full[PRODUCT_BITS-2-OUT_WIDTH:0];
    end else begin
      kept = full[PRODUCT_BITS-2 -: OUT_WIDTH];
      guard = full[PRODUCT_BITS-2-OUT_WIDTH];
      sticky = |full[PRODUCT_BITS-3-OUT_WIDTH:0];
    end
  end

  // The carry out of the rounding is found from the kept bits, so that the
  // exponent is only a choice among values formed beside the increment.
  assign round_up = guard & (sticky | kept[0]);
  assign carry = round_up & (&kept);
  assign mantissa = carry ? {1'b1, {(OUT_WIDTH - 1){1'b0}}} : kept + OUT_WIDTH'(round_up);

  assign exponent_more = full_exponent + E'(1);
  assign exponent_most = full_exponent + E'(2);

  always_comb begin
    if (high) begin
      exponent = carry ? exponent_most : exponent_more;
    end else begin
      exponent = carry ? exponent_more : full_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (full_zero) begin
        product <= {1'b1, {(OUT_WIDTH + E + 1){1'b0}}};
      end else begin
        product <= {1'b0, full_sign, exponent, mantissa};
      end
    end
  end

endmodule
