// Smoke bench of the control units, wired as in jpp_slice around a stand-in lane
module smoke_tb;

  import jpp_pkg::*;

  localparam int ENTRIES = 384;
  localparam int ROWS = ENTRIES / MACRO_DEPTH;
  localparam int LANE_DELAY = 20;
  localparam int TIMEOUT = 2_000_000;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] COUNT_ADDRESS = 12'h004;
  localparam logic [11:0] TIME_BASE_ADDRESS = 12'h008;
  localparam logic [11:0] GATE_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;

  // clocks and resets
  logic clk = 1'b0;
  logic ctrl_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic scan_en = 1'b0;
  int cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    ctrl_clk_en <= ~ctrl_clk_en;
    cycle <= cycle + 1;
  end

  // ports of the slice
  logic refill_valid = 1'b0;
  logic refill_ready;
  logic [10:0] refill_index = '0;
  logic [255:0] refill_data = '0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_time = '0;
  logic [8:0] req_first = '0;
  logic [8:0] req_last = '0;
  logic pred_valid;
  logic [PRED_BITS-1:0] pred_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // internal nets of the slice
  logic ctrl_clk;
  logic core_reset_n;
  logic ctrl_reset_n;
  logic store_clk;
  logic refill_clk;
  logic output_clk;
  logic store_clock_enable;
  logic refill_clock_enable;
  logic output_clock_enable;
  logic [COUNT_BITS-1:0] resident_count;
  logic signed [7:0] time_base;
  logic [GATE_COUNT-1:0] gate_enable;
  logic macro_gate_enable;
  logic [ENTRY_BITS-1:0] range_first;
  logic [ENTRY_BITS-1:0] range_last;
  logic [31:0] range_report;
  logic [31:0] race_report;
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
  logic sequencer_busy;
  logic write_request;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [1:0] write_third;
  logic [THIRD_BITS-1:0] write_data;
  logic write_grant;
  logic refill_error;
  logic writer_busy;
  logic [RECORD_BITS-1:0] record;
  logic result_valid;
  logic [1:0] result_dimension;
  logic [THIRD_BITS-1:0] lane_third;
  logic output_busy;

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

  jpp_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_clock_enable | ~gate_enable[GATE_OUTPUT] | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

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
    .macro_gate_enable(macro_gate_enable),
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
    .busy_in(sequencer_busy | writer_busy | output_busy),
    .status_clear_strobe(status_clear_strobe),
    .status_clear_bits(status_clear_bits),
    .sticky_error(sticky_error),
    .range_report(range_report),
    .busy(busy)
  );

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
    .macro_gate_enable(macro_gate_enable),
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

  jpp_output_assembler u_output_assembler (
    .clk(clk),
    .output_clk(output_clk),
    .core_reset_n(core_reset_n),
    .result_valid(result_valid),
    .result_dimension(result_dimension),
    .result_position(lane_third[POSITION_LSB +: 64]),
    .result_velocity(lane_third[VELOCITY_LSB +: 32]),
    .result_acceleration(lane_third[ACCELERATION_LSB +: 32]),
    .result_jerk(lane_third[JERK_LSB +: 32]),
    .result_mass(lane_third[EXTRA_LSB +: 32]),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
    .output_clock_enable(output_clock_enable),
    .busy(output_busy)
  );

  // Stand-in lane: each third of a record comes back unchanged as one result,
  // x in the 20th cycle after record_valid, so pred_valid follows the
  // request by LATENCY cycles.
  logic lane_valid [LANE_DELAY + 2];
  logic [RECORD_BITS-1:0] lane_record [LANE_DELAY + 2];

  initial begin
    for (int stage = 0; stage < LANE_DELAY + 2; stage++) begin
      lane_valid[stage] = 1'b0;
    end
  end

  always @(posedge clk) begin
    lane_valid[0] <= record_valid & core_reset_n;
    lane_record[0] <= record;
    for (int stage = 1; stage < LANE_DELAY + 2; stage++) begin
      lane_valid[stage] <= lane_valid[stage - 1] & core_reset_n;
      lane_record[stage] <= lane_record[stage - 1];
    end
  end

  always_comb begin
    result_valid = 1'b0;
    result_dimension = 2'd0;
    lane_third = '0;
    for (int dimension = 0; dimension < 3; dimension++) begin
      if (lane_valid[LANE_DELAY - 1 + dimension]) begin
        result_valid = 1'b1;
        result_dimension = 2'(dimension);
        lane_third = lane_record[LANE_DELAY - 1 + dimension][dimension * THIRD_BITS +: THIRD_BITS];
      end
    end
  end

  // status unit on its own, for the clear and set race
  logic race_range_error = 1'b0;
  logic race_refill_error = 1'b0;
  logic race_strobe = 1'b0;
  logic [1:0] race_bits = 2'b00;
  logic [1:0] race_sticky;
  logic race_busy;

  jpp_status u_race (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ctrl_clk_en(ctrl_clk_en),
    .range_error(race_range_error),
    .range_first('0),
    .range_last('0),
    .refill_error(race_refill_error),
    .busy_in(1'b0),
    .status_clear_strobe(race_strobe),
    .status_clear_bits(race_bits),
    .sticky_error(race_sticky),
    .range_report(race_report),
    .busy(race_busy)
  );

  // macro pins
  logic macro_select [ROWS][3];
  logic macro_pin_select [ROWS][3];
  logic macro_write [ROWS][3];
  logic [5:0] macro_address [ROWS][3];
  logic [THIRD_BITS-1:0] macro_write_data [ROWS][3];

  for (genvar row = 0; row < ROWS; row++) begin : probe_row
    for (genvar third = 0; third < 3; third++) begin : probe_third
      assign macro_select[row][third] = u_record_store.u_row[row].u_third[third].chip_enable;
      assign macro_pin_select[row][third] = u_record_store.u_row[row].u_third[third].u_macro.chip_enable;
      assign macro_write[row][third] = u_record_store.u_row[row].u_third[third].u_macro.write_enable;
      assign macro_address[row][third] = u_record_store.u_row[row].u_third[third].u_macro.address;
      assign macro_write_data[row][third] = u_record_store.u_row[row].u_third[third].u_macro.write_data;
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, name);
    end
  endfunction

  // rules that hold in every cycle only count when broken
  int broken_rules = 0;

  function automatic void watch(input bit condition, input string name);
    if (!condition) begin
      broken_rules++;
      failed++;
      $display("FAIL cycle %0d: %s", cycle, name);
    end
  endfunction

  // patterns
  function automatic logic [THIRD_BITS-1:0] beat_data(input int entry, input int third, input int seed);
    logic [THIRD_BITS-1:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = {8'(seed), 4'(word), 2'(third), 9'(entry), 9'(entry * 7 + seed * 13 + word)};
    end
    return data;
  endfunction

  function automatic logic [PRED_BITS-1:0] expected_pred(input logic [RECORD_BITS-1:0] value);
    logic [PRED_BITS-1:0] pred;
    logic [THIRD_BITS-1:0] third_value;
    pred = '0;
    for (int dimension = 0; dimension < 3; dimension++) begin
      third_value = value[dimension * THIRD_BITS +: THIRD_BITS];
      pred[PRED_POSITION_LSB + 64 * dimension +: 64] = third_value[POSITION_LSB +: 64];
      pred[PRED_VELOCITY_LSB + 32 * dimension +: 32] = third_value[VELOCITY_LSB +: 32];
      pred[PRED_ACCELERATION_LSB + 32 * dimension +: 32] = third_value[ACCELERATION_LSB +: 32];
      if (jpp_revision_pkg::JERK) begin
        pred[PRED_JERK_LSB + 32 * dimension +: 32] = third_value[JERK_LSB +: 32];
      end
    end
    pred[PRED_MASS_LSB +: 32] = value[EXTRA_LSB +: 32];
    return pred;
  endfunction

  // scoreboard
  typedef struct {
    int cycle;
    int entry;
    logic [63:0] time_value;
    logic [7:0] time_base;
    logic [RECORD_BITS-1:0] value;
  } read_t;

  typedef struct {
    int cycle;
    int entry;
    int third;
    logic [THIRD_BITS-1:0] data;
  } beat_t;

  typedef struct {
    int cycle;
    logic [PRED_BITS-1:0] data;
  } pred_t;

  read_t expected_reads [$];
  read_t issued_reads [$];
  beat_t queued_beats [$];
  pred_t expected_preds [$];
  int expected_range_errors [$];
  int expected_refill_errors [$];
  int accept_cycles [$];
  logic [THIRD_BITS-1:0] shadow [ENTRIES][3];
  int last_read_cycle = -100;
  int worst_write_delay = 0;
  int blocked_grants = 0;
  int scan_holds = 0;
  int stable_until = -1;
  logic [PRED_BITS-1:0] last_pred_data;
  logic [RECORD_BITS-1:0] stable_record;

  // The flops hold X until the reset has reached them, two edges in.
  always @(posedge clk) begin
    automatic bit request_accept = req_valid && req_ready && rst_n && ctrl_rst_n;
    automatic bit beat_accept = refill_valid && refill_ready && rst_n;

    if (cycle >= 2) begin
      monitor_cycle(request_accept, beat_accept);
    end
  end

  function automatic void monitor_cycle(input bit request_accept, input bit beat_accept);
    int writes = 0;

    // macro writes at this edge
    for (int row = 0; row < ROWS; row++) begin
      for (int third = 0; third < 3; third++) begin
        watch(macro_pin_select[row][third] == (macro_select[row][third] && !scan_en), "chip enable pin follows its flop and scan_en");
        if (macro_select[row][third] && scan_en) begin
          scan_holds++;
        end
        if (macro_select[row][third] && macro_write[row][third]) begin
          beat_t beat;
          writes++;
          if (queued_beats.size() == 0) begin
            check(1'b0, "macro write with no beat queued");
          end else begin
            beat = queued_beats.pop_front();
            check(beat.entry == row * MACRO_DEPTH + int'(macro_address[row][third]) && beat.third == third, "write goes to the macro and address of its beat");
            check(macro_write_data[row][third] == beat.data, "write data of the beat");
            check(cycle - beat.cycle <= 3, "beat taken in cycle h written by the end of h+3");
            if (cycle - beat.cycle > worst_write_delay) begin
              worst_write_delay = cycle - beat.cycle;
            end
            shadow[beat.entry][beat.third] = beat.data;
          end
        end
      end
    end
    watch(writes <= 1, "at most one macro write per cycle");

    if (write_request && !write_grant) begin
      blocked_grants++;
    end
    if ((beat_accept && int'(refill_index[10:2]) < ENTRIES && refill_index[1:0] != 2'd3) || write_grant) begin
      watch(refill_clock_enable, "refill clock enable covers pushes and grants");
    end

    // refill beats
    if (beat_accept) begin
      if (int'(refill_index[10:2]) < ENTRIES && refill_index[1:0] != 2'd3) begin
        queued_beats.push_back('{cycle, int'(refill_index[10:2]), int'(refill_index[1:0]), refill_data});
      end else begin
        expected_refill_errors.push_back(cycle + 1);
      end
    end
    if (refill_error) begin
      check(expected_refill_errors.size() > 0 && expected_refill_errors.pop_front() == cycle, "refill error one cycle after a bad beat");
    end

    // requests
    if (request_accept) begin
      int limit = (int'(resident_count) < ENTRIES) ? int'(resident_count) : ENTRIES;
      accept_cycles.push_back(cycle);
      check(cycle - last_read_cycle >= 3, "request taken three cycles after the last read");
      if (req_first <= req_last && int'(req_last) < limit) begin
        for (int entry = int'(req_first); entry <= int'(req_last); entry++) begin
          expected_reads.push_back('{cycle + 3 * (entry - int'(req_first)), entry, req_time, time_base, '0});
        end
      end else begin
        expected_range_errors.push_back(cycle + 1);
      end
    end
    if (range_error) begin
      check(expected_range_errors.size() > 0 && expected_range_errors.pop_front() == cycle, "range error one cycle after a bad request");
    end

    // read schedule
    if (read_next) begin
      read_t read;
      watch(cycle - last_read_cycle >= 3, "reads at least three cycles apart");
      watch(queued_beats.size() == 0 || queued_beats[0].cycle >= cycle - 1, "beats taken two cycles before read_next are written");
      last_read_cycle = cycle;
      if (expected_reads.size() == 0) begin
        check(1'b0, "read_next with no read expected");
      end else begin
        read = expected_reads.pop_front();
        check(read.cycle == cycle, $sformatf("read of entry %0d in cycle %0d", read.entry, read.cycle));
        check(read.entry == int'(read_next_entry), $sformatf("read_next_entry %0d, expected %0d", read_next_entry, read.entry));
        issued_reads.push_back(read);
      end
    end

    // the macro reads at the end of the cycle after read_next
    foreach (issued_reads[index]) begin
      if (issued_reads[index].cycle == cycle - 1) begin
        for (int third = 0; third < 3; third++) begin
          issued_reads[index].value[third * THIRD_BITS +: THIRD_BITS] = shadow[issued_reads[index].entry][third];
        end
      end
    end

    if (store_clock_enable) begin
      watch(issued_reads.size() > 0 && issued_reads[0].cycle == cycle - 2, "store clock enable only in the capture cycle");
    end

    // records
    // With the store clock forced on, the capture register reloads the macros'
    // read data, which are unknown after a cycle without chip enable.
    if (cycle <= stable_until && gate_enable[GATE_STORE]) begin
      watch(record == stable_record, "record steady until the next capture");
    end
    if (record_valid) begin
      read_t read;
      if (issued_reads.size() == 0) begin
        check(1'b0, "record_valid with no read issued");
      end else begin
        read = issued_reads.pop_front();
        check(cycle == read.cycle + 3, "record valid three cycles after read_next");
        check(record == read.value, $sformatf("record of entry %0d", read.entry));
        check(record_time == read.time_value && record_time_base == read.time_base, $sformatf("time of entry %0d", read.entry));
        expected_preds.push_back('{cycle + LATENCY - 3, expected_pred(read.value)});
        stable_until = cycle + 2;
        stable_record = record;
      end
    end

    // predicted records
    if (cycle > 2) begin
      watch(pred_valid || pred_data === last_pred_data, "pred_data holds while pred_valid is low");
    end
    last_pred_data = pred_data;
    if (pred_valid) begin
      pred_t pred;
      if (expected_preds.size() == 0) begin
        check(1'b0, "pred_valid with no record");
      end else begin
        pred = expected_preds.pop_front();
        check(cycle == pred.cycle, "pred_valid LATENCY cycles after its read_next");
        check(pred_data == pred.data, "pred_data of the record");
      end
    end

    // a core reset drops all that is in flight
    if (!core_reset_n) begin
      expected_reads.delete();
      issued_reads.delete();
      queued_beats.delete();
      expected_preds.delete();
      expected_range_errors.delete();
      expected_refill_errors.delete();
      stable_until = -1;
    end
  endfunction

  function automatic bit scoreboard_empty();
    return expected_reads.size() == 0 && issued_reads.size() == 0 && queued_beats.size() == 0
      && expected_preds.size() == 0 && expected_range_errors.size() == 0 && expected_refill_errors.size() == 0;
  endfunction

  // Drivers change inputs 1 unit after an edge and return there, so the
  // monitor and the units never see a change at an edge.
  task automatic core_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic ctrl_edge();
    @(posedge ctrl_clk);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) core_edge();
  endtask

  task automatic settle();
    int waited = 0;
    while (!scoreboard_empty() && waited < 5000) begin
      core_edge();
      waited++;
    end
    core_cycles(40);
    check(scoreboard_empty(), "all reads, records, beats and predictions accounted for");
  endtask

  task automatic send_beat(input int entry, input int third, input logic [THIRD_BITS-1:0] data);
    refill_valid = 1'b1;
    refill_index = {9'(entry), 2'(third)};
    refill_data = data;
    while (!refill_ready) begin
      core_edge();
    end
    core_edge();
    refill_valid = 1'b0;
  endtask

  task automatic fill_store(input int first, input int last, input int seed);
    for (int entry = first; entry <= last; entry++) begin
      for (int third = 0; third < 3; third++) begin
        send_beat(entry, third, beat_data(entry, third, seed));
      end
    end
  endtask

  task automatic send_request(input int first, input int last, input logic [63:0] time_value);
    req_valid = 1'b1;
    req_first = 9'(first);
    req_last = 9'(last);
    req_time = time_value;
    while (!req_ready) begin
      core_edge();
    end
    core_edge();
    req_valid = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int data_lag);
    fork
      begin
        repeat (data_lag < 0 ? -data_lag : 0) ctrl_edge();
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        while (!axi_awready) begin
          ctrl_edge();
        end
        ctrl_edge();
        axi_awvalid = 1'b0;
      end
      begin
        repeat (data_lag > 0 ? data_lag : 0) ctrl_edge();
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
        while (!axi_wready) begin
          ctrl_edge();
        end
        ctrl_edge();
        axi_wvalid = 1'b0;
      end
    join
    axi_bready = 1'b1;
    while (!axi_bvalid) begin
      ctrl_edge();
    end
    check(axi_bresp == 2'b00, "BRESP OKAY");
    ctrl_edge();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready) begin
      ctrl_edge();
    end
    ctrl_edge();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) begin
      ctrl_edge();
    end
    data = axi_rdata;
    check(axi_rresp == 2'b00, "RRESP OKAY");
    ctrl_edge();
    axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(address, data);
    check(data == value, $sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // tests
  task automatic test_reset_release();
    core_cycles(6);
    check(!req_ready && !refill_ready, "core readies low in reset");
    check(!axi_awready && !axi_wready && !axi_arready, "AXI readies low in reset");
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    core_edge();
    check(core_reset_n && !req_ready && !refill_ready, "core readies low until core_reset_n is high");
    core_edge();
    check(req_ready && refill_ready, "core readies rise one edge after core_reset_n");
    core_cycles(4);
    check(axi_awready && axi_wready && axi_arready, "AXI readies high after reset");
  endtask

  task automatic test_registers();
    expect_register(ID_ADDRESS, {16'h4A50, jpp_pkg::LAYOUT_GENERATION, jpp_revision_pkg::REVISION, jpp_pkg::REGISTER_LEVEL, 10'(ENTRIES)}, "ID");
    expect_register(COUNT_ADDRESS, 32'd0, "RESIDENT_COUNT after reset");
    expect_register(TIME_BASE_ADDRESS, 32'd0, "TIME_BASE after reset");
    expect_register(GATE_ADDRESS, 32'h3F, "GATE_ENABLE after reset");
    expect_register(STATUS_ADDRESS, 32'd0, "STATUS after reset");

    axi_write(COUNT_ADDRESS, 32'd100, 4'hF, 0);
    expect_register(COUNT_ADDRESS, 32'd100, "RESIDENT_COUNT written");
    axi_write(COUNT_ADDRESS, 32'd1000, 4'hF, 0);
    expect_register(COUNT_ADDRESS, 32'(ENTRIES), "RESIDENT_COUNT saturates");
    axi_write(COUNT_ADDRESS, 32'h200, 4'b0001, 0);
    expect_register(COUNT_ADDRESS, 32'h100, "RESIDENT_COUNT low byte only");
    axi_write(COUNT_ADDRESS, 32'h3FF, 4'b0000, 0);
    expect_register(COUNT_ADDRESS, 32'h100, "RESIDENT_COUNT with no strobe");

    axi_write(TIME_BASE_ADDRESS, 32'hFFFF_FFF6, 4'hF, 3);
    expect_register(TIME_BASE_ADDRESS, 32'hF6, "TIME_BASE, W after AW");
    axi_write(TIME_BASE_ADDRESS, 32'h11, 4'b0010, -3);
    expect_register(TIME_BASE_ADDRESS, 32'hF6, "TIME_BASE, AW after W, lane 0 off");
    axi_write(GATE_ADDRESS, 32'h0A, 4'h1, 0);
    expect_register(GATE_ADDRESS, 32'h0A, "GATE_ENABLE written");
    axi_write(GATE_ADDRESS, 32'h3F, 4'h1, 0);

    axi_write(12'h100, 32'hFFFF_FFFF, 4'hF, 0);
    expect_register(12'h100, 32'd0, "unmapped address");
    expect_register(COUNT_ADDRESS, 32'h100, "RESIDENT_COUNT after an unmapped write");
    expect_register(12'h018, 32'd0, "address past RANGE_ERROR");

    // a read taken at the edge of a write returns the old value
    ctrl_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = COUNT_ADDRESS;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd200;
    axi_wstrb = 4'hF;
    check(axi_awready && axi_wready, "AW and W taken together");
    ctrl_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = COUNT_ADDRESS;
    axi_rready = 1'b1;
    check(axi_arready, "AR taken at the write edge");
    ctrl_edge();
    axi_arvalid = 1'b0;
    check(resident_count == 200, "write done at the AR edge");
    check(axi_rvalid && axi_rdata == 32'h100, "read at the write edge returns the old value");
    ctrl_edge();
    axi_rready = 1'b0;
    axi_bready = 1'b1;
    while (!axi_bvalid) begin
      ctrl_edge();
    end
    ctrl_edge();
    axi_bready = 1'b0;
    expect_register(COUNT_ADDRESS, 32'd200, "RESIDENT_COUNT after the race");
  endtask

  task automatic test_refill_and_requests();
    int first_accept;
    axi_write(COUNT_ADDRESS, 32'(ENTRIES), 4'hF, 0);
    axi_write(TIME_BASE_ADDRESS, 32'hFB, 4'hF, 0);
    fill_store(0, ENTRIES - 1, 1);
    settle();

    // a long range, then back-to-back ranges of other lengths
    accept_cycles.delete();
    send_request(0, 7, 64'h1234_5678_9ABC_DEF0);
    send_request(64, 65, 64'h0000_0000_0000_0042);
    send_request(383, 383, 64'hFFFF_FFFF_FFFF_FFFF);
    send_request(130, 132, 64'h8000_0000_0000_0001);
    settle();
    first_accept = accept_cycles[0];
    check(accept_cycles[1] == first_accept + 24, "second request taken with no gap");
    check(accept_cycles[2] == first_accept + 30, "third request taken with no gap");
    check(accept_cycles[3] == first_accept + 33, "fourth request taken with no gap");
  endtask

  task automatic test_bad_requests_and_beats();
    axi_write(COUNT_ADDRESS, 32'd10, 4'hF, 0);
    accept_cycles.delete();
    send_request(3, 2, 64'd1);
    send_request(5, 10, 64'd2);
    send_request(0, 9, 64'd3);
    send_request(9, 9, 64'd4);
    settle();
    check(accept_cycles[1] == accept_cycles[0] + 1 && accept_cycles[2] == accept_cycles[1] + 1, "bad requests read nothing and hold up no request");
    expect_register(STATUS_ADDRESS, 32'h100, "range error sticky");

    send_beat(5, 3, beat_data(5, 3, 9));
    send_beat(ENTRIES, 0, beat_data(ENTRIES, 0, 9));
    send_beat(511, 1, beat_data(511, 1, 9));
    send_beat(5, 2, beat_data(5, 2, 9));
    settle();
    expect_register(STATUS_ADDRESS, 32'h300, "both errors sticky");

    axi_write(STATUS_ADDRESS, 32'h0, 4'hF, 0);
    expect_register(STATUS_ADDRESS, 32'h300, "writing zeros clears nothing");
    axi_write(STATUS_ADDRESS, 32'h100, 4'hF, 0);
    expect_register(STATUS_ADDRESS, 32'h200, "range error cleared");
    axi_write(STATUS_ADDRESS, 32'h200, 4'b0001, 0);
    expect_register(STATUS_ADDRESS, 32'h200, "clear needs the strobe of byte 1");
    axi_write(STATUS_ADDRESS, 32'h200, 4'hF, 0);
    expect_register(STATUS_ADDRESS, 32'h000, "refill error cleared");
  endtask

  task automatic test_busy();
    logic [31:0] status;
    axi_write(COUNT_ADDRESS, 32'(ENTRIES), 4'hF, 0);
    send_request(0, 99, 64'd77);
    core_cycles(2);
    axi_read(STATUS_ADDRESS, status);
    check(status[0], $sformatf("busy while a range runs, STATUS %08h", status));
    settle();
    expect_register(STATUS_ADDRESS, 32'h0, "idle after the range");
  endtask

  task automatic test_status_race();
    // set both bits
    race_range_error = 1'b1;
    race_refill_error = 1'b1;
    core_edge();
    race_range_error = 1'b0;
    race_refill_error = 1'b0;
    check(race_sticky == 2'b11, "error strobes set the sticky bits");

    // clear of bit 0 with an error in the same core cycle
    ctrl_edge();
    race_strobe = 1'b1;
    race_bits = 2'b01;
    race_range_error = 1'b1;
    core_edge();
    race_range_error = 1'b0;
    check(race_sticky == 2'b11, "error wins over a clear in the same cycle");
    core_edge();
    race_strobe = 1'b0;
    check(race_sticky == 2'b11, "bit kept after the race");

    // a plain clear acts in the first core cycle
    ctrl_edge();
    race_strobe = 1'b1;
    race_bits = 2'b01;
    core_edge();
    check(race_sticky == 2'b10, "clear acts in the first core cycle");

    // an error in the second cycle of the strobe is kept
    race_range_error = 1'b1;
    core_edge();
    race_range_error = 1'b0;
    race_strobe = 1'b0;
    check(race_sticky == 2'b11, "error in the second strobe cycle kept");
    core_edge();
    check(race_sticky == 2'b11, "clear acts once per strobe");

    // the bits select what is cleared
    ctrl_edge();
    race_strobe = 1'b1;
    race_bits = 2'b00;
    ctrl_edge();
    check(race_sticky == 2'b11, "clear with no bits");
    race_bits = 2'b10;
    ctrl_edge();
    race_strobe = 1'b0;
    check(race_sticky == 2'b01, "clear bits select the bit");
  endtask

  task automatic test_forced_clocks();
    axi_write(GATE_ADDRESS, 32'h20, 4'hF, 0);
    fork
      begin
        send_request(0, 20, 64'd5);
        send_request(200, 203, 64'd6);
      end
      fill_store(193, 202, 2);
    join
    settle();
    send_request(190, 205, 64'd7);
    settle();
    axi_write(GATE_ADDRESS, 32'h3F, 4'hF, 0);
  endtask

  task automatic test_refill_under_reads();
    int blocked_before;
    blocked_before = blocked_grants;
    fork
      send_request(192, 255, 64'd8);
      begin
        core_cycles(7);
        fill_store(200, 215, 3);
      end
    join
    settle();
    check(blocked_grants > blocked_before, "reads blocked some writes");

    // a request taken two cycles after the last beat reads the new data
    send_beat(250, 0, beat_data(250, 0, 4));
    send_beat(250, 1, beat_data(250, 1, 4));
    send_beat(250, 2, beat_data(250, 2, 4));
    core_cycles(1);
    send_request(250, 250, 64'd9);
    settle();
    send_beat(251, 2, beat_data(251, 2, 5));
    core_cycles(1);
    send_request(251, 251, 64'd10);
    settle();
  endtask

  task automatic test_ctrl_reset_mid_range();
    logic [31:0] data;
    axi_write(COUNT_ADDRESS, 32'(ENTRIES), 4'hF, 0);
    send_request(0, 30, 64'd11);
    core_cycles(10);

    // an AR offered at the edge that samples ctrl_rst_n low is dropped
    ctrl_edge();
    ctrl_rst_n = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = ID_ADDRESS;
    check(axi_arready, "AR ready before the reset edge");
    ctrl_edge();
    check(!axi_awready && !axi_wready && !axi_arready, "AXI readies fall at the first edge of ctrl reset");
    check(!axi_rvalid, "AR at the reset edge discarded");
    check(!req_ready, "req_ready low in ctrl reset");
    axi_arvalid = 1'b0;
    core_cycles(6);
    check(!req_ready && !axi_arready, "readies stay low in ctrl reset");
    ctrl_rst_n = 1'b1;
    settle();
    expect_register(COUNT_ADDRESS, 32'd0, "RESIDENT_COUNT reset by ctrl reset");
    expect_register(GATE_ADDRESS, 32'h3F, "GATE_ENABLE reset by ctrl reset, bit 5 kept");
    axi_read(ID_ADDRESS, data);
    check(data[31:16] == 16'h4A50, "AXI works after ctrl reset");
  endtask

  task automatic test_core_reset();
    axi_write(COUNT_ADDRESS, 32'(ENTRIES), 4'hF, 0);
    send_request(0, 30, 64'd12);
    while (!req_ready) begin
      core_edge();
    end

    // a request and a beat offered at the edge that samples rst_n low are dropped
    rst_n = 1'b0;
    req_valid = 1'b1;
    req_first = 9'd1;
    req_last = 9'd1;
    refill_valid = 1'b1;
    refill_index = {9'd1, 2'd0};
    refill_data = '1;
    check(req_ready && refill_ready, "core readies high before the reset edge");
    core_edge();
    check(!req_ready && !refill_ready, "core readies fall at the first edge of core reset");
    req_valid = 1'b0;
    refill_valid = 1'b0;
    core_cycles(3);
    expect_register(STATUS_ADDRESS, 32'h2, "STATUS shows core in reset");
    check(!req_ready && !refill_ready, "core readies stay low in core reset");
    check(!record_valid && !pred_valid, "no records in core reset");
    rst_n = 1'b1;
    settle();
    check(shadow[1][0] != '1, "beat at the reset edge not written");
    send_request(1, 1, 64'd13);
    settle();
  endtask

  task automatic test_scan_enable();
    scan_en = 1'b1;
    send_beat(300, 0, beat_data(300, 0, 6));
    core_cycles(4);
    scan_en = 1'b0;
    check(scan_holds > 0, "scan_en held a chip enable low");
    core_cycles(4);
  endtask

  initial begin
    test_reset_release();
    test_registers();
    test_refill_and_requests();
    test_bad_requests_and_beats();
    test_busy();
    test_status_race();
    test_forced_clocks();
    test_refill_under_reads();
    test_ctrl_reset_mid_range();
    test_core_reset();
    test_scan_enable();
    check(broken_rules == 0, "every-cycle rules held");
    $display("worst beat to write: %0d cycles, %0d blocked grant cycles", worst_write_delay, blocked_grants);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke bench failed");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "smoke bench timed out");
  end

endmodule
