// Step unit and Taylor lane wired as in the top, checked record by record
// against the predicted record of the reference model
module tb_arith;

  import jpp_pkg::*;

  localparam int RESULT_DELAY = 20;

  logic clk = 1'b0;
  logic core_reset_n;
  logic record_valid;
  logic [RECORD_BITS-1:0] record;
  logic [63:0] record_time;
  logic signed [7:0] record_time_base;
  logic coefficient_valid;
  logic [COEFFICIENT_BITS-1:0] coefficients;
  logic step_clock_enable;
  logic step_busy;
  logic result_valid;
  logic [1:0] result_dimension;
  logic [63:0] result_position;
  logic [31:0] result_velocity;
  logic [31:0] result_acceleration;
  logic [31:0] result_jerk;
  logic [31:0] result_mass;
  logic lane_clock_enable;
  logic lane_busy;

  always #5 clk = ~clk;

  // clock gates as in the top
  logic force_open;
  logic step_open;
  logic lane_open;
  logic step_clk;
  logic lane_clk;

  always_latch begin
    if (!clk) begin
      step_open = step_clock_enable | force_open | ~core_reset_n;
      lane_open = lane_clock_enable | force_open | ~core_reset_n;
    end
  end

  assign step_clk = clk & step_open;
  assign lane_clk = clk & lane_open;

  jpp_step_unit u_step_unit (
    .clk(clk),
    .step_clk(step_clk),
    .core_reset_n(core_reset_n),
    .record_valid(record_valid),
    .record_time(record_time),
    .record_time_base(record_time_base),
    .particle_time({record[2*THIRD_BITS+EXTRA_LSB +: 32], record[THIRD_BITS+EXTRA_LSB +: 32]}),
    .coefficient_valid(coefficient_valid),
    .coefficients(coefficients),
    .step_clock_enable(step_clock_enable),
    .busy(step_busy)
  );

  jpp_taylor_lane u_taylor_lane (
    .clk(clk),
    .lane_clk(lane_clk),
    .core_reset_n(core_reset_n),
    .record_valid(record_valid),
    .record(record),
    .coefficient_valid(coefficient_valid),
    .coefficients(coefficients),
    .result_valid(result_valid),
    .result_dimension(result_dimension),
    .result_position(result_position),
    .result_velocity(result_velocity),
    .result_acceleration(result_acceleration),
    .result_jerk(result_jerk),
    .result_mass(result_mass),
    .lane_clock_enable(lane_clock_enable),
    .busy(lane_busy)
  );

  typedef struct {
    logic [RECORD_BITS-1:0] record;
    logic [63:0] t_sys;
    logic [7:0] time_base;
    int gap;
    logic [PRED_BITS-1:0] pred;
  } vector_t;

  vector_t vectors [$];
  int result_due [$];
  int result_index [$];
  int passed = 0;
  int failed = 0;

  task automatic fail(string message);
    failed++;
    if (failed <= 10) begin
      $display("%s", message);
    end
  endtask

  function automatic logic [RECORD_BITS-1:0] noise_record();
    logic [RECORD_BITS-1:0] noise;
    for (int i = 0; i < RECORD_BITS / 32; i++) begin
      noise[32*i +: 32] = $urandom;
    end
    return noise;
  endfunction

  // the fields of one dimension as the output assembler places them
  task automatic check_result(int cycle, int index, int dimension);
    logic [PRED_BITS-1:0] pred;
    logic [63:0] position;
    logic [31:0] velocity;
    logic [31:0] acceleration;
    logic [31:0] jerk;
    pred = vectors[index].pred;
    position = pred[PRED_POSITION_LSB + 64*dimension +: 64];
    velocity = pred[PRED_VELOCITY_LSB + 32*dimension +: 32];
    acceleration = pred[PRED_ACCELERATION_LSB + 32*dimension +: 32];
    jerk = pred[PRED_JERK_LSB + 32*dimension +: 32];
    if (result_dimension !== 2'(dimension)
        || result_position !== position
        || result_velocity !== velocity
        || result_acceleration !== acceleration
        || result_jerk !== jerk
        || (dimension == 0 && result_mass !== pred[PRED_MASS_LSB +: 32])) begin
      fail($sformatf("cycle %0d, record %0d, dimension %0d: got %h %h %h %h, expected %h %h %h %h",
                     cycle, index, dimension, result_position, result_velocity, result_acceleration,
                     result_jerk, position, velocity, acceleration, jerk));
    end else begin
      passed++;
    end
  endtask

  initial begin
    string label;
    string path;
    int file;
    int force_share;
    vector_t v;
    int next;
    int sent;

    if (!$value$plusargs("label=%s", label)) begin
      label = "arith";
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    if (!$value$plusargs("force_share=%d", force_share)) begin
      force_share = 25;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h\n", v.record, v.t_sys, v.time_base, v.gap, v.pred) == 5) begin
      vectors.push_back(v);
    end
    if (!$feof(file) || vectors.size() == 0) begin
      $fatal(1, "unreadable vector line %0d in %s", vectors.size() + 1, path);
    end
    $fclose(file);

    core_reset_n = 1'b0;
    record_valid = 1'b0;
    force_open = 1'b0;
    repeat (4) @(negedge clk);
    core_reset_n = 1'b1;

    next = 3;
    sent = 0;
    for (int cycle = 0; sent < vectors.size() || result_due.size() != 0; cycle++) begin
      @(negedge clk);

      // outputs of this cycle
      if (result_due.size() != 0 && result_due[0] <= cycle) begin
        if (!result_valid) begin
          fail($sformatf("cycle %0d: result_valid missing", cycle));
        end else begin
          check_result(cycle, result_index[0], cycle - result_due[0]);
        end
        if (cycle - result_due[0] == 2) begin
          result_due.pop_front();
          result_index.pop_front();
        end
      end else if (result_valid) begin
        fail($sformatf("cycle %0d: result_valid out of turn", cycle));
      end

      // inputs of this cycle
      force_open = $urandom_range(99) < force_share;
      if (sent < vectors.size() && cycle == next) begin
        record_valid = 1'b1;
        record = vectors[sent].record;
        record_time = vectors[sent].t_sys;
        record_time_base = vectors[sent].time_base;
        result_due.push_back(cycle + RESULT_DELAY);
        result_index.push_back(sent);
        next = cycle + vectors[sent].gap;
        sent++;
      end else begin
        record_valid = 1'b0;
        record = noise_record();
        record_time = {$urandom, $urandom};
        record_time_base = 8'($urandom);
      end
    end

    repeat (4) begin
      @(negedge clk);
      if (step_busy || lane_busy || result_valid) begin
        fail("units not idle at the end");
      end
    end

    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0) begin
      $fatal(1, "arith failed");
    end
    $finish;
  end

endmodule
