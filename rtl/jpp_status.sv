// Sticky error bits, the first invalid request and busy in the core domain
module jpp_status (
  input  logic                           clk,
  input  logic                           core_reset_n,
  input  logic                           ctrl_clk_en,

  input  logic                           range_error,
  input  logic [jpp_pkg::ENTRY_BITS-1:0] range_first,
  input  logic [jpp_pkg::ENTRY_BITS-1:0] range_last,
  input  logic                           refill_error,
  input  logic                           busy_in,

  input  logic                           status_clear_strobe,
  input  logic [1:0]                     status_clear_bits,

  output logic [1:0]                     sticky_error,
  output logic [31:0]                    range_report,
  output logic                           busy
);

  import jpp_pkg::*;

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

  // RANGE_ERROR follows the range error bit. It takes the request at the edge
  // at which the bit goes from 0 to 1, or at which an error meets the clearing
  // write; a later error while the bit stays set only sets range_later. The
  // clearing write alone clears it with the bit.
  logic range_load;
  logic range_again;
  logic range_clear;
  logic [ENTRY_BITS-1:0] range_error_first;
  logic [ENTRY_BITS-1:0] range_error_last;
  logic range_error_later;
  logic range_error_order;
  logic range_error_limit;

  assign range_load = range_error & (~sticky_error[0] | clear[0]);
  assign range_again = range_error & sticky_error[0] & ~clear[0];
  assign range_clear = clear[0] & ~range_error;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      range_error_first <= '0;
      range_error_last <= '0;
      range_error_later <= 1'b0;
      range_error_order <= 1'b0;
      range_error_limit <= 1'b0;
    end else if (range_load) begin
      range_error_first <= range_first;
      range_error_last <= range_last;
      range_error_later <= 1'b0;
      range_error_order <= range_first > range_last;
      range_error_limit <= range_first <= range_last;
    end else if (range_clear) begin
      range_error_first <= '0;
      range_error_last <= '0;
      range_error_later <= 1'b0;
      range_error_order <= 1'b0;
      range_error_limit <= 1'b0;
    end else if (range_again) begin
      range_error_later <= 1'b1;
    end
  end

  assign range_report = {range_error_limit, range_error_order, range_error_later, 4'd0,
                         range_error_last, 7'd0, range_error_first};

endmodule
