// Position update, which rounds the increment to an integer with ties to even
// and adds it to the 64-bit position with two's complement wrap. The first
// cycle places the mantissa on a grid with 32 fraction bits and decides the
// rounding, and the second adds. A negative increment is folded into the adder.
module jpp_position_step (
  input  logic                              clk,
  input  logic [jpp_pkg::EXPONENT_BITS+33:0] increment,
  input  logic [63:0]                       position,
  input  logic                              invalid,
  output logic [63:0]                       result
);

  localparam int E = jpp_pkg::EXPONENT_BITS;

  logic zero;
  logic sign;
  logic signed [E-1:0] exponent;
  logic [31:0] mantissa;

  assign {zero, sign, exponent, mantissa} = increment;

  // Below 2^-1 the increment rounds to 0, and from 2^95 on it is a multiple
  // of 2^64, so both leave the position as it is.
  logic in_range;
  logic [6:0] shift;
  logic [95:0] placed;
  logic [63:0] whole;
  logic round_up;

  assign in_range = ~zero & exponent >= -1 & exponent <= 94;
  assign shift = 7'(exponent + 1);
  assign placed = 96'(mantissa) << shift;
  assign whole = placed[95:32];
  assign round_up = placed[31] & ((|placed[30:0]) | whole[0]);

  logic [63:0] step_whole;
  logic step_round_up;
  logic step_negative;
  logic [63:0] step_position;
  logic step_invalid;

  always_ff @(posedge clk) begin
    step_whole <= in_range ? whole : '0;
    step_round_up <= in_range & round_up;
    step_negative <= sign;
    step_position <= position;
    step_invalid <= invalid;
  end

  // position - (whole + round_up) is position + ~whole + (1 - round_up)
  always_ff @(posedge clk) begin
    if (step_invalid) begin
      result <= 64'h8000_0000_0000_0000;
    end else begin
      result <= step_position + (step_whole ^ {64{step_negative}}) + 64'(step_round_up ^ step_negative);
    end
  end

endmodule
