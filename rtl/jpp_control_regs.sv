// AXI4-Lite registers of the slice on the control clock. The write address and
// the write data are each taken into a holding register, in either order, and
// the write is done once both are held and the B channel is free. A read takes
// the register values of its own cycle, so a write at the same edge is not
// seen.
module jpp_control_regs #(
  parameter int ENTRIES = 384
) (
  input  logic                           ctrl_clk,
  input  logic                           ctrl_rst_n,
  input  logic                           ctrl_reset_n,

  input  logic                           axi_awvalid,
  output logic                           axi_awready,
  input  logic [11:0]                    axi_awaddr,
  input  logic                           axi_wvalid,
  output logic                           axi_wready,
  input  logic [31:0]                    axi_wdata,
  input  logic [3:0]                     axi_wstrb,
  output logic                           axi_bvalid,
  input  logic                           axi_bready,
  output logic [1:0]                     axi_bresp,
  input  logic                           axi_arvalid,
  output logic                           axi_arready,
  input  logic [11:0]                    axi_araddr,
  output logic                           axi_rvalid,
  input  logic                           axi_rready,
  output logic [31:0]                    axi_rdata,
  output logic [1:0]                     axi_rresp,

  output logic [jpp_pkg::COUNT_BITS-1:0] resident_count,
  output logic signed [7:0]              time_base,
  output logic [jpp_pkg::GATE_COUNT-1:0] gate_enable,
  output logic                           status_clear_strobe,
  output logic [1:0]                     status_clear_bits,
  input  logic                           busy,
  input  logic                           core_in_reset,
  input  logic [1:0]                     sticky_error,
  input  logic [31:0]                    range_report
);

  import jpp_pkg::*;

  // register word addresses, byte address / 4
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] RESIDENT_COUNT = 10'h001;
  localparam logic [9:0] TIME_BASE = 10'h002;
  localparam logic [9:0] GATE_ENABLE = 10'h003;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] RANGE_ERROR = 10'h005;

  localparam logic [31:0] ID_VALUE = {16'h4A50, LAYOUT_GENERATION, jpp_revision_pkg::REVISION, REGISTER_LEVEL,
                                     10'(ENTRIES)};
  localparam logic [COUNT_BITS-1:0] ENTRY_LIMIT = COUNT_BITS'(ENTRIES);

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic write_fire;
  logic rvalid_next;
  logic [9:0] write_address;
  logic [9:0] write_value;
  logic [1:0] write_strobe;
  logic [COUNT_BITS-1:0] count_written;
  logic [COUNT_BITS-1:0] count_saturated;
  logic [31:0] read_value;
  logic unused_bits;

  // address and data bits that no register holds
  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:10], axi_wstrb[3:2]};

  // write channels
  assign aw_accept = axi_awvalid & axi_awready & ctrl_rst_n;
  assign w_accept = axi_wvalid & axi_wready & ctrl_rst_n;
  assign write_fire = aw_held & w_held & ~axi_bvalid;
  assign aw_held_next = aw_accept | (aw_held & ~write_fire);
  assign w_held_next = w_accept | (w_held & ~write_fire);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_bvalid <= write_fire | (axi_bvalid & ~axi_bready);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    axi_awready <= ctrl_rst_n & ctrl_reset_n & ~aw_held_next;
    axi_wready <= ctrl_rst_n & ctrl_reset_n & ~w_held_next;
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_accept) begin
      write_address <= axi_awaddr[11:2];
    end
    if (w_accept) begin
      write_value <= axi_wdata[9:0];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  assign axi_bresp = 2'b00;

  // register writes
  assign count_written[7:0] = write_strobe[0] ? write_value[7:0] : resident_count[7:0];
  assign count_written[9:8] = write_strobe[1] ? write_value[9:8] : resident_count[9:8];
  assign count_saturated = (count_written > ENTRY_LIMIT) ? ENTRY_LIMIT : count_written;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_reset_n) begin
      resident_count <= '0;
      time_base <= '0;
      gate_enable[GATE_COUNT-2:0] <= '1;
      // The macro clock gating is set only at a control edge that finds both
      // registered resets active; either reset alone keeps it.
      if (core_in_reset) begin
        gate_enable[GATE_MACRO] <= 1'b1;
      end
      status_clear_strobe <= 1'b0;
    end else begin
      if (write_fire && write_address == RESIDENT_COUNT) begin
        resident_count <= count_saturated;
      end
      if (write_fire && write_address == TIME_BASE && write_strobe[0]) begin
        time_base <= write_value[7:0];
      end
      if (write_fire && write_address == GATE_ENABLE && write_strobe[0]) begin
        gate_enable <= write_value[GATE_COUNT-1:0];
      end
      status_clear_strobe <= write_fire & (write_address == STATUS);
    end
  end

  // read only together with status_clear_strobe
  always_ff @(posedge ctrl_clk) begin
    status_clear_bits <= write_value[9:8] & {2{write_strobe[1]}};
  end

  // read channel
  always_comb begin
    case (axi_araddr[11:2])
      ID: read_value = ID_VALUE;
      RESIDENT_COUNT: read_value = 32'(resident_count);
      TIME_BASE: read_value = {24'd0, time_base};
      GATE_ENABLE: read_value = 32'(gate_enable);
      STATUS: read_value = {22'd0, sticky_error, 6'd0, core_in_reset, busy};
      RANGE_ERROR: read_value = range_report;
      default: read_value = '0;
    endcase
  end

  assign ar_accept = axi_arvalid & axi_arready & ctrl_rst_n;
  assign rvalid_next = ar_accept | (axi_rvalid & ~axi_rready);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_reset_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    axi_arready <= ctrl_rst_n & ctrl_reset_n & ~rvalid_next;
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_accept) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_rresp = 2'b00;

endmodule
