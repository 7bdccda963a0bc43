// We check each refill beat and queue the good ones in a two-entry FIFO. The
// head goes to the record store as a write request and leaves the FIFO in the
// cycle the store grants it. A beat with a bad index is taken and dropped.
module jpp_refill_writer #(
  parameter int ENTRIES = 384
) (
  input  logic                           clk,
  input  logic                           refill_clk,
  input  logic                           rst_n,
  input  logic                           core_reset_n,

  input  logic                           refill_valid,
  output logic                           refill_ready,
  input  logic [10:0]                    refill_index,
  input  logic [jpp_pkg::THIRD_BITS-1:0] refill_data,

  output logic                           write_request,
  output logic [jpp_pkg::ENTRY_BITS-1:0] write_entry,
  output logic [1:0]                     write_third,
  output logic [jpp_pkg::THIRD_BITS-1:0] write_data,
  input  logic                           write_grant,

  output logic                           refill_error,
  output logic                           refill_clock_enable,
  output logic                           busy
);

  import jpp_pkg::*;

  localparam logic [COUNT_BITS-1:0] ENTRY_LIMIT = COUNT_BITS'(ENTRIES);

  logic beat;
  logic index_ok;
  logic push;
  logic [1:0] slot_valid;
  logic [1:0] slot_valid_next;
  logic tail;
  logic head;
  logic [ENTRY_BITS-1:0] slot_entry [2];
  logic [1:0] slot_third [2];
  logic [THIRD_BITS-1:0] slot_data [2];

  // beat check
  assign beat = refill_valid & refill_ready & rst_n;
  assign index_ok = ({1'b0, refill_index[10:2]} < ENTRY_LIMIT) & (refill_index[1:0] != 2'd3);
  assign push = beat & index_ok;

  // FIFO state
  always_comb begin
    slot_valid_next = slot_valid;
    if (push) begin
      slot_valid_next[tail] = 1'b1;
    end
    if (write_grant) begin
      slot_valid_next[head] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slot_valid <= 2'b00;
      tail <= 1'b0;
      head <= 1'b0;
      refill_error <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      tail <= tail ^ push;
      head <= head ^ write_grant;
      refill_error <= beat & ~index_ok;
    end
  end

  always_ff @(posedge clk) begin
    refill_ready <= rst_n & core_reset_n & ~(&slot_valid_next);
  end

  // A free slot loads the input at every refill_clk edge, so the beat check
  // only reaches the valid bits and the data see a single mux.
  always_ff @(posedge refill_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!slot_valid[slot]) begin
        slot_entry[slot] <= refill_index[10:2];
        slot_third[slot] <= refill_index[1:0];
        slot_data[slot] <= refill_data;
      end
    end
  end

  // FIFO head
  assign write_request = slot_valid[head];
  assign write_entry = slot_entry[head];
  assign write_third = slot_third[head];
  assign write_data = slot_data[head];

  // The clock runs for every head that waits, granted or not, which keeps
  // the request path off the gate enable. A load without a grant is harmless.
  // The gate also sits near the clock root, so its enable has little time after
  // the port delay: it takes refill_valid straight from the port. A free slot
  // may load a beat that is not taken, which nothing reads.
  assign refill_clock_enable = refill_valid | write_request;
  assign busy = |slot_valid;

endmodule
