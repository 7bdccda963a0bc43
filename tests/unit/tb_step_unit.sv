// Unit bench of jpp_step_unit. Records arrive at the gaps the vectors give,
// with noise on the inputs in every other cycle, and the gated clock is
// forced open at random as the top does when software clears the gate.
module tb_step_unit;

  import jpp_pkg::*;

  localparam int LATENCY = 10;
  localparam int HOLD = 2;

  logic clk = 1'b0;
  logic core_reset_n;
  logic record_valid;
  logic [63:0] record_time;
  logic signed [7:0] record_time_base;
  logic [63:0] particle_time;
  logic coefficient_valid;
  logic [COEFFICIENT_BITS-1:0] coefficients;
  logic step_clock_enable;
  logic busy;

  always #5 clk = ~clk;

  // clock gate as in the top
  logic force_open;
  logic gate_open;
  logic step_clk;

  always_latch begin
    if (!clk) begin
      gate_open = step_clock_enable | force_open | ~core_reset_n;
    end
  end

  assign step_clk = clk & gate_open;

  jpp_step_unit dut (
    .clk(clk),
    .step_clk(step_clk),
    .core_reset_n(core_reset_n),
    .record_valid(record_valid),
    .record_time(record_time),
    .record_time_base(record_time_base),
    .particle_time(particle_time),
    .coefficient_valid(coefficient_valid),
    .coefficients(coefficients),
    .step_clock_enable(step_clock_enable),
    .busy(busy)
  );

  typedef struct {
    logic [63:0] t_sys;
    logic [63:0] t_j;
    logic [7:0] time_base;
    int gap;
    logic [COEFFICIENT_BITS-1:0] coefficients;
  } vector_t;

  vector_t vectors [$];
  int due [$];
  logic [COEFFICIENT_BITS-1:0] expected [$];
  int passed = 0;
  int failed = 0;

  task automatic fail(string message);
    failed++;
    if (failed <= 10) begin
      $display("%s", message);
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
    logic [COEFFICIENT_BITS-1:0] held;

    if (!$value$plusargs("label=%s", label)) begin
      label = "step_unit";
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
    while ($fscanf(file, "%h %h %h %h %h\n", v.t_sys, v.t_j, v.time_base, v.gap, v.coefficients) == 5) begin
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
    last_issue = -100;
    hold_until = -1;
    for (int cycle = 0; sent < vectors.size() || due.size() != 0 || cycle <= hold_until + 4; cycle++) begin
      @(negedge clk);

      // outputs of this cycle
      if (coefficient_valid) begin
        if (due.size() == 0 || due[0] != cycle) begin
          fail($sformatf("cycle %0d: coefficient_valid out of turn", cycle));
        end else begin
          due.pop_front();
          held = expected.pop_front();
          hold_until = cycle + HOLD;
          if (coefficients === held) begin
            passed++;
          end else begin
            fail($sformatf("cycle %0d: coefficients %h, expected %h", cycle, coefficients, held));
          end
        end
      end else if (cycle <= hold_until && coefficients !== held) begin
        fail($sformatf("cycle %0d: coefficients not held", cycle));
      end else if (due.size() != 0 && due[0] <= cycle) begin
        fail($sformatf("cycle %0d: coefficient_valid missing", cycle));
        due.pop_front();
        expected.pop_front();
      end
      if (cycle > last_issue && cycle <= last_issue + LATENCY && !busy) begin
        fail($sformatf("cycle %0d: busy low with a record inside", cycle));
      end
      if (sent == vectors.size() && due.size() == 0 && cycle > last_issue + LATENCY && busy) begin
        fail($sformatf("cycle %0d: busy high when idle", cycle));
      end

      // inputs of this cycle
      force_open = $urandom_range(99) < force_share;
      if (sent < vectors.size() && cycle == next) begin
        v = vectors[sent];
        record_valid = 1'b1;
        record_time = v.t_sys;
        particle_time = v.t_j;
        record_time_base = v.time_base;
        due.push_back(cycle + LATENCY);
        expected.push_back(v.coefficients);
        last_issue = cycle;
        next = cycle + v.gap;
        sent++;
      end else begin
        record_valid = 1'b0;
        record_time = {$urandom, $urandom};
        particle_time = {$urandom, $urandom};
        record_time_base = 8'($urandom);
      end
    end

    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0) begin
      $fatal(1, "step_unit failed");
    end
    $finish;
  end

endmodule
