// Time step and step coefficients of one predict record. We take the time
// difference dt between the request time and the particle time in the cycle
// the record arrives, turn it into a 32-bit float scaled by 2^TB, and form
// dt^k/k! for k = 2 to 5 in three levels of two-cycle multipliers. The five
// coefficients appear ten cycles after the record and stay until the next.
module jpp_step_unit (
  input  logic                                  clk,
  input  logic                                  step_clk,
  input  logic                                  core_reset_n,
  input  logic                                  record_valid,
  input  logic [63:0]                           record_time,
  input  logic signed [7:0]                     record_time_base,
  input  logic [63:0]                           particle_time,
  output logic                                  coefficient_valid,
  output logic [jpp_pkg::COEFFICIENT_BITS-1:0]  coefficients,
  output logic                                  step_clock_enable,
  output logic                                  busy
);

  import jpp_pkg::*;

  localparam int E = EXPONENT_BITS;

  // 1/3, 1/6 and 1/10 rounded to 32 bits
  localparam logic [C1_BITS-1:0] THIRD = {2'b00, E'(-2), 32'hAAAA_AAAB};
  localparam logic [C1_BITS-1:0] SIXTH = {2'b00, E'(-3), 32'hAAAA_AAAB};
  localparam logic [C1_BITS-1:0] TENTH = {2'b00, E'(-4), 32'hCCCC_CCCD};

  // stage valids, named by cycle
  logic [13:4] valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[12:4], record_valid};
    end
  end

  assign coefficient_valid = valid[13];
  assign step_clock_enable = record_valid | (|valid[12:4]);
  assign busy = |valid;

  // time difference
  logic [63:0] difference_4;
  logic signed [7:0] time_base_4;

  always_ff @(posedge step_clk) begin
    difference_4 <= record_time - particle_time;
    time_base_4 <= record_time_base;
  end

  logic [63:0] magnitude_5;
  logic negative_5;
  logic signed [7:0] time_base_5;

  always_ff @(posedge step_clk) begin
    magnitude_5 <= difference_4[63] ? -difference_4 : difference_4;
    negative_5 <= difference_4[63];
    time_base_5 <= time_base_4;
  end

  // dt to floating point
  logic [5:0] leading_5;
  logic zero_5;

  jpp_leading_zeros #(
    .WIDTH(64)
  ) u_leading (
    .value(magnitude_5),
    .count(leading_5),
    .zero(zero_5)
  );

  logic [63:0] normalized_6;
  logic zero_6;
  logic negative_6;
  logic signed [E-1:0] exponent_6;

  always_ff @(posedge step_clk) begin
    normalized_6 <= magnitude_5 << leading_5;
    zero_6 <= zero_5;
    negative_6 <= negative_5;
    exponent_6 <= E'(7'd63 - 7'(leading_5)) + E'(time_base_5);
  end

  logic round_up_6;
  logic [32:0] rounded_6;
  logic [C1_BITS-1:0] c1_7;

  assign round_up_6 = normalized_6[31] & ((|normalized_6[30:0]) | normalized_6[32]);
  assign rounded_6 = normalized_6[63:32] + round_up_6;

  always_ff @(posedge step_clk) begin
    if (zero_6) begin
      c1_7 <= {1'b1, {(C1_BITS - 1){1'b0}}};
    end else begin
      c1_7 <= {1'b0, negative_6, exponent_6 + E'(rounded_6[32]), rounded_6[32] ? rounded_6[32:1] : rounded_6[31:0]};
    end
  end

  // product level 1: dt^2/2 and dt/3
  logic [C2_BITS-1:0] c2_9;
  logic [C3_BITS-1:0] third_9;

  jpp_fp_mul #(
    .A_WIDTH(32),
    .B_WIDTH(32),
    .OUT_WIDTH(28),
    .EXPONENT_ADJUST(-1)
  ) u_square (
    .clk(step_clk),
    .load(1'b1),
    .a(c1_7),
    .b(c1_7),
    .product(c2_9)
  );

  jpp_fp_mul #(
    .A_WIDTH(32),
    .B_WIDTH(32),
    .OUT_WIDTH(24)
  ) u_third (
    .clk(step_clk),
    .load(1'b1),
    .a(c1_7),
    .b(THIRD),
    .product(third_9)
  );

  // product level 2: dt^3/6, dt^2/12 and dt^2/20
  logic [C3_BITS-1:0] c3_11;
  logic [C4_BITS-1:0] twelfth_11;
  logic [C5_BITS-1:0] twentieth_11;

  jpp_fp_mul #(
    .A_WIDTH(28),
    .B_WIDTH(24),
    .OUT_WIDTH(24)
  ) u_cube (
    .clk(step_clk),
    .load(1'b1),
    .a(c2_9),
    .b(third_9),
    .product(c3_11)
  );

  jpp_fp_mul #(
    .A_WIDTH(28),
    .B_WIDTH(32),
    .OUT_WIDTH(20)
  ) u_twelfth (
    .clk(step_clk),
    .load(1'b1),
    .a(c2_9),
    .b(SIXTH),
    .product(twelfth_11)
  );

  jpp_fp_mul #(
    .A_WIDTH(28),
    .B_WIDTH(32),
    .OUT_WIDTH(16)
  ) u_twentieth (
    .clk(step_clk),
    .load(1'b1),
    .a(c2_9),
    .b(TENTH),
    .product(twentieth_11)
  );

  // product level 3: dt^4/24 and dt^5/120
  logic [C2_BITS-1:0] c2_10;
  logic [C2_BITS-1:0] c2_11;
  logic [C4_BITS-1:0] c4_13;
  logic [C5_BITS-1:0] c5_13;

  always_ff @(posedge step_clk) begin
    c2_10 <= c2_9;
    c2_11 <= c2_10;
  end

  // The last stage loads only with its record, so that the lane can read
  // the coefficients in the three cycles after coefficient_valid.
  jpp_fp_mul #(
    .A_WIDTH(28),
    .B_WIDTH(20),
    .OUT_WIDTH(20)
  ) u_fourth (
    .clk(step_clk),
    .load(valid[12]),
    .a(c2_11),
    .b(twelfth_11),
    .product(c4_13)
  );

  jpp_fp_mul #(
    .A_WIDTH(24),
    .B_WIDTH(16),
    .OUT_WIDTH(16)
  ) u_fifth (
    .clk(step_clk),
    .load(valid[12]),
    .a(c3_11),
    .b(twentieth_11),
    .product(c5_13)
  );

  // coefficients held for the lane
  logic [C1_BITS-1:0] c1_8;
  logic [C1_BITS-1:0] c1_9;
  logic [C1_BITS-1:0] c1_10;
  logic [C1_BITS-1:0] c1_11;
  logic [C1_BITS-1:0] c1_12;
  logic [C1_BITS-1:0] c1_13;
  logic [C2_BITS-1:0] c2_12;
  logic [C2_BITS-1:0] c2_13;
  logic [C3_BITS-1:0] c3_12;
  logic [C3_BITS-1:0] c3_13;

  always_ff @(posedge step_clk) begin
    c1_8 <= c1_7;
    c1_9 <= c1_8;
    c1_10 <= c1_9;
    c1_11 <= c1_10;
    c1_12 <= c1_11;
    c2_12 <= c2_11;
    c3_12 <= c3_11;
    if (valid[12]) begin
      c1_13 <= c1_12;
      c2_13 <= c2_12;
      c3_13 <= c3_12;
    end
  end

  assign coefficients = {c5_13, c4_13, c3_13, c2_13, c1_13};

  // protocol
  record_spacing: assert property (@(posedge clk) disable iff (!core_reset_n) record_valid |-> !valid[4] && !valid[5]);

endmodule
