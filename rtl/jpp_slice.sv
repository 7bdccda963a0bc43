// Hermite j-particle predictor slice. The loader fills a record store of
// ENTRIES records over the refill port, and each predict request streams one
// predicted record every three core cycles on the pred port. The AXI4-Lite
// registers run on the control clock, the core clock gated in every other cycle.
module jpp_slice #(
  parameter int ENTRIES = 384
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,
  input  logic         ctrl_clk_en,

  // refill
  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [10:0]  refill_index,
  input  logic [255:0] refill_data,

  // predict request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_time,
  input  logic [8:0]   req_first,
  input  logic [8:0]   req_last,

  // predicted record
  output logic         pred_valid,
  output logic [511:0] pred_data,

  // AXI4-Lite, control clock
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import jpp_pkg::*;

  logic ctrl_clk;
  logic core_reset_n;
  logic ctrl_reset_n;

  logic store_clk;
  logic refill_clk;
  logic step_clk;
  logic lane_clk;
  logic output_clk;

  logic store_clock_enable;
  logic refill_clock_enable;
  logic step_clock_enable;
  logic lane_clock_enable;
  logic output_clock_enable;

  logic [COUNT_BITS-1:0] resident_count;
  logic signed [7:0] time_base;
  logic [GATE_COUNT-1:0] gate_enable;
  logic status_clear_strobe;
  logic [1:0] status_clear_bits;
  logic [1:0] sticky_error;
  logic busy;

  logic read_next;
  logic [ENTRY_BITS-1:0] read_next_entry;
  logic record_valid;
  logic [63:0] record_time;
  logic signed [7:0] record_time_base;
  logic range_error;
  logic [ENTRY_BITS-1:0] range_first;
  logic [ENTRY_BITS-1:0] range_last;
  logic [31:0] range_report;
  logic sequencer_busy;

  logic write_request;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [1:0] write_third;
  logic [THIRD_BITS-1:0] write_data;
  logic write_grant;
  logic refill_error;
  logic writer_busy;

  logic [RECORD_BITS-1:0] record;

  logic coefficient_valid;
  logic [COEFFICIENT_BITS-1:0] coefficients;
  logic step_busy;

  logic result_valid;
  logic [1:0] result_dimension;
  logic [63:0] result_position;
  logic [31:0] result_velocity;
  logic [31:0] result_acceleration;
  logic [31:0] result_jerk;
  logic [31:0] result_mass;
  logic lane_busy;
  logic output_busy;

  // resets and clocks
  jpp_reset_stage u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_n)
  );

  jpp_reset_stage u_ctrl_reset (
    .clk(ctrl_clk),
    .reset_in_n(ctrl_rst_n),
    .reset_out_n(ctrl_reset_n)
  );

  jpp_ctrl_clock u_ctrl_clock (
    .clk(clk),
    .ctrl_clk_en(ctrl_clk_en),
    .scan_en(scan_en),
    .ctrl_clk(ctrl_clk)
  );

  // A gate enable bit of 0 forces its clock on, and every gate is open while
  // the core reset is active, so that the reset reaches the flops behind it.
  jpp_clock_gate u_store_gate (
    .clk(clk),
    .enable(store_clock_enable | ~gate_enable[GATE_STORE] | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  jpp_clock_gate u_refill_gate (
    .clk(clk),
    .enable(refill_clock_enable | ~gate_enable[GATE_REFILL] | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(refill_clk)
  );

  jpp_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_clock_enable | ~gate_enable[GATE_STEP] | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  jpp_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_clock_enable | ~gate_enable[GATE_LANE] | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  jpp_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_clock_enable | ~gate_enable[GATE_OUTPUT] | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // control registers
  jpp_control_regs #(
    .ENTRIES(ENTRIES)
  ) u_control_regs (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_reset_n(ctrl_reset_n),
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
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .resident_count(resident_count),
    .time_base(time_base),
    .gate_enable(gate_enable),
    .status_clear_strobe(status_clear_strobe),
    .status_clear_bits(status_clear_bits),
    .busy(busy),
    .core_in_reset(~core_reset_n),
    .sticky_error(sticky_error),
    .range_report(range_report)
  );

  jpp_status u_status (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ctrl_clk_en(ctrl_clk_en),
    .range_error(range_error),
    .range_first(range_first),
    .range_last(range_last),
    .refill_error(refill_error),
    .busy_in(sequencer_busy | writer_busy | step_busy | lane_busy | output_busy),
    .status_clear_strobe(status_clear_strobe),
    .status_clear_bits(status_clear_bits),
    .sticky_error(sticky_error),
    .range_report(range_report),
    .busy(busy)
  );

  // request path
  jpp_request_sequencer #(
    .ENTRIES(ENTRIES)
  ) u_request_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .core_reset_n(core_reset_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_time(req_time),
    .req_first(req_first),
    .req_last(req_last),
    .resident_count(resident_count),
    .time_base(time_base),
    .read_next(read_next),
    .read_next_entry(read_next_entry),
    .record_valid(record_valid),
    .record_time(record_time),
    .record_time_base(record_time_base),
    .range_error(range_error),
    .held_first(range_first),
    .held_last(range_last),
    .busy(sequencer_busy)
  );

  jpp_refill_writer #(
    .ENTRIES(ENTRIES)
  ) u_refill_writer (
    .clk(clk),
    .refill_clk(refill_clk),
    .rst_n(rst_n),
    .core_reset_n(core_reset_n),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_index(refill_index),
    .refill_data(refill_data),
    .write_request(write_request),
    .write_entry(write_entry),
    .write_third(write_third),
    .write_data(write_data),
    .write_grant(write_grant),
    .refill_error(refill_error),
    .refill_clock_enable(refill_clock_enable),
    .busy(writer_busy)
  );

  jpp_record_store #(
    .ENTRIES(ENTRIES)
  ) u_record_store (
    .clk(clk),
    .store_clk(store_clk),
    .refill_clk(refill_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .macro_gate_enable(gate_enable[GATE_MACRO]),
    .read_next(read_next),
    .read_next_entry(read_next_entry),
    .write_request(write_request),
    .write_entry(write_entry),
    .write_third(write_third),
    .write_data(write_data),
    .write_grant(write_grant),
    .record(record),
    .store_clock_enable(store_clock_enable)
  );

  // arithmetic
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

  jpp_output_assembler u_output_assembler (
    .clk(clk),
    .output_clk(output_clk),
    .core_reset_n(core_reset_n),
    .result_valid(result_valid),
    .result_dimension(result_dimension),
    .result_position(result_position),
    .result_velocity(result_velocity),
    .result_acceleration(result_acceleration),
    .result_jerk(result_jerk),
    .result_mass(result_mass),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .output_clock_enable(output_clock_enable),
    .busy(output_busy)
  );

  // scan chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
