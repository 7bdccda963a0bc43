// Taylor lane of the predictor. Each record waits in a four-entry circular
// buffer until its coefficients arrive ten cycles later, and its x, y and z
// then enter the lane in three successive cycles. A dimension takes two
// cycles of term products, three levels of rounded sums of two cycles each,
// and two cycles to pack the derivatives and add the position, so its results
// leave ten cycles after it entered.
module jpp_taylor_lane (
  input  logic                                 clk,
  input  logic                                 lane_clk,
  input  logic                                 core_reset_n,
  input  logic                                 record_valid,
  input  logic [767:0]                         record,
  input  logic                                 coefficient_valid,
  input  logic [jpp_pkg::COEFFICIENT_BITS-1:0] coefficients,
  output logic                                 result_valid,
  output logic [1:0]                           result_dimension,
  output logic [63:0]                          result_position,
  output logic [31:0]                          result_velocity,
  output logic [31:0]                          result_acceleration,
  output logic [31:0]                          result_jerk,
  output logic [31:0]                          result_mass,
  output logic                                 lane_clock_enable,
  output logic                                 busy
);

  import jpp_pkg::*;

  localparam int E = EXPONENT_BITS;
  localparam int DIMENSION_BITS = EXTRA_LSB;
  localparam int SLOT_BITS = 3 * DIMENSION_BITS + 32;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  // FP32 to a 24-bit float, with zero, subnormal and non-finite read as zero
  function automatic logic [E+25:0] decode(logic [31:0] bits);
    logic zero;
    zero = bits[30:23] == 8'h00 || bits[30:23] == 8'hFF;
    return {zero, bits[31], E'(bits[30:23]) - E'(127), 1'b1, bits[22:0]};
  endfunction

  function automatic logic non_finite(logic [31:0] bits);
    return &bits[30:23];
  endfunction

  // control
  logic [12:4] arrival;
  logic read_y;
  logic read_z;
  logic reading;
  logic [22:13] valid;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] next_dimension;
  logic mass_read_now;
  logic [1:0] mass_write_slot;
  logic [1:0] mass_read_slot;

  // We time each record from its arrival and not from coefficient_valid,
  // because x is read from the buffer one cycle before the coefficients
  // come. The assertion at the end checks that the two agree.
  assign reading = arrival[12] | read_y | read_z;
  assign mass_read_now = valid[22] & next_dimension == 2'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      arrival <= '0;
      read_y <= 1'b0;
      read_z <= 1'b0;
      valid <= '0;
      result_valid <= 1'b0;
      result_dimension <= '0;
      next_dimension <= '0;
      write_slot <= '0;
      read_slot <= '0;
      mass_write_slot <= '0;
      mass_read_slot <= '0;
    end else begin
      arrival <= {arrival[11:4], record_valid};
      read_y <= arrival[12];
      read_z <= read_y;
      valid <= {valid[21:13], reading};
      result_valid <= valid[22];
      if (valid[22]) begin
        result_dimension <= next_dimension;
        next_dimension <= next_dimension == 2'd2 ? 2'd0 : next_dimension + 2'd1;
      end
      if (record_valid) begin
        write_slot <= write_slot + 2'd1;
      end
      if (read_z) begin
        read_slot <= read_slot + 2'd1;
      end
      if (read_y) begin
        mass_write_slot <= mass_write_slot == 2'd2 ? 2'd0 : mass_write_slot + 2'd1;
      end
      if (mass_read_now) begin
        mass_read_slot <= mass_read_slot == 2'd2 ? 2'd0 : mass_read_slot + 2'd1;
      end
    end
  end

  assign lane_clock_enable = record_valid | reading | (|valid);
  assign busy = (|arrival) | read_y | read_z | (|valid) | result_valid;

  // record buffer
  logic [SLOT_BITS-1:0] slots [4];
  logic [SLOT_BITS-1:0] slot;
  logic [DIMENSION_BITS-1:0] dimension_13;

  always_ff @(posedge lane_clk) begin
    if (record_valid) begin
      slots[write_slot] <= {record[EXTRA_LSB +: 32],
                            record[2*THIRD_BITS +: DIMENSION_BITS],
                            record[THIRD_BITS +: DIMENSION_BITS],
                            record[0 +: DIMENSION_BITS]};
    end
  end

  // The buffer is read a cycle ahead of the lane, so that the term products
  // start from flops and not from the read multiplexers.
  assign slot = slots[read_slot];

  always_ff @(posedge lane_clk) begin
    if (read_z) begin
      dimension_13 <= slot[2*DIMENSION_BITS +: DIMENSION_BITS];
    end else if (read_y) begin
      dimension_13 <= slot[DIMENSION_BITS +: DIMENSION_BITS];
    end else begin
      dimension_13 <= slot[0 +: DIMENSION_BITS];
    end
  end

  // Only x carries the mass. It waits in a queue of three, which is as many
  // records as can enter the lane before the first result leaves.
  logic [31:0] masses [3];

  always_ff @(posedge lane_clk) begin
    if (read_y) begin
      masses[mass_write_slot] <= slot[3*DIMENSION_BITS +: 32];
    end
    result_mass <= mass_read_slot == 2'd2 ? masses[2] : mass_read_slot == 2'd1 ? masses[1] : masses[0];
  end

  // operands
  logic [31:0] velocity_13;
  logic [31:0] acceleration_13;
  logic [31:0] jerk_13;
  logic [31:0] snap_13;
  logic [31:0] crackle_13;
  logic [E+25:0] v;
  logic [E+25:0] a;
  logic [E+25:0] j;
  logic [E+25:0] s;
  logic [E+25:0] c;
  logic [C1_BITS-1:0] c1;
  logic [C2_BITS-1:0] c2;
  logic [C3_BITS-1:0] c3;
  logic [C4_BITS-1:0] c4;
  logic [C5_BITS-1:0] c5;

  assign velocity_13 = dimension_13[VELOCITY_LSB +: 32];
  assign acceleration_13 = dimension_13[ACCELERATION_LSB +: 32];
  assign jerk_13 = dimension_13[JERK_LSB +: 32];
  assign snap_13 = dimension_13[SNAP_LSB +: 32];
  assign crackle_13 = dimension_13[CRACKLE_LSB +: 32];

  assign v = decode(velocity_13);
  assign a = decode(acceleration_13);
  assign j = decode(jerk_13);
  assign s = decode(snap_13);
  assign c = decode(crackle_13);

  assign c1 = coefficients[C1_LSB +: C1_BITS];
  assign c2 = coefficients[C2_LSB +: C2_BITS];
  assign c3 = coefficients[C3_LSB +: C3_BITS];
  assign c4 = coefficients[C4_LSB +: C4_BITS];
  assign c5 = coefficients[C5_LSB +: C5_BITS];

  // values for the later stages
  logic [63:0] position_at [14:21];
  logic [31:0] velocity_at [14:18];
  logic [31:0] acceleration_at [14:18];
  logic [E+25:0] velocity_19;
  logic [E+25:0] acceleration_19;
  logic velocity_invalid_at [14:22];
  logic acceleration_invalid_at [14:22];

  always_ff @(posedge lane_clk) begin
    position_at[14] <= dimension_13[POSITION_LSB +: 64];
    velocity_at[14] <= velocity_13;
    acceleration_at[14] <= acceleration_13;
    velocity_invalid_at[14] <= non_finite(velocity_13) | non_finite(acceleration_13) | non_finite(jerk_13) | non_finite(snap_13) | non_finite(crackle_13);
    acceleration_invalid_at[14] <= non_finite(acceleration_13) | non_finite(jerk_13) | non_finite(snap_13) | non_finite(crackle_13);
    for (int cycle = 15; cycle <= 21; cycle++) begin
      position_at[cycle] <= position_at[cycle-1];
    end
    for (int cycle = 15; cycle <= 18; cycle++) begin
      velocity_at[cycle] <= velocity_at[cycle-1];
      acceleration_at[cycle] <= acceleration_at[cycle-1];
    end
    velocity_19 <= decode(velocity_at[18]);
    acceleration_19 <= decode(acceleration_at[18]);
    for (int cycle = 15; cycle <= 22; cycle++) begin
      velocity_invalid_at[cycle] <= velocity_invalid_at[cycle-1];
      acceleration_invalid_at[cycle] <= acceleration_invalid_at[cycle-1];
    end
  end

  // term products
  logic [C1_BITS-1:0] t1_15;
  logic [C2_BITS-1:0] t2_15;
  logic [C3_BITS-1:0] t3_15;
  logic [C4_BITS-1:0] t4_15;
  logic [C5_BITS-1:0] t5_15;
  logic [C1_BITS-1:0] u1_15;
  logic [C2_BITS-1:0] u2_15;
  logic [C3_BITS-1:0] u3_15;
  logic [C4_BITS-1:0] u4_15;
  logic [C1_BITS-1:0] v1_15;
  logic [C2_BITS-1:0] v2_15;
  logic [C3_BITS-1:0] v3_15;

  jpp_fp_mul #(.A_WIDTH(32), .B_WIDTH(24), .OUT_WIDTH(32)) u_t1 (.clk(lane_clk), .load(1'b1), .a(c1), .b(v), .product(t1_15));
  jpp_fp_mul #(.A_WIDTH(28), .B_WIDTH(24), .OUT_WIDTH(28)) u_t2 (.clk(lane_clk), .load(1'b1), .a(c2), .b(a), .product(t2_15));
  jpp_fp_mul #(.A_WIDTH(24), .B_WIDTH(24), .OUT_WIDTH(24)) u_t3 (.clk(lane_clk), .load(1'b1), .a(c3), .b(j), .product(t3_15));
  jpp_fp_mul #(.A_WIDTH(24), .B_WIDTH(20), .OUT_WIDTH(20)) u_t4 (.clk(lane_clk), .load(1'b1), .a(s), .b(c4), .product(t4_15));
  jpp_fp_mul #(.A_WIDTH(24), .B_WIDTH(16), .OUT_WIDTH(16)) u_t5 (.clk(lane_clk), .load(1'b1), .a(c), .b(c5), .product(t5_15));

  jpp_fp_mul #(.A_WIDTH(32), .B_WIDTH(24), .OUT_WIDTH(32)) u_u1 (.clk(lane_clk), .load(1'b1), .a(c1), .b(a), .product(u1_15));
  jpp_fp_mul #(.A_WIDTH(28), .B_WIDTH(24), .OUT_WIDTH(28)) u_u2 (.clk(lane_clk), .load(1'b1), .a(c2), .b(j), .product(u2_15));
  jpp_fp_mul #(.A_WIDTH(24), .B_WIDTH(24), .OUT_WIDTH(24)) u_u3 (.clk(lane_clk), .load(1'b1), .a(c3), .b(s), .product(u3_15));
  jpp_fp_mul #(.A_WIDTH(24), .B_WIDTH(20), .OUT_WIDTH(20)) u_u4 (.clk(lane_clk), .load(1'b1), .a(c), .b(c4), .product(u4_15));

  jpp_fp_mul #(.A_WIDTH(32), .B_WIDTH(24), .OUT_WIDTH(32)) u_v1 (.clk(lane_clk), .load(1'b1), .a(c1), .b(j), .product(v1_15));
  jpp_fp_mul #(.A_WIDTH(28), .B_WIDTH(24), .OUT_WIDTH(28)) u_v2 (.clk(lane_clk), .load(1'b1), .a(c2), .b(s), .product(v2_15));
  jpp_fp_mul #(.A_WIDTH(24), .B_WIDTH(24), .OUT_WIDTH(24)) u_v3 (.clk(lane_clk), .load(1'b1), .a(c3), .b(c), .product(v3_15));

  // sum level 1, with narrower mantissas widened at the bottom
  logic [C1_BITS-1:0] t23_17;
  logic [C1_BITS-1:0] t45_17;
  logic [C1_BITS-1:0] u12_17;
  logic [C1_BITS-1:0] u34_17;
  logic [C1_BITS-1:0] v23_17;

  jpp_fp_add u_t23 (.clk(lane_clk), .x({t2_15, 4'h0}), .y({t3_15, 8'h00}), .sum(t23_17));
  jpp_fp_add u_t45 (.clk(lane_clk), .x({t4_15, 12'h000}), .y({t5_15, 16'h0000}), .sum(t45_17));
  jpp_fp_add u_u12 (.clk(lane_clk), .x(u1_15), .y({u2_15, 4'h0}), .sum(u12_17));
  jpp_fp_add u_u34 (.clk(lane_clk), .x({u3_15, 8'h00}), .y({u4_15, 12'h000}), .sum(u34_17));
  jpp_fp_add u_v23 (.clk(lane_clk), .x({v2_15, 4'h0}), .y({v3_15, 8'h00}), .sum(v23_17));

  logic [C1_BITS-1:0] t1_at [16:19];
  logic [C1_BITS-1:0] v1_at [16:17];

  always_ff @(posedge lane_clk) begin
    t1_at[16] <= t1_15;
    t1_at[17] <= t1_at[16];
    t1_at[18] <= t1_at[17];
    t1_at[19] <= t1_at[18];
    v1_at[16] <= v1_15;
    v1_at[17] <= v1_at[16];
  end

  // sum level 2
  logic [C1_BITS-1:0] t2345_19;
  logic [C1_BITS-1:0] u1234_19;
  logic [C1_BITS-1:0] v123_19;

  jpp_fp_add u_t2345 (.clk(lane_clk), .x(t23_17), .y(t45_17), .sum(t2345_19));
  jpp_fp_add u_u1234 (.clk(lane_clk), .x(u12_17), .y(u34_17), .sum(u1234_19));
  jpp_fp_add u_v123 (.clk(lane_clk), .x(v1_at[17]), .y(v23_17), .sum(v123_19));

  // sum level 3
  logic [C1_BITS-1:0] position_sum_21;
  logic [C1_BITS-1:0] velocity_sum_21;
  logic [C1_BITS-1:0] acceleration_sum_21;

  jpp_fp_add u_position (.clk(lane_clk), .x(t1_at[19]), .y(t2345_19), .sum(position_sum_21));
  jpp_fp_add u_velocity (.clk(lane_clk), .x({velocity_19, 8'h00}), .y(u1234_19), .sum(velocity_sum_21));
  jpp_fp_add u_acceleration (.clk(lane_clk), .x({acceleration_19, 8'h00}), .y(v123_19), .sum(acceleration_sum_21));

  // results
  logic [31:0] velocity_22;
  logic [31:0] acceleration_22;

  jpp_position_step u_position_step (
    .clk(lane_clk),
    .increment(position_sum_21),
    .position(position_at[21]),
    .invalid(velocity_invalid_at[21]),
    .result(result_position)
  );

  jpp_fp_pack u_velocity_pack (.clk(lane_clk), .value(velocity_sum_21), .bits(velocity_22));
  jpp_fp_pack u_acceleration_pack (.clk(lane_clk), .value(acceleration_sum_21), .bits(acceleration_22));

  always_ff @(posedge lane_clk) begin
    result_velocity <= velocity_invalid_at[22] ? FP32_NAN : velocity_22;
    result_acceleration <= acceleration_invalid_at[22] ? FP32_NAN : acceleration_22;
  end

  // jerk sum j + (J1 + J2), final revision only
  if (jpp_revision_pkg::JERK) begin : g_jerk
    logic [C1_BITS-1:0] j1_15;
    logic [C2_BITS-1:0] j2_15;
    logic [C1_BITS-1:0] j12_17;
    logic [31:0] jerk_at [14:16];
    logic [E+25:0] jerk_17;
    logic jerk_invalid_at [14:22];
    logic [C1_BITS-1:0] jerk_sum_19;
    logic [C1_BITS-1:0] jerk_sum_20;
    logic [C1_BITS-1:0] jerk_sum_21;
    logic [31:0] jerk_22;

    jpp_fp_mul #(.A_WIDTH(32), .B_WIDTH(24), .OUT_WIDTH(32)) u_j1 (.clk(lane_clk), .load(1'b1), .a(c1), .b(s), .product(j1_15));
    jpp_fp_mul #(.A_WIDTH(28), .B_WIDTH(24), .OUT_WIDTH(28)) u_j2 (.clk(lane_clk), .load(1'b1), .a(c2), .b(c), .product(j2_15));

    jpp_fp_add u_j12 (.clk(lane_clk), .x(j1_15), .y({j2_15, 4'h0}), .sum(j12_17));
    jpp_fp_add u_jerk (.clk(lane_clk), .x({jerk_17, 8'h00}), .y(j12_17), .sum(jerk_sum_19));

    always_ff @(posedge lane_clk) begin
      jerk_at[14] <= jerk_13;
      jerk_invalid_at[14] <= non_finite(jerk_13) | non_finite(snap_13) | non_finite(crackle_13);
      for (int cycle = 15; cycle <= 16; cycle++) begin
        jerk_at[cycle] <= jerk_at[cycle-1];
      end
      jerk_17 <= decode(jerk_at[16]);
      for (int cycle = 15; cycle <= 22; cycle++) begin
        jerk_invalid_at[cycle] <= jerk_invalid_at[cycle-1];
      end
      jerk_sum_20 <= jerk_sum_19;
      jerk_sum_21 <= jerk_sum_20;
      result_jerk <= jerk_invalid_at[22] ? FP32_NAN : jerk_22;
    end

    jpp_fp_pack u_jerk_pack (.clk(lane_clk), .value(jerk_sum_21), .bits(jerk_22));
  end else begin : g_no_jerk
    assign result_jerk = '0;
  end

  // protocol
  record_spacing: assert property (@(posedge clk) disable iff (!core_reset_n) record_valid |-> !arrival[4] && !arrival[5]);
  coefficient_timing: assert property (@(posedge clk) disable iff (!core_reset_n) coefficient_valid == read_y);

endmodule
