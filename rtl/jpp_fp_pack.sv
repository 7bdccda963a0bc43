// Internal float to IEEE single, with a second rounding to 24 bits
module jpp_fp_pack #(
  parameter int WIDTH = 32
) (
  input  logic                                     clk,
  input  logic [WIDTH+jpp_pkg::EXPONENT_BITS+1:0] value,
  output logic [31:0]                              bits
);

  localparam int E = jpp_pkg::EXPONENT_BITS;

  logic zero;
  logic sign;
  logic signed [E-1:0] exponent;
  logic [WIDTH-1:0] mantissa;

  assign {zero, sign, exponent, mantissa} = value;

  // round to 24 bits
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic signed [E-1:0] rounded_exponent;

  assign kept = mantissa[WIDTH-1 -: 24];
  assign guard = mantissa[WIDTH-25];
  assign sticky = |mantissa[WIDTH-26:0];
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = kept + 25'(round_up);
  assign rounded_exponent = exponent + E'(rounded[24]);

  // A carry out of the rounding leaves a fraction of zero.
  always_ff @(posedge clk) begin
    if (zero || rounded_exponent < -126) begin
      bits <= '0;
    end else if (rounded_exponent > 127) begin
      bits <= {sign, 8'hFF, 23'h000000};
    end else begin
      bits <= {sign, 8'(rounded_exponent + 127), rounded[24] ? 23'h000000 : rounded[22:0]};
    end
  end

endmodule
