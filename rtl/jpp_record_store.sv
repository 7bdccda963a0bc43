// The store holds one record per entry in rows of three 64x256 macros, one
// third of the record in each. A read for the next cycle has priority, and the
// refill head is granted when its row is not being read. Two cycles after the
// macro read, the read data of one row pass the row select into the capture
// register, which holds the record while record_valid is high.
module jpp_record_store #(
  parameter int ENTRIES = 384
) (
  input  logic                            clk,
  input  logic                            store_clk,
  input  logic                            refill_clk,
  input  logic                            core_reset_n,
  input  logic                            scan_en,
  input  logic                            macro_gate_enable,

  input  logic                            read_next,
  input  logic [jpp_pkg::ENTRY_BITS-1:0]  read_next_entry,

  input  logic                            write_request,
  input  logic [jpp_pkg::ENTRY_BITS-1:0]  write_entry,
  input  logic [1:0]                      write_third,
  input  logic [jpp_pkg::THIRD_BITS-1:0]  write_data,
  output logic                            write_grant,

  output logic [jpp_pkg::RECORD_BITS-1:0] record,
  output logic                            store_clock_enable
);

  import jpp_pkg::*;

  localparam int ADDRESS_BITS = 6;
  localparam int ROW_BITS = ENTRY_BITS - ADDRESS_BITS;
  localparam int ROWS = (ENTRIES + MACRO_DEPTH - 1) / MACRO_DEPTH;
  localparam int HEIGHTS = (ROWS + 1) / 2;

  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS-1:0] write_row;
  logic reading;
  logic [HEIGHTS-1:0] read_height;
  logic select_right;
  logic [HEIGHTS-1:0] select_height;
  logic [THIRD_BITS-1:0] macro_write_data [3];
  logic [THIRD_BITS-1:0] read_data [ROWS][3];
  logic [THIRD_BITS-1:0] selected [3];
  logic macro_test_enable;

  // arbitration
  assign read_row = read_next_entry[ENTRY_BITS-1:ADDRESS_BITS];
  assign write_row = write_entry[ENTRY_BITS-1:ADDRESS_BITS];
  assign write_grant = write_request & ~(read_next & (read_row == write_row));

  // test enable of every macro gate
  assign macro_test_enable = scan_en | ~macro_gate_enable;

  // macros
  // A read of the next cycle blocks every write to its row, so the write
  // target needs no grant here and read_next only reaches the last gate
  // before these flops.
  for (genvar row = 0; row < ROWS; row++) begin : u_row
    logic read_hit;
    logic write_target;

    assign read_hit = read_next & (read_row == ROW_BITS'(row));
    assign write_target = write_request & (write_row == ROW_BITS'(row));

    for (genvar third = 0; third < 3; third++) begin : u_third
      logic chip_enable;
      logic write_enable;
      logic [ADDRESS_BITS-1:0] address;

      always_ff @(posedge clk) begin
        if (!core_reset_n) begin
          chip_enable <= 1'b0;
        end else begin
          chip_enable <= read_hit | (write_target & (write_third == 2'(third)));
        end
      end

      always_ff @(posedge clk) begin
        write_enable <= ~read_hit;
        address <= read_hit ? read_next_entry[ADDRESS_BITS-1:0] : write_entry[ADDRESS_BITS-1:0];
      end

      // While GATE_ENABLE[5] is 1, the macro's clock runs only in the cycles
      // in which it is read or written: the gate's enable is the flop that
      // drives its chip enable. The gate has no opening in reset, since no
      // flop stands behind it. Its test enable opens it in shift, as every
      // gate, and while GATE_ENABLE[5] is 0.
      logic macro_clk;

      jpp_clock_gate u_macro_gate (
        .clk(clk),
        .enable(chip_enable),
        .test_enable(macro_test_enable),
        .gated_clk(macro_clk)
      );

      jpp_store_macro u_macro (
        .clk(macro_clk),
        .chip_enable(chip_enable & ~scan_en),
        .write_enable(write_enable),
        .address(address),
        .write_data(macro_write_data[third]),
        .read_data(read_data[row][third])
      );
    end
  end

  // The macro is written in the cycle after the grant, and refill_clk runs at
  // every grant, so these registers need no load enable of their own. Each
  // third has its own copy, placed in its channel, because one register
  // driving all 18 macros across the slice missed setup by 250 ps.
  for (genvar third = 0; third < 3; third++) begin : write_copy
    always_ff @(posedge refill_clk) begin
      macro_write_data[third] <= write_data;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      store_clock_enable <= 1'b0;
    end else begin
      reading <= read_next;
      store_clock_enable <= reading;
    end
  end

  always_comb begin
    for (int height = 0; height < HEIGHTS; height++) begin
      read_height[height] = (read_row == ROW_BITS'(height)) | (read_row == ROW_BITS'(height + HEIGHTS));
    end
  end

  // Reads are at least three cycles apart, so the row select may load at
  // every edge but the two between a read_next and its capture. Its enable
  // then comes from flops, not from the late read_next.
  always_ff @(posedge clk) begin
    if (!reading && !store_clock_enable) begin
      select_right <= read_row >= ROW_BITS'(HEIGHTS);
      select_height <= read_height;
    end
  end

  // row select, left or right half and then one of the heights
  for (genvar third = 0; third < 3; third++) begin : select_third
    logic [THIRD_BITS-1:0] half_data [HEIGHTS];

    for (genvar height = 0; height < HEIGHTS; height++) begin : select_half
      if (height + HEIGHTS < ROWS) begin : pair
        assign half_data[height] = select_right ? read_data[height + HEIGHTS][third] : read_data[height][third];
      end else begin : single
        assign half_data[height] = read_data[height][third];
      end
    end

    always_comb begin
      selected[third] = '0;
      for (int height = 0; height < HEIGHTS; height++) begin
        selected[third] = selected[third] | (half_data[height] & {THIRD_BITS{select_height[height]}});
      end
    end
  end

  // capture register
  always_ff @(posedge store_clk) begin
    record <= {selected[2], selected[1], selected[0]};
  end

endmodule
