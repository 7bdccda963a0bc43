diff --git a/rtl/jpp_control_regs.sv b/rtl/jpp_control_regs.sv
index 068fbc2..2b6d02d 100644
--- a/rtl/jpp_control_regs.sv
+++ b/rtl/jpp_control_regs.sv
@@ -35,7 +35,8 @@ module jpp_control_regs #(
   output logic [1:0]                     status_clear_bits,
   input  logic                           busy,
   input  logic                           core_in_reset,
-  input  logic [1:0]                     sticky_error
+  input  logic [1:0]                     sticky_error,
+  input  logic [31:0]                    range_report
 );
 
   import jpp_pkg::*;
@@ -46,8 +47,9 @@ module jpp_control_regs #(
   localparam logic [9:0] TIME_BASE = 10'h002;
   localparam logic [9:0] GATE_ENABLE = 10'h003;
   localparam logic [9:0] STATUS = 10'h004;
+  localparam logic [9:0] RANGE_ERROR = 10'h005;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A50, jpp_revision_pkg::REVISION, 2'b00, 10'(ENTRIES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A50, jpp_revision_pkg::REVISION, ECO_LEVEL, 10'(ENTRIES)};
   localparam logic [COUNT_BITS-1:0] ENTRY_LIMIT = COUNT_BITS'(ENTRIES);
 
   logic aw_accept;
@@ -144,6 +146,7 @@ module jpp_control_regs #(
       TIME_BASE: read_value = {24'd0, time_base};
       GATE_ENABLE: read_value = 32'(gate_enable);
       STATUS: read_value = {22'd0, sticky_error, 6'd0, core_in_reset, busy};
+      RANGE_ERROR: read_value = range_report;
       default: read_value = '0;
     endcase
   end
diff --git a/rtl/jpp_pkg.sv b/rtl/jpp_pkg.sv
index 574ed48..395a755 100644
--- a/rtl/jpp_pkg.sv
+++ b/rtl/jpp_pkg.sv
@@ -48,6 +48,9 @@ package jpp_pkg;
   localparam int GATE_OUTPUT = 4;
   localparam int GATE_COUNT = 5;
 
+  // ECO level of the identification word, ID[11:10]
+  localparam logic [1:0] ECO_LEVEL = 2'd1;
+
   // request handshake to first pred_valid, in core cycles
   localparam int LATENCY = 26;
 
diff --git a/rtl/jpp_request_sequencer.sv b/rtl/jpp_request_sequencer.sv
index 718a965..6f4377d 100644
--- a/rtl/jpp_request_sequencer.sv
+++ b/rtl/jpp_request_sequencer.sv
@@ -25,6 +25,8 @@ module jpp_request_sequencer #(
   output logic [63:0]                    record_time,
   output logic signed [7:0]              record_time_base,
   output logic                           range_error,
+  output logic [jpp_pkg::ENTRY_BITS-1:0] held_first,
+  output logic [jpp_pkg::ENTRY_BITS-1:0] held_last,
   output logic                           busy
 );
 
@@ -120,4 +122,10 @@ module jpp_request_sequencer #(
 
   assign busy = active | reading | capturing | record_valid;
 
+  // The request whose range check is registered in range_error. In the cycle
+  // after the accepting edge the sequencer is still idle, so last_entry holds
+  // req_last and next_entry holds req_first + 1 (modulo 512).
+  assign held_first = next_entry - 1'b1;
+  assign held_last = last_entry;
+
 endmodule
diff --git a/rtl/jpp_slice.sv b/rtl/jpp_slice.sv
index 0ade57e..2222fb1 100644
--- a/rtl/jpp_slice.sv
+++ b/rtl/jpp_slice.sv
@@ -85,6 +85,9 @@ module jpp_slice #(
   logic [63:0] record_time;
   logic signed [7:0] record_time_base;
   logic range_error;
+  logic [ENTRY_BITS-1:0] range_first;
+  logic [ENTRY_BITS-1:0] range_last;
+  logic [31:0] range_report;
   logic sequencer_busy;
 
   logic write_request;
@@ -199,7 +202,8 @@ module jpp_slice #(
     .status_clear_bits(status_clear_bits),
     .busy(busy),
     .core_in_reset(~core_reset_n),
