// Unit bench of jpp_taylor_lane. Each record is followed ten cycles later
// by its coefficients, held for three cycles as the step unit holds them;
// at all other times record and coefficients carry noise. The gated clock
// is forced open at random as the top does when software clears the gate.
module tb_taylor_lane;

  import jpp_pkg::*;

  localparam int COEFFICIENT_DELAY = 10;
  localparam int RESULT_DELAY = 20;

  logic clk = 1'b0;
  logic core_reset_n;
  logic record_valid;
  logic [RECORD_BITS-1:0] record;
  logic coefficient_valid;
  logic [COEFFICIENT_BITS-1:0] coefficients;
  logic result_valid;
  logic [1:0] result_dimension;
  logic [63:0] result_position;
  logic [31:0] result_velocity;
  logic [31:0] result_acceleration;
  logic [31:0] result_jerk;
  logic [31:0] result_mass;
  logic lane_clock_enable;
  logic busy;

  always #5 clk = ~clk;

  // clock gate as in the top
  logic force_open;
  logic gate_open;
  logic lane_clk;

  always_latch begin
    if (!clk) begin
      gate_open = lane_clock_enable | force_open | ~core_reset_n;
    end
  end

  assign lane_clk = clk & gate_open;

  jpp_taylor_lane dut (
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
    .busy(busy)
  );

  typedef struct {
    logic [RECORD_BITS-1:0] record;
    logic [COEFFICIENT_BITS-1:0] coefficients;
    int gap;
    logic [63:0] position [3];
    logic [31:0] velocity [3];
    logic [31:0] acceleration [3];
    logic [31:0] jerk [3];
    logic [31:0] mass;
  } vector_t;

  vector_t vectors [$];
  int coefficient_due [$];
  int coefficient_index [$];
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

  function automatic logic [COEFFICIENT_BITS-1:0] noise_coefficients();
    logic [COEFFICIENT_BITS-1:0] noise;
    for (int i = 0; i < COEFFICIENT_BITS; i++) begin
      noise[i] = 1'($urandom);
    end
    return noise;
  endfunction

  task automatic check_result(int cycle, int index, int dimension);
    vector_t v;
    v = vectors[index];
    if (result_dimension !== 2'(dimension)
        || result_position !== v.position[dimension]
        || result_velocity !== v.velocity[dimension]
        || result_acceleration !== v.acceleration[dimension]
        || result_jerk !== v.jerk[dimension]
        || (dimension == 0 && result_mass !== v.mass)) begin
      fail($sformatf("cycle %0d, record %0d, dimension %0d: got %0d %h %h %h %h %h, expected %h %h %h %h %h",
                     cycle, index, dimension, result_dimension, result_position, result_velocity,
                     result_acceleration, result_jerk, result_mass, v.position[dimension],
                     v.velocity[dimension], v.acceleration[dimension], v.jerk[dimension], v.mass));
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
    int last_issue;
    int hold_until;
    int holding;

    if (!$value$plusargs("label=%s", label)) begin
      label = "taylor_lane";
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
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", v.record, v.coefficients, v.gap,
                   v.position[0], v.velocity[0], v.acceleration[0], v.jerk[0],
                   v.position[1], v.velocity[1], v.acceleration[1], v.jerk[1],
                   v.position[2], v.velocity[2], v.acceleration[2], v.jerk[2], v.mass) == 16) begin
      vectors.push_back(v);
    end
    if (!$feof(file) || vectors.size() == 0) begin
      $fatal(1, "unreadable vector line %0d in %s", vectors.size() + 1, path);
    end
    $fclose(file);

    core_reset_n = 1'b0;
    record_valid = 1'b0;
    coefficient_valid = 1'b0;
    force_open = 1'b0;
    repeat (4) @(negedge clk);
    core_reset_n = 1'b1;

    next = 3;
    sent = 0;
    last_issue = -100;
    hold_until = -1;
    holding = 0;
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
      if (cycle > last_issue && cycle <= last_issue + RESULT_DELAY + 2 && !busy) begin
        fail($sformatf("cycle %0d: busy low with a record inside", cycle));
      end
      if (sent == vectors.size() && result_due.size() == 0 && cycle > last_issue + RESULT_DELAY + 2 && busy) begin
        fail($sformatf("cycle %0d: busy high when idle", cycle));
      end

      // inputs of this cycle
      force_open = $urandom_range(99) < force_share;
      if (sent < vectors.size() && cycle == next) begin
        record_valid = 1'b1;
        record = vectors[sent].record;
        coefficient_due.push_back(cycle + COEFFICIENT_DELAY);
        coefficient_index.push_back(sent);
        result_due.push_back(cycle + RESULT_DELAY);
        result_index.push_back(sent);
        last_issue = cycle;
        next = cycle + vectors[sent].gap;
        sent++;
      end else begin
        record_valid = 1'b0;
        record = noise_record();
      end
      if (coefficient_due.size() != 0 && coefficient_due[0] == cycle) begin
        coefficient_valid = 1'b1;
        holding = coefficient_index.pop_front();
        coefficient_due.pop_front();
        coefficients = vectors[holding].coefficients;
        hold_until = cycle + 2;
      end else begin
        coefficient_valid = 1'b0;
        coefficients = cycle <= hold_until ? vectors[holding].coefficients : noise_coefficients();
      end
    end

    repeat (4) begin
      @(negedge clk);
      if (busy || result_valid) begin
        fail("lane not idle at the end");
      end
    end

    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0) begin
      $fatal(1, "taylor_lane failed");
    end
    $finish;
  end

endmodule
