// Unit bench of jpp_fp_mul, built once for each shape the design uses. The
// output register is held now and then to check the load input. HALVINGS is
// the exponent adjustment with its sign turned, for command lines.
module tb_fp_mul #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 24,
  parameter int OUT_WIDTH = 32,
  parameter int HALVINGS = 0
);

  localparam int E = jpp_pkg::EXPONENT_BITS;
  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic load;
  logic [A_WIDTH+E+1:0] a;
  logic [B_WIDTH+E+1:0] b;
  logic [OUT_WIDTH+E+1:0] product;

  always #5 clk = ~clk;

  jpp_fp_mul #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH),
    .OUT_WIDTH(OUT_WIDTH),
    .EXPONENT_ADJUST(-HALVINGS)
  ) dut (
    .clk(clk),
    .load(load),
    .a(a),
    .b(b),
    .product(product)
  );

  logic [A_WIDTH+E+1:0] as [$];
  logic [B_WIDTH+E+1:0] bs [$];
  logic [OUT_WIDTH+E+1:0] expected [$];
  logic loads [$];
  int passed = 0;
  int failed = 0;

  initial begin
    string label;
    string path;
    int file;
    logic [A_WIDTH+E+1:0] a_word;
    logic [B_WIDTH+E+1:0] b_word;
    logic [OUT_WIDTH+E+1:0] product_word;
    logic [OUT_WIDTH+E+1:0] holding;
    logic holding_known;

    if (!$value$plusargs("label=%s", label)) begin
      label = $sformatf("fp_mul_%0d_%0d_%0d_%0d", A_WIDTH, B_WIDTH, OUT_WIDTH, HALVINGS);
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", a_word, b_word, product_word) == 3) begin
      as.push_back(a_word);
      bs.push_back(b_word);
      expected.push_back(product_word);
    end
    if (!$feof(file) || expected.size() == 0) begin
      $fatal(1, "unreadable vector line %0d in %s", expected.size() + 1, path);
    end
    $fclose(file);

    holding_known = 1'b0;
    for (int i = 0; i < as.size() + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY && loads[i-1]) begin
        holding = expected[i-LATENCY];
        holding_known = 1'b1;
      end
      if (holding_known) begin
        if (product === holding) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("cycle %0d: product %h, expected %h", i, product, holding);
          end
        end
      end
      if (i < as.size()) begin
        a = as[i];
        b = bs[i];
      end
      load = $urandom_range(9) != 0;
      loads.push_back(load);
    end

    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp_mul failed");
    end
    $finish;
  end

endmodule
