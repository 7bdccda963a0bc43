// We take one predict request at a time, check its range against the resident
// count and read its entries from the record store in order, one read every
// third core cycle. The first read_next comes straight from the handshake and
// each further one from the record_valid of the read before it.
module jpp_request_sequencer #(
  parameter int ENTRIES = 384
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ctrl_rst_n,
  input  logic                           core_reset_n,

  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [63:0]                    req_time,
  input  logic [jpp_pkg::ENTRY_BITS-1:0] req_first,
  input  logic [jpp_pkg::ENTRY_BITS-1:0] req_last,

  input  logic [jpp_pkg::COUNT_BITS-1:0] resident_count,
  input  logic signed [7:0]              time_base,

  output logic                           read_next,
  output logic [jpp_pkg::ENTRY_BITS-1:0] read_next_entry,
  output logic                           record_valid,
  output logic [63:0]                    record_time,
  output logic signed [7:0]              record_time_base,
  output logic                           range_error,
  output logic [jpp_pkg::ENTRY_BITS-1:0] held_first,
  output logic [jpp_pkg::ENTRY_BITS-1:0] held_last,
  output logic                           busy
);

  import jpp_pkg::*;

  localparam logic [COUNT_BITS-1:0] ENTRY_LIMIT = COUNT_BITS'(ENTRIES);

  logic accept;
  logic [COUNT_BITS-1:0] entry_limit;
  logic range_ok;
  logic start;
  logic running_read;
  logic read_load;
  logic active;
  logic active_next;
  logic reading;
  logic capturing;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [ENTRY_BITS-1:0] last_entry;
  logic [63:0] request_time;
  logic signed [7:0] request_time_base;

  // handshake and range check
  assign accept = req_valid & req_ready & rst_n & ctrl_rst_n;
  assign entry_limit = (resident_count < ENTRY_LIMIT) ? resident_count : ENTRY_LIMIT;
  assign range_ok = (req_first <= req_last) & ({1'b0, req_last} < entry_limit);
  assign start = accept & range_ok;

  // read schedule
  assign running_read = active & record_valid;
  assign read_next = start | running_read;
  assign read_next_entry = active ? next_entry : req_first;

  always_comb begin
    active_next = active;
    if (start) begin
      active_next = req_first != req_last;
    end
    if (running_read) begin
      active_next = next_entry != last_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      capturing <= 1'b0;
      record_valid <= 1'b0;
      range_error <= 1'b0;
    end else begin
      active <= active_next;
      reading <= read_next;
      capturing <= reading;
      record_valid <= capturing;
      range_error <= accept & ~range_ok;
    end
  end

  // A new request may only read three cycles after the last read, so ready
  // stays low in the two cycles after every read_next. active only rises in
  // a cycle with read_next, so it can stand in for active_next here.
  always_ff @(posedge clk) begin
    req_ready <= rst_n & ctrl_rst_n & core_reset_n & ~active & ~read_next & ~reading;
  end

  // request and per-read registers
  // Nothing reads these registers while req_ready is high, so they simply
  // follow the request inputs then. Their enables come from flops alone,
  // which keeps the handshake and the range check off them.
  assign read_load = req_ready | running_read;

  always_ff @(posedge clk) begin
    if (req_ready) begin
      last_entry <= req_last;
      request_time <= req_time;
      request_time_base <= time_base;
    end
    if (read_load) begin
      next_entry <= read_next_entry + 1'b1;
    end
  end

  // Reads are at least three cycles apart, and req_ready rises no earlier
  // than the cycle in which the last record is valid. So this register keeps
  // the time of each read until its record is valid, whatever request follows.
  always_ff @(posedge clk) begin
    if (read_load) begin
      record_time <= active ? request_time : req_time;
      record_time_base <= active ? request_time_base : time_base;
    end
  end

  assign busy = active | reading | capturing | record_valid;

  // The request whose range check is registered in range_error. In the cycle
  // after the accepting edge the sequencer is still idle, so last_entry holds
  // req_last and next_entry holds req_first + 1 (modulo 512).
  assign held_first = next_entry - 1'b1;
  assign held_last = last_entry;

endmodule