-    .sticky_error(sticky_error)
+    .sticky_error(sticky_error),
+    .range_report(range_report)
   );
 
   jpp_status u_status (
@@ -207,11 +211,14 @@ module jpp_slice #(
     .core_reset_n(core_reset_n),
     .ctrl_clk_en(ctrl_clk_en),
     .range_error(range_error),
+    .range_first(range_first),
+    .range_last(range_last),
     .refill_error(refill_error),
     .busy_in(sequencer_busy | writer_busy | step_busy | lane_busy | output_busy),
     .status_clear_strobe(status_clear_strobe),
     .status_clear_bits(status_clear_bits),
     .sticky_error(sticky_error),
+    .range_report(range_report),
     .busy(busy)
   );
 
@@ -236,6 +243,8 @@ module jpp_slice #(
     .record_time(record_time),
     .record_time_base(record_time_base),
     .range_error(range_error),
+    .held_first(range_first),
+    .held_last(range_last),
     .busy(sequencer_busy)
   );
 
diff --git a/rtl/jpp_status.sv b/rtl/jpp_status.sv
index 12f7cfa..6daa851 100644
--- a/rtl/jpp_status.sv
+++ b/rtl/jpp_status.sv
@@ -1,20 +1,25 @@
-// Sticky error bits and busy in the core domain
+// Sticky error bits, the first invalid request and busy in the core domain
 module jpp_status (
-  input  logic       clk,
-  input  logic       core_reset_n,
-  input  logic       ctrl_clk_en,
+  input  logic                           clk,
+  input  logic                           core_reset_n,
+  input  logic                           ctrl_clk_en,
 
-  input  logic       range_error,
-  input  logic       refill_error,
-  input  logic       busy_in,
+  input  logic                           range_error,
+  input  logic [jpp_pkg::ENTRY_BITS-1:0] range_first,
+  input  logic [jpp_pkg::ENTRY_BITS-1:0] range_last,
+  input  logic                           refill_error,
+  input  logic                           busy_in,
 
-  input  logic       status_clear_strobe,
-  input  logic [1:0] status_clear_bits,
+  input  logic                           status_clear_strobe,
+  input  logic [1:0]                     status_clear_bits,
 
-  output logic [1:0] sticky_error,
-  output logic       busy
+  output logic [1:0]                     sticky_error,
+  output logic [31:0]                    range_report,
+  output logic                           busy
 );
 
+  import jpp_pkg::*;
+
   logic ctrl_phase;
   logic [1:0] clear;
 
@@ -37,4 +42,48 @@ module jpp_status (
     end
   end
 
+  // RANGE_ERROR follows the range error bit. It takes the request at the edge
+  // at which the bit goes from 0 to 1, or at which an error meets the clearing
+  // write; a later error while the bit stays set only sets range_later. The
+  // clearing write alone clears it with the bit.
+  logic range_load;
+  logic range_again;
+  logic range_clear;
+  logic [ENTRY_BITS-1:0] range_error_first;
+  logic [ENTRY_BITS-1:0] range_error_last;
+  logic range_error_later;
+  logic range_error_order;
+  logic range_error_limit;
+
+  assign range_load = range_error & (~sticky_error[0] | clear[0]);
+  assign range_again = range_error & sticky_error[0] & ~clear[0];
+  assign range_clear = clear[0] & ~range_error;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      range_error_first <= '0;
+      range_error_last <= '0;
+      range_error_later <= 1'b0;
+      range_error_order <= 1'b0;
+      range_error_limit <= 1'b0;
+    end else if (range_load) begin
+      range_error_first <= range_first;
+      range_error_last <= range_last;
+      range_error_later <= 1'b0;
+      range_error_order <= range_first > range_last;
+      range_error_limit <= range_first <= range_last;
+    end else if (range_clear) begin
+      range_error_first <= '0;
+      range_error_last <= '0;
+      range_error_later <= 1'b0;
+      range_error_order <= 1'b0;
+      range_error_limit <= 1'b0;
+    end else if (range_again) begin
+      range_error_later <= 1'b1;
+    end
+  end
+
+  assign range_report = {range_error_limit, range_error_order, range_error_later, 4'd0,
+                         range_error_last, 7'd0, range_error_first};
+
 endmodule
