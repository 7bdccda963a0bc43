// Net activity of the flat netlist under the slice testbench, for the power check
module activity_dump;

  string file_name;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(1, jpp_slice_tb.dut);
    end
  end

endmodule
