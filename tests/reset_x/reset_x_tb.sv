// Reset from an all-X start: the control outputs must be known after the reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.9375;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam int CONTROL_BITS = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         ctrl_clk_en = 1'b1;
  logic         refill_valid = 1'b0;
  logic         refill_ready;
  logic [10:0]  refill_index = '0;
  logic [255:0] refill_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_time = '0;
  logic [8:0]   req_first = '0;
  logic [8:0]   req_last = '0;
  logic         pred_valid;
  logic [511:0] pred_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  jpp_slice dut (.*);

  // control outputs, in the order of the names below. scan_out follows the
  // last flop of each chain and is not specified in functional operation.
  wire [CONTROL_BITS-1:0] control = {req_ready, refill_ready, pred_valid, axi_awready, axi_wready,
                                     axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp};

  string names [CONTROL_BITS];

  initial begin
    names[0] = "axi_rresp[0]";
    names[1] = "axi_rresp[1]";
    names[2] = "axi_bresp[0]";
    names[3] = "axi_bresp[1]";
    names[4] = "axi_rvalid";
    names[5] = "axi_bvalid";
    names[6] = "axi_arready";
    names[7] = "axi_wready";
    names[8] = "axi_awready";
    names[9] = "pred_valid";
    names[10] = "refill_ready";
    names[11] = "req_ready";
  end

  int cycle = 0;
  int unknown_samples = 0;
  int first_bad_cycle [CONTROL_BITS];
  bit unknown_start = 1'b0;

  // Inputs change a quarter period after each rising edge, and the outputs are
  // sampled a quarter period before the next one.
  initial begin
    for (int index = 0; index < CONTROL_BITS; index++) first_bad_cycle[index] = -1;
    #(PERIOD_NS / 4.0);
    unknown_start = $isunknown({control, pred_data});
    #(PERIOD_NS / 4.0);
    forever begin
      clk = 1'b1;
      cycle++;
      #(PERIOD_NS / 4.0);
      ctrl_clk_en = ~ctrl_clk_en;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
      end
      #(PERIOD_NS / 4.0) clk = 1'b0;
      #(PERIOD_NS / 4.0);
      if (cycle > RESET_CYCLES) begin
        for (int index = 0; index < CONTROL_BITS; index++) begin
          if ($isunknown(control[index])) begin
            unknown_samples++;
            if (first_bad_cycle[index] < 0) first_bad_cycle[index] = cycle;
          end
        end
      end
      if (cycle == RESET_CYCLES + CHECK_CYCLES) finish_run();
      #(PERIOD_NS / 4.0);
    end
  end

  function automatic int unknown_data_bits();
    int count = 0;
    for (int index = 0; index < 512; index++) count += $isunknown(pred_data[index]);
    for (int index = 0; index < 32; index++) count += $isunknown(axi_rdata[index]);
    return count;
  endfunction

  task automatic finish_run();
    int bad_outputs = 0;
    for (int index = CONTROL_BITS - 1; index >= 0; index--) begin
      if (first_bad_cycle[index] >= 0) begin
        bad_outputs++;
        $display("RESET_X unknown %s from cycle %0d", names[index], first_bad_cycle[index]);
      end
    end
    $display("RESET_X bits=%0d cycles=%0d reset_cycles=%0d unknown_bits=%0d unknown_samples=%0d unknown_data_bits=%0d",
             CONTROL_BITS, CHECK_CYCLES, RESET_CYCLES, bad_outputs, unknown_samples, unknown_data_bits());
    // A start with every output known means the simulator did not start from X.
    if (!unknown_start) $error("no output was unknown before the first edge");
    else if (bad_outputs != 0) $error("%0d control output bits unknown after the reset", bad_outputs);
    else $display("RESET_X PASS");
    $finish;
  endtask

endmodule
