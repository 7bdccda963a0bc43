// Collects the x, y and z results of a record into one predicted record
module jpp_output_assembler (
  input  logic                          clk,
  input  logic                          output_clk,
  input  logic                          core_reset_n,

  input  logic                          result_valid,
  input  logic [1:0]                    result_dimension,
  input  logic [63:0]                   result_position,
  input  logic [31:0]                   result_velocity,
  input  logic [31:0]                   result_acceleration,
  input  logic [31:0]                   result_jerk,
  input  logic [31:0]                   result_mass,

  output logic                          pred_valid,
  output logic [jpp_pkg::PRED_BITS-1:0] pred_data,
  output logic                          output_clock_enable,
  output logic                          busy
);

  import jpp_pkg::*;

  logic load_x;
  logic load_y;
  logic load_z;
  logic [63:0] x_position;
  logic [31:0] x_velocity;
  logic [31:0] x_acceleration;
  logic [31:0] x_mass;
  logic [63:0] y_position;
  logic [31:0] y_velocity;
  logic [31:0] y_acceleration;
  logic [PRED_JERK_LSB-1:0] pred_main;
  logic [PRED_BITS-PRED_JERK_LSB-1:0] pred_jerk;

  assign load_x = result_valid & (result_dimension == 2'd0);
  assign load_y = result_valid & (result_dimension == 2'd1);

  // A z result in the first cycle of a core reset must not reach pred_data,
  // because its pred_valid is lost to the reset.
  assign load_z = result_valid & (result_dimension == 2'd2) & core_reset_n;

  // staging
  always_ff @(posedge output_clk) begin
    if (load_x) begin
      x_position <= result_position;
      x_velocity <= result_velocity;
      x_acceleration <= result_acceleration;
      x_mass <= result_mass;
    end
    if (load_y) begin
      y_position <= result_position;
      y_velocity <= result_velocity;
      y_acceleration <= result_acceleration;
    end
  end

  // output record
  always_ff @(posedge output_clk) begin
    if (load_z) begin
      pred_main[PRED_POSITION_LSB +: 192] <= {result_position, y_position, x_position};
      pred_main[PRED_VELOCITY_LSB +: 96] <= {result_velocity, y_velocity, x_velocity};
      pred_main[PRED_ACCELERATION_LSB +: 96] <= {result_acceleration, y_acceleration, x_acceleration};
      pred_main[PRED_MASS_LSB +: 32] <= x_mass;
    end
  end

  if (jpp_revision_pkg::JERK) begin : jerk
    logic [31:0] x_jerk;
    logic [31:0] y_jerk;

    always_ff @(posedge output_clk) begin
      if (load_x) begin
        x_jerk <= result_jerk;
      end
      if (load_y) begin
        y_jerk <= result_jerk;
      end
      if (load_z) begin
        pred_jerk <= {result_jerk, y_jerk, x_jerk};
      end
    end
  end else begin : no_jerk
    logic unused_jerk;

    // the base revision carries no jerk
    assign unused_jerk = ^result_jerk;
    assign pred_jerk = '0;
  end

  assign pred_data = {pred_jerk, pred_main};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= load_z;
    end
  end

  assign output_clock_enable = result_valid;
  assign busy = result_valid | pred_valid;

endmodule
