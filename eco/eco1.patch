diff --git a/designs/jpp_slice-base.json b/designs/jpp_slice-base.json
index e598096..15cc44e 100644
--- a/designs/jpp_slice-base.json
+++ b/designs/jpp_slice-base.json
@@ -62,7 +62,8 @@
       "+test=gates",
       "+test=reset_core",
       "+test=reset_ctrl",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=range_error"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/jpp_slice-final.json b/designs/jpp_slice-final.json
index 0e89945..2f260df 100644
--- a/designs/jpp_slice-final.json
+++ b/designs/jpp_slice-final.json
@@ -62,7 +62,8 @@
       "+test=gates",
       "+test=reset_core",
       "+test=reset_ctrl",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=range_error"
     ]
   },
   "spec": "doc/specification.rst",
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
diff --git a/tb/jpp_slice_tb.sv b/tb/jpp_slice_tb.sv
index 5084b2f..5a5145a 100644
--- a/tb/jpp_slice_tb.sv
+++ b/tb/jpp_slice_tb.sv
@@ -22,8 +22,9 @@ module jpp_slice_tb;
   localparam logic [11:0] TIME_BASE_ADDRESS = 12'h008;
   localparam logic [11:0] GATE_ENABLE_ADDRESS = 12'h00C;
   localparam logic [11:0] STATUS_ADDRESS = 12'h010;
-  localparam logic [31:0] ID_BASE = 32'h4A50_0180;
-  localparam logic [31:0] ID_FINAL = 32'h4A50_1180;
+  localparam logic [11:0] RANGE_ERROR_ADDRESS = 12'h014;
+  localparam logic [31:0] ID_BASE = 32'h4A50_0580;
+  localparam logic [31:0] ID_FINAL = 32'h4A50_1580;
 
   localparam int IMAGE_A = 1;
   localparam int IMAGE_B = 2;
@@ -542,6 +543,7 @@ module jpp_slice_tb;
   typedef struct {
     logic [11:0] address;
     logic [31:0] value;
+    logic [31:0] other;
     logic [31:0] ignore;
     longint      take_cycle;
   } read_expect_t;
@@ -603,6 +605,25 @@ module jpp_slice_tb;
   longint last_take_any = -1000;
   longint last_beat_any = -1000;
 
+  // RANGE_ERROR and STATUS[8] as held in the current core cycle, the invalid
+  // request taken at this edge and the one whose error is high in this cycle
+  logic [31:0] range_report = '0;
+  logic [31:0] range_report_other = '0;
+  bit range_sticky = 1'b0;
+  bit range_sticky_other = 1'b0;
+  bit range_taken = 1'b0;
+  bit range_raised = 1'b0;
+  bit range_clearing = 1'b0;
+  logic [8:0] range_taken_first = '0;
+  logic [8:0] range_taken_last = '0;
+  logic [8:0] range_raised_first = '0;
+  logic [8:0] range_raised_last = '0;
+  // STATUS[8] is checked by edges in the range_error test alone
+  bit range_exact = 1'b0;
+  int range_loads = 0;
+  int range_repeats = 0;
+  int range_reads = 0;
+
   // logs for the tests
   int records_seen = 0;
   int requests_taken = 0;
@@ -615,6 +636,7 @@ module jpp_slice_tb;
   int ctrl_resets = 0;
   int worst_latency = 0;
   longint take_log [$];
+  longint invalid_log [$];
   longint last_pair_cycle = -1000;
   longint commit_delay = 0;
   longint last_commit_cycle = -1000;
@@ -739,6 +761,7 @@ module jpp_slice_tb;
             sticky_state[bit_index] = (error_cycle[bit_index] >= now - 3) ? 2 : 0;
             sticky_event[bit_index] = now;
           end
+        if (strobe[1] && data[8]) range_clearing = 1'b1;
       end
       default: ;
     endcase
@@ -772,6 +795,75 @@ module jpp_slice_tb;
       fail($sformatf("STATUS busy reads %b, expected %b", data[0], expect_entry.value[0]));
   endfunction
 
