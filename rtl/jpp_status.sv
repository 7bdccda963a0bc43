// Sticky error bits and busy in the core domain
module jpp_status (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       ctrl_clk_en,

  input  logic       range_error,
  input  logic       refill_error,
  input  logic       busy_in,

  input  logic       status_clear_strobe,
  input  logic [1:0] status_clear_bits,

  output logic [1:0] sticky_error,
  output logic       busy
);

  logic ctrl_phase;
  logic [1:0] clear;

  // The clear strobe lasts one control cycle, two core cycles. ctrl_phase is
  // high only in the first core cycle after a control edge, so the clear acts
  // once and an error in the second cycle is kept.
  always_ff @(posedge clk) begin
    ctrl_phase <= ctrl_clk_en;
  end

  assign clear = status_clear_bits & {2{status_clear_strobe & ctrl_phase}};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sticky_error <= 2'b00;
      busy <= 1'b0;
    end else begin
      sticky_error <= (sticky_error & ~clear) | {refill_error, range_error};
      busy <= busy_in;
    end
  end

endmodule
