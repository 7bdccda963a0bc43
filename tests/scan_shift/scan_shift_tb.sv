// Shift of a known pattern through every scan chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic         ctrl_clk_en = 1'b0;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  jpp_slice dut (.*);

  // chain lengths, patterns, expected outputs and the flop checks, from the chain list
  `include "scan_expect.svh"

  int flop_errors = 0;
  int failed_chains = 0;
  int out_errors [CHAINS];
  int end_errors [CHAINS];
  int first_out_error [CHAINS];

  function automatic void check_flop(int chain, int position, logic value, logic expected);
    if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= REPORT_LIMIT)
        $display("SCAN flop chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
    end
  endfunction

  // Inputs change a quarter period after each rising edge and the outputs are
  // sampled a quarter period before the next one. The edge of cycle t shifts
  // in bit t - 1 of each pattern.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      end_errors[chain] = 0;
      first_out_error[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = PATTERN[chain][0];
    #(PERIOD_NS / 2.0);
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      clk = 1'b1;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < SHIFT_CYCLES) scan_in[chain] = PATTERN[chain][cycle];
      #(PERIOD_NS / 4.0) clk = 1'b0;
      #(PERIOD_NS / 4.0);
      if (cycle == FILL_CYCLES) check_flops();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (KNOWN_OUT[chain][cycle - 1] && scan_out[chain] !== EXPECTED_OUT[chain][cycle - 1]) begin
          out_errors[chain]++;
          if (first_out_error[chain] < 0) first_out_error[chain] = cycle;
        end
        if (!$isunknown(chain_end[chain]) && scan_out[chain] !== chain_end[chain]) end_errors[chain]++;
      end
      #(PERIOD_NS / 4.0);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d out_errors %0d first_error_cycle %0d end_errors %0d",
               chain, CHAIN_LENGTH[chain], out_errors[chain], first_out_error[chain], end_errors[chain]);
      if (out_errors[chain] != 0 || end_errors[chain] != 0) failed_chains++;
    end
    $display("SCAN chains=%0d flops=%0d flop_errors=%0d failed_chains=%0d cycles=%0d",
             CHAINS, FLOPS, flop_errors, failed_chains, SHIFT_CYCLES);
    if (flop_errors != 0 || failed_chains != 0) $error("scan shift found %0d flop errors and %0d failed chains",
                                                       flop_errors, failed_chains);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
