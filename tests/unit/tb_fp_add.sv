// Unit bench of jpp_fp_add: one vector a cycle against the reference model
module tb_fp_add;

  localparam int WIDTH = 32;
  localparam int FLOAT_BITS = WIDTH + jpp_pkg::EXPONENT_BITS + 2;
  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic [FLOAT_BITS-1:0] x;
  logic [FLOAT_BITS-1:0] y;
  logic [FLOAT_BITS-1:0] sum;

  always #5 clk = ~clk;

  jpp_fp_add #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .x(x),
    .y(y),
    .sum(sum)
  );

  logic [FLOAT_BITS-1:0] xs [$];
  logic [FLOAT_BITS-1:0] ys [$];
  logic [FLOAT_BITS-1:0] expected [$];
  int passed = 0;
  int failed = 0;

  initial begin
    string label;
    string path;
    int file;
    logic [FLOAT_BITS-1:0] x_word;
    logic [FLOAT_BITS-1:0] y_word;
    logic [FLOAT_BITS-1:0] sum_word;

    if (!$value$plusargs("label=%s", label)) begin
      label = "fp_add";
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", x_word, y_word, sum_word) == 3) begin
      xs.push_back(x_word);
      ys.push_back(y_word);
      expected.push_back(sum_word);
    end
    if (!$feof(file) || expected.size() == 0) begin
      $fatal(1, "unreadable vector line %0d in %s", expected.size() + 1, path);
    end
    $fclose(file);

    for (int i = 0; i < xs.size() + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY) begin
        if (sum === expected[i-LATENCY]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: %h + %h gave %h, expected %h", i - LATENCY, xs[i-LATENCY], ys[i-LATENCY], sum, expected[i-LATENCY]);
          end
        end
      end
      if (i < xs.size()) begin
        x = xs[i];
        y = ys[i];
      end
    end

    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp_add failed");
    end
    $finish;
  end

endmodule