+  function automatic logic [31:0] range_word(int first, int last, bit later);
+    logic [31:0] word = '0;
+    word[8:0] = 9'(first);
+    word[24:16] = 9'(last);
+    word[29] = later;
+    word[30] = (first > last);
+    word[31] = !(first > last);
+    return word;
+  endfunction
+
+  // The model steps at the end of each sample, so a read taken at a control
+  // edge gets the value held in the core cycle that ends there.
+  function automatic void range_step(bit core_low, bit low_before);
+    logic [31:0] report = range_report;
+    bit sticky = range_sticky;
+    if (range_raised) begin
+      if (!sticky || range_clearing) begin
+        report = range_word(int'(range_raised_first), int'(range_raised_last), 1'b0);
+        range_loads++;
+      end else begin
+        report[29] = 1'b1;
+        range_repeats++;
+      end
+      sticky = 1'b1;
+    end else if (range_clearing) begin
+      report = '0;
+      sticky = 1'b0;
+    end
+    range_raised = range_taken;
+    range_raised_first = range_taken_first;
+    range_raised_last = range_taken_last;
+    range_taken = 1'b0;
+    range_clearing = 1'b0;
+
+    // The first edge that samples rst_n low may show the value with or without
+    // the reset, which the specification leaves open. Later edges must show 0.
+    range_report_other = report;
+    range_sticky_other = sticky;
+    if (core_low) begin
+      if (low_before) begin
+        range_report_other = '0;
+        range_sticky_other = 1'b0;
+      end
+      report = '0;
+      sticky = 1'b0;
+      range_raised = 1'b0;
+    end
+    range_report = report;
+    range_sticky = sticky;
+  endfunction
+
+  function automatic void check_range_error(read_expect_t expect_entry, logic [31:0] data);
+    if (data !== expect_entry.value && data !== expect_entry.other) begin
+      if (expect_entry.value == expect_entry.other)
+        fail($sformatf("RANGE_ERROR read at edge %0d returned %h, expected %h", expect_entry.take_cycle, data,
+                       expect_entry.value));
+      else
+        fail($sformatf("RANGE_ERROR read at edge %0d returned %h, expected %h or %h", expect_entry.take_cycle, data,
+                       expect_entry.value, expect_entry.other));
+    end
+    range_reads++;
+  endfunction
+
+  function automatic void check_range_sticky(read_expect_t expect_entry, logic [31:0] data);
+    if (data[8] !== expect_entry.value[8] && data[8] !== expect_entry.other[8])
+      fail($sformatf("STATUS bit 8 read at edge %0d returned %b, expected %b as RANGE_ERROR says",
+                     expect_entry.take_cycle, data[8], expect_entry.value[8]));
+  endfunction
+
   function automatic read_expect_t expect_read(logic [11:0] address, longint now);
     read_expect_t entry;
     entry.address = address;
@@ -779,7 +871,12 @@ module jpp_slice_tb;
     entry.value = register_value(address);
     entry.ignore = '0;
     if (address == ID_ADDRESS && !revision_known) entry.ignore = 32'h0000_F000;
+    if (address == RANGE_ERROR_ADDRESS) entry.value = range_report;
+    if (address == STATUS_ADDRESS) entry.value[8] = range_sticky;
+    entry.other = entry.value;
+    if (address == RANGE_ERROR_ADDRESS) entry.other = range_report_other;
     if (address == STATUS_ADDRESS) begin
+      entry.other[8] = range_sticky_other;
       entry.ignore = 32'h0000_0303;
       // busy only where it cannot be on its way up or down
       if (records_due.size() > 0 && records_due[0].take_cycle <= now - 6 &&
@@ -911,6 +1008,10 @@ module jpp_slice_tb;
           if (first > last || last >= limit) begin
             requests_invalid++;
             raise_sticky(RANGE_ERROR, now);
+            range_taken = 1'b1;
+            range_taken_first = req_first;
+            range_taken_last = req_last;
+            invalid_log.push_back(now);
           end else begin
             int param = param_of_time(req_time);
             if (param < 0) fail("bench: the request's t_sys is not a vector's");
@@ -989,7 +1090,10 @@ module jpp_slice_tb;
           end else begin
             read_expect_t expect_entry = reads_due.pop_front();
             if (axi_rresp !== 2'b00) fail($sformatf("read response %b, expected OKAY", axi_rresp));
-            if (expect_entry.address == STATUS_ADDRESS) check_status(expect_entry, axi_rdata, now);
+            if (expect_entry.address == STATUS_ADDRESS) begin
+              check_status(expect_entry, axi_rdata, now);
+              if (range_exact) check_range_sticky(expect_entry, axi_rdata);
+            end else if (expect_entry.address == RANGE_ERROR_ADDRESS) check_range_error(expect_entry, axi_rdata);
             else if ((axi_rdata & ~expect_entry.ignore) !== (expect_entry.value & ~expect_entry.ignore))
               fail($sformatf("read of %h returned %h, expected %h", expect_entry.address, axi_rdata, expect_entry.value));
             axi_reads++;
@@ -1095,6 +1199,8 @@ module jpp_slice_tb;
       if (judge) core_resets++;
     end
 
+    range_step(core_low, core_low_1);
+
     core_low_2 = core_low_1;
     core_low_1 = core_low;
     ctrl_low_1 = ctrl_low;
@@ -1625,7 +1731,7 @@ module jpp_slice_tb;
   task automatic test_axi();
     logic [31:0] data;
     logic [31:0] values [10] = '{32'h0, 32'h1, 32'h155, 32'h17F, 32'h180, 32'h181, 32'h3FF, 32'hFFFF_FFFF, 32'h200, 32'h2AA};
-    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h404, 12'h808, 12'hC0C, 12'hFF0, 12'hFFC};
+    logic [11:0] unmapped [11] = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h404, 12'h808, 12'hC0C, 12'hFF0, 12'hFFC};
     logic [11:0] registers [4] = '{RESIDENT_COUNT_ADDRESS, TIME_BASE_ADDRESS, GATE_ENABLE_ADDRESS, STATUS_ADDRESS};
     start_run();
 
@@ -1948,6 +2054,288 @@ module jpp_slice_tb;
     wait_records();
   endtask
 
+  // RANGE_ERROR
+  task automatic expect_range(logic [31:0] expected);
+    logic [31:0] data;
+    read_register(RANGE_ERROR_ADDRESS, data);
+    if (data !== expected) fail($sformatf("RANGE_ERROR reads %h, expected %h", data, expected));
+    read_register(STATUS_ADDRESS, data);
+    if (data[8] !== (expected != '0))
+      fail($sformatf("STATUS bit 8 reads %b while RANGE_ERROR reads %h", data[8], expected));
+  endtask
+
+  task automatic clear_range();
+    write_register(STATUS_ADDRESS, 32'h100);
+    expect_range('0);
+  endtask
+
+  task automatic invalid_request(int first, int last);
+    int invalid_so_far = requests_invalid;
+    post_request(0, first, last);
+    wait_records();
+    if (requests_invalid != invalid_so_far + 1) fail($sformatf("bench: request %0d to %0d was not taken as invalid", first, last));
+  endtask
+
+  // one invalid request alone, with the count given
+  task automatic range_cause(int count, int first, int last);
+    write_register(RESIDENT_COUNT_ADDRESS, count);
+    clear_range();
+    invalid_request(first, last);
+    expect_range(range_word(first, last, 1'b0));
+  endtask
+
+  // An invalid request is taken at take and loads at take + 1. The read is
+  // sampled at control edge take + 1 + offset.
+  task automatic load_edge_read(bit preset, int phase, int offset, int first, int last, logic [11:0] address,
+                                output logic [31:0] data);
+    for (int attempt = 0; ; attempt++) begin
+      longint take;
+      longint read_edge;
+      int id;
+      int result;
+      clear_range();
+      if (preset) invalid_request(300, 3);
+      wait_quiet();
+      take = next_control_start(cycle + 8) + longint'(phase);
+      read_edge = take + 1 + longint'(offset);
+      if (read_edge[0] != 1'b1) fail("bench: the read edge is not a control edge");
+      post_request(0, first, last, take);
+      id = post_read(address, 0, read_edge - 1);
+      wait_op(id, result);
+      wait_records();
+      data = axi_read_data[id];
+      if (result == 1 && last_take_any == take && last_read_cycle == read_edge) break;
+      if (attempt == 3) fail("bench: could not place a read against the loading edge");
+    end
+  endtask
+
+  // An invalid request taken delta core edges after the control edge that
+  // commits a clearing write. At delta 0 its error and the clear fall in one
+  // core cycle. after_clear is read at the first control edge after the clear.
+  task automatic range_clear_race(bit preset, int delta, output logic [31:0] after_clear);
+    for (int attempt = 0; ; attempt++) begin
+      longint start;
+      longint commit_edge;
+      int id;
+      int result;
+      clear_range();
+      if (preset) begin
+        post_request(0, 300, 30);
+        post_request(0, 31, 400);
+        wait_records();
+      end
+      wait_quiet();
+      start = next_control_start(cycle + 16);
+      commit_edge = start + 1 + commit_delay;
+      void'(post_write(STATUS_ADDRESS, 32'h100, 4'hF, TOGETHER, 0, 0, start));
+      post_request(0, 9'h123, 9'h0FE, commit_edge + longint'(delta));
+      id = post_read(RANGE_ERROR_ADDRESS, 0, commit_edge + 1);
+      wait_op(id, result);
+      wait_quiet();
+      after_clear = axi_read_data[id];
+      if (result == 1 && last_commit_cycle == commit_edge && last_take_any == commit_edge + longint'(delta) &&
+          last_read_cycle == commit_edge + 2) break;
+      if (attempt == 3) fail("bench: could not place an invalid request against the clearing write");
+    end
+  endtask
+
+  // Back-to-back invalid requests of 5 to 4 on a register that holds 33 to 22,
+  // with the reset in the middle of them and reads of RANGE_ERROR all along.
+  task automatic range_reset_stream(bit core);
+    longint start;
+    clear_range();
+    invalid_request(33, 22);
+    wait_quiet();
+    start = next_control_start(cycle + 8);
+    for (int n = 0; n < 24; n++) post_request(0, 5, 4, start);
+    for (int n = 0; n < 12; n++) void'(post_read(RANGE_ERROR_ADDRESS, 0, start + 4 * n));
+    wait_until_cycle(start + 10);
+    pulse_reset(core, !core, RESET_CYCLES + 1);
+    wait_quiet();
+    expect_range(core ? range_word(5, 4, 1'b1) : range_word(33, 22, 1'b1));
+    if (!core) restore_registers();
+  endtask
+
+  // A whole-store stream with the reset in the middle of it
+  task automatic range_reset_records(bit core);
+    clear_range();
+    invalid_request(9'h0C3, 9'h03C);
+    take_log.delete();
+    post_request(0, 0, ENTRIES - 1);
+    while (take_log.size() == 0) @(drive_event);
+    for (int n = 0; n < 12; n++) void'(post_read(RANGE_ERROR_ADDRESS, 0, take_log[0] + 80 + 4 * n));
+    wait_until_cycle(take_log[0] + 100);
+    pulse_reset(core, !core, RESET_CYCLES);
+    wait_quiet();
+    expect_range(core ? '0 : range_word(9'h0C3, 9'h03C, 1'b0));
+    if (!core) restore_registers();
+  endtask
+
+  // An invalid request taken offset core edges before the reset is first
+  // sampled, and another one waiting through the reset, which is taken in the
+  // first cycle that req_ready allows.
+  task automatic range_reset_edge(bit core, int offset);
+    longint take;
+    clear_range();
+    wait_quiet();
+    take = next_control_start(cycle + 8);
+    post_request(0, 77, 66, take);
+    for (int n = 0; n < 5; n++) void'(post_read(RANGE_ERROR_ADDRESS, 0, take - 4 + 2 * (offset % 2) + 4 * n));
+    wait_until_cycle(take + longint'(offset));
+    if (core) rst_n = 1'b0;
+    else ctrl_rst_n = 1'b0;
+    wait_cycles(1);
+    post_request(0, 99, 88);
+    wait_cycles(RESET_CYCLES - 1);
+    rst_n = 1'b1;
+    ctrl_rst_n = 1'b1;
+    wait_quiet();
+    expect_range((core || offset == 0) ? range_word(99, 88, 1'b0) : range_word(77, 66, 1'b1));
+    if (!core) restore_registers();
+  endtask
+
+  task automatic test_range_error();
+    logic [31:0] data;
+    logic [31:0] report;
+    logic [31:0] status;
+    logic [31:0] after_clear;
+    start_run();
+    range_exact = 1'b1;
+
+    // ID with the ECO level, and the reset value
+    expect_register(ID_ADDRESS, final_revision ? ID_FINAL : ID_BASE);
+    read_register(ID_ADDRESS, data);
+    if (data[11:10] !== 2'b01) fail($sformatf("ID [11:10] reads %b, expected ECO level 1", data[11:10]));
+    write_register(ID_ADDRESS, 32'h0);
+    expect_register(ID_ADDRESS, final_revision ? ID_FINAL : ID_BASE);
+    expect_range('0);
+    write_register(RANGE_ERROR_ADDRESS, 32'hFFFF_FFFF);
+    expect_range('0);
+    prepare(0);
+
+    // one invalid request, then writes that must not clear it
+    invalid_request(20, 10);
+    expect_range(range_word(20, 10, 1'b0));
+    write_register(RANGE_ERROR_ADDRESS, 32'h0);
+    write_register(STATUS_ADDRESS, 32'h200);
+    write_register(STATUS_ADDRESS, 32'h100, 4'b1101);
+    expect_range(range_word(20, 10, 1'b0));
+    write_register(STATUS_ADDRESS, 32'hFFFF_FDFF, 4'b0010);
+    expect_range('0);
+
+    // two in a row, and a third one later
+    invalid_log.delete();
+    post_request(0, 9'h155, 9'h0AA);
+    post_request(0, 9'h0AA, 9'h1FF);
+    wait_records();
+    if (invalid_log.size() != 2 || invalid_log[1] != invalid_log[0] + 1)
+      fail("bench: the two invalid requests were not taken in consecutive cycles");
+    expect_range(range_word(9'h155, 9'h0AA, 1'b1));
+    invalid_request(3, 400);
+    expect_range(range_word(9'h155, 9'h0AA, 1'b1));
+    clear_range();
+
+    // right after a valid request, and a valid one right after an invalid one
+    take_log.delete();
+    invalid_log.delete();
+    post_request(0, 5, 5);
+    post_request(0, 7, 3);
+    wait_records();
+    expect_range(range_word(7, 3, 1'b0));
+    clear_range();
+    post_request(0, 0, 2);
+    post_request(0, 9, 500);
+    wait_records();
+    expect_range(range_word(9, 500, 1'b0));
+    clear_range();
+    post_request(0, 12, 11);
+    post_request(0, 0, 2);
+    post_request(0, 2, 1);
+    wait_records();
+    expect_range(range_word(12, 11, 1'b1));
+    if (take_log.size() != 3 || invalid_log.size() != 4 || invalid_log[0] != take_log[0] + 3 ||
+        invalid_log[1] != take_log[1] + 9 || take_log[2] != invalid_log[2] + 1 || invalid_log[3] != take_log[2] + 9)
+      fail("bench: the requests around the valid ones were not taken as soon as req_ready allowed");
+
+    // each cause, with the count or ENTRIES as the limit
+    range_cause(ENTRIES, 9'h1FF, 9'h1FE);
+    range_cause(ENTRIES, 511, 0);
+    range_cause(100, 300, 200);
+    range_cause(100, 50, 100);
+    range_cause(100, 100, 100);
+    range_cause(100, 0, 9'h1FF);
+    range_cause(0, 0, 0);
+    range_cause(ENTRIES, 380, 384);
+    range_cause(ENTRIES, 511, 511);
+    range_cause(ENTRIES + 1, 0, 384);
+    range_cause(32'h3FF, 9'h155, 9'h1AA);
+    range_cause(ENTRIES - 1, 383, 383);
+    clear_range();
+    post_request(0, 370, 382);
+    wait_records();
+    expect_range('0);
+    write_register(RESIDENT_COUNT_ADDRESS, ENTRIES);
+
+    // loads on both phases of the control clock, read at the control edges around them
+    for (int preset = 0; preset < 2; preset++)
+      for (int phase = 0; phase < 2; phase++)
+        for (int offset = -3; offset <= 3; offset++) begin
+          int first = (phase == 1) ? 9'h05A : 9'h1A5;
+          int last = (phase == 1) ? 9'h1A5 : 9'h05A;
+          logic [31:0] old_value = (preset == 1) ? range_word(300, 3, 1'b0) : '0;
+          logic [31:0] new_value = (preset == 1) ? range_word(300, 3, 1'b1) : range_word(first, last, 1'b0);
+          if ((phase + offset) % 2 != 0) continue;
+          load_edge_read(preset[0], phase, offset, first, last, RANGE_ERROR_ADDRESS, report);
+          load_edge_read(preset[0], phase, offset, first, last, STATUS_ADDRESS, status);
+          if (report !== (offset > 0 ? new_value : old_value))
+            fail($sformatf("RANGE_ERROR read %0d core edges after its loading edge returned %h, expected %h",
+                           offset, report, offset > 0 ? new_value : old_value));
+          if (status[8] !== (report != '0))
+            fail($sformatf("STATUS bit 8 reads %b at the edge at which RANGE_ERROR reads %h", status[8], report));
+        end
+
+    // an error and the clearing write in one core cycle, and one or two edges apart
+    clear_range();
+    measure_commit_delay();
+    for (int preset = 0; preset < 2; preset++)
+      for (int delta = -2; delta <= 2; delta++) begin
+        logic [31:0] new_value = range_word(9'h123, 9'h0FE, 1'b0);
+        range_clear_race(preset[0], delta, after_clear);
+        if (after_clear !== (delta == 0 ? new_value : '0))
+          fail($sformatf("RANGE_ERROR reads %h after an error %0d edges from its clear, expected %h", after_clear, delta,
+                         delta == 0 ? new_value : '0));
+        expect_range(delta >= 0 ? new_value : '0);
+      end
+
+    // a count written at the edge that takes the request
+    clear_range();
+    request_at_commit(RESIDENT_COUNT_ADDRESS, 8, ENTRIES, 0, 0, 5, 12);
+    expect_range(range_word(5, 12, 1'b0));
+    clear_range();
+    request_at_commit(RESIDENT_COUNT_ADDRESS, ENTRIES, 8, 0, 0, 5, 12);
+    expect_range('0);
+    request_at_commit(RESIDENT_COUNT_ADDRESS, ENTRIES, 8, 1, 0, 5, 12);
+    expect_range(range_word(5, 12, 1'b0));
+    clear_range();
+    request_at_commit(RESIDENT_COUNT_ADDRESS, 8, 32'h3FF, 1, 0, 5, 384);
+    expect_range(range_word(5, 384, 1'b0));
+    write_register(RESIDENT_COUNT_ADDRESS, ENTRIES);
+
+    // each reset alone: rst_n clears the register, ctrl_rst_n keeps it
+    for (int core = 1; core >= 0; core--) begin
+      range_reset_stream(core[0]);
+      range_reset_records(core[0]);
+      for (int offset = 0; offset <= 3; offset++) range_reset_edge(core[0], offset);
+    end
+    expect_register(ID_ADDRESS, final_revision ? ID_FINAL : ID_BASE);
+    clear_range();
+
+    if (range_reads < 100 || range_loads < 40 || range_repeats < 20)
+      fail($sformatf("bench: only %0d RANGE_ERROR reads, %0d loads and %0d repeats", range_reads, range_loads, range_repeats));
+    $display("FIGURE range_error_reads %0d", range_reads);
+    $display("FIGURE range_error_loads %0d", range_loads);
+  endtask
+
   // run
   task automatic run_test();
     string revision_name = "base";
@@ -1963,6 +2351,7 @@ module jpp_slice_tb;
       "reset_core": test_reset(1'b1, 1'b0);
       "reset_ctrl": test_reset(1'b0, 1'b1);
       "reset_both": test_reset(1'b1, 1'b1);
+      "range_error": test_range_error();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     wait_quiet();
diff --git a/tests/smoke/smoke_tb.sv b/tests/smoke/smoke_tb.sv
index 4995c4f..7da93af 100644
--- a/tests/smoke/smoke_tb.sv
+++ b/tests/smoke/smoke_tb.sv
@@ -710,7 +710,7 @@ module smoke_tb;
   endtask
 
   task automatic test_registers();
-    expect_register(ID_ADDRESS, {16'h4A50, jpp_revision_pkg::REVISION, 2'b00, 10'(ENTRIES)}, "ID");
+    expect_register(ID_ADDRESS, {16'h4A50, jpp_revision_pkg::REVISION, jpp_pkg::ECO_LEVEL, 10'(ENTRIES)}, "ID");
     expect_register(COUNT_ADDRESS, 32'd0, "RESIDENT_COUNT after reset");
     expect_register(TIME_BASE_ADDRESS, 32'd0, "TIME_BASE after reset");
     expect_register(GATE_ADDRESS, 32'h1F, "GATE_ENABLE after reset");
@@ -736,7 +736,7 @@ module smoke_tb;
     axi_write(12'h100, 32'hFFFF_FFFF, 4'hF, 0);
     expect_register(12'h100, 32'd0, "unmapped address");
     expect_register(COUNT_ADDRESS, 32'h100, "RESIDENT_COUNT after an unmapped write");
-    expect_register(12'h014, 32'd0, "address past STATUS");
+    expect_register(12'h018, 32'd0, "address past RANGE_ERROR");
 
     // a read taken at the edge of a write returns the old value
     ctrl_edge();
