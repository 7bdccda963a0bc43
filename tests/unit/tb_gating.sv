// Clock gating of the whole slice. While the slice is idle, each gated clock
// must stop when its GATE_ENABLE bit is set and run when it is clear. The
// outputs are the same either way, so only the gated clocks show it.
module tb_gating;

  localparam logic [11:0] GATE_ENABLE_ADDRESS = 12'h00C;
  localparam int GATES = 5;
  localparam int WINDOW = 64;
  localparam int SETTLE = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ctrl_clk_en = 1'b0;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_rvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic refill_ready;
  logic req_ready;
  logic pred_valid;
  logic [511:0] pred_data;
  logic [15:0] scan_out;

  always #5 clk = ~clk;

  // the control clock runs at half rate
  always @(posedge clk) begin
    ctrl_clk_en <= ~ctrl_clk_en;
  end

  jpp_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_clk_en(ctrl_clk_en),
    .refill_valid(1'b0),
    .refill_ready(refill_ready),
    .refill_index(11'd0),
    .refill_data(256'd0),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_time(64'd0),
    .req_first(9'd0),
    .req_last(9'd0),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // edges of each gated clock, in the order of the GATE_ENABLE bits
  int edges [GATES];
  logic counting = 1'b0;

  always @(posedge dut.store_clk) if (counting) edges[0]++;
  always @(posedge dut.refill_clk) if (counting) edges[1]++;
  always @(posedge dut.step_clk) if (counting) edges[2]++;
  always @(posedge dut.lane_clk) if (counting) edges[3]++;
  always @(posedge dut.output_clk) if (counting) edges[4]++;

  int passed = 0;
  int failed = 0;

  // The bench drives and samples on falling edges only. A control edge
  // follows a falling edge at which ctrl_clk_en is high.
  task automatic write_gates(logic [31:0] value);
    logic address_taken;
    logic data_taken;
    logic response_taken;
    @(negedge clk);
    axi_awaddr = GATE_ENABLE_ADDRESS;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (axi_bready) begin
      @(negedge clk);
      if (ctrl_clk_en) begin
        address_taken = axi_awvalid & axi_awready;
        data_taken = axi_wvalid & axi_wready;
        response_taken = axi_bvalid & axi_bready;
        @(negedge clk);
        if (address_taken) axi_awvalid = 1'b0;
        if (data_taken) axi_wvalid = 1'b0;
        if (response_taken) axi_bready = 1'b0;
      end
    end
  endtask

  // Each clock must give no edge in the window when its bit is set, and an
  // edge in every cycle when it is clear.
  task automatic check_window(logic [GATES-1:0] enabled, string label);
    repeat (SETTLE) @(posedge clk);
    @(negedge clk);
    for (int gate = 0; gate < GATES; gate++) edges[gate] = 0;
    counting = 1'b1;
    repeat (WINDOW) @(negedge clk);
    counting = 1'b0;
    for (int gate = 0; gate < GATES; gate++) begin
      int expected = enabled[gate] ? 0 : WINDOW;
      if (edges[gate] == expected) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: gate %0d gave %0d edges in %0d cycles, %0d expected",
                 label, gate, edges[gate], WINDOW, expected);
      end
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;

    check_window(5'h1F, "after reset");
    write_gates(32'h0);
    check_window(5'h00, "all clear");
    for (int gate = 0; gate < GATES; gate++) begin
      write_gates(32'h1F & ~(32'h1 << gate));
      check_window(5'h1F & ~(5'h1 << gate), $sformatf("bit %0d clear", gate));
    end
    write_gates(32'h1F);
    check_window(5'h1F, "all set again");

    $display("gating: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("gating: %0d windows failed", failed);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("gating: watchdog");
    $finish;
  end

endmodule
