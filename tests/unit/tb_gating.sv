// Clock gating of the slice, from the datapath gates to the clock of every store macro
module tb_gating;

  localparam logic [11:0] RESIDENT_COUNT_ADDRESS = 12'h004;
  localparam logic [11:0] GATE_ENABLE_ADDRESS = 12'h00C;
  localparam int GATES = 5;
  localparam int WINDOW = 64;
  localparam int SETTLE = 40;

  localparam int ENTRIES = 384;
  localparam int ROWS = 6;
  localparam int MACROS = 3 * ROWS;
  localparam int WRITE_LIMIT = 4;
  localparam int DRAIN = 40;
  localparam int IDLE_LIMIT = 2000;
  localparam int REPORT_LIMIT = 12;

  // scenes of the macro clock check
  localparam int IDLE = 0;
  localparam int STREAM = 1;
  localparam int REFILL = 2;
  localparam int BACK_TO_BACK = 3;
  localparam int CORE_RESET = 4;
  localparam int CTRL_RESET = 5;
  localparam int SHIFT = 6;
  localparam int FREE = 7;
  localparam int SCENES = 8;

  string scene_name [SCENES] = '{"idle", "stream", "refill", "back_to_back",
                                 "core_reset", "ctrl_reset", "shift", "free"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ctrl_clk_en = 1'b0;
  logic scan_en = 1'b0;

  logic refill_valid = 1'b0;
  logic refill_ready;
  logic [10:0] refill_index = '0;
  logic [255:0] refill_data = '0;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_time = '0;
  logic [8:0] req_first = '0;
  logic [8:0] req_last = '0;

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
  logic axi_rvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic pred_valid;
  logic [511:0] pred_data;
  logic [15:0] scan_out;

  always #5 clk = ~clk;

  // the control clock runs at half rate
  always @(posedge clk) begin
    ctrl_clk_en <= ~ctrl_clk_en;
  end

  jpp_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_clk_en(ctrl_clk_en),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_index(refill_index),
    .refill_data(refill_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_time(req_time),
    .req_first(req_first),
    .req_last(req_last),
    .pred_valid(pred_valid),
    .pred_data(pred_data),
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
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // edges of each gated clock, in the order of the GATE_ENABLE bits
  int edges [GATES];
  logic counting = 1'b0;

  always @(posedge dut.store_clk) if (counting) edges[0]++;
  always @(posedge dut.refill_clk) if (counting) edges[1]++;
  always @(posedge dut.step_clk) if (counting) edges[2]++;
  always @(posedge dut.lane_clk) if (counting) edges[3]++;
  always @(posedge dut.output_clk) if (counting) edges[4]++;

  // Every gated clock rises with the core clock. A gate fed the inverted
  // clock pulses once a cycle as well, half a cycle late, which the counts
  // above and the testbench's outputs do not show.
  int phase_checked = 0;
  int phase_failed = 0;

  task automatic check_phase(string name);
    phase_checked++;
    if (clk !== 1'b1) begin
      phase_failed++;
      if (phase_failed <= 12) $display("FAIL phase: %s rose at %0t with clk low", name, $time);
    end
  endtask

  always @(posedge dut.store_clk) check_phase("store_clk");
  always @(posedge dut.refill_clk) check_phase("refill_clk");
  always @(posedge dut.step_clk) check_phase("step_clk");
  always @(posedge dut.lane_clk) check_phase("lane_clk");
  always @(posedge dut.output_clk) check_phase("output_clk");

  int passed = 0;
  int failed = 0;

  // macro pins, macro m being third m % 3 of row m / 3
  int pulse_count [MACROS];
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [5:0] macro_address [MACROS];

  for (genvar row = 0; row < ROWS; row++) begin : probe_row
    for (genvar third = 0; third < 3; third++) begin : probe_third
      localparam int INDEX = 3 * row + third;
      int count = 0;

      always @(posedge dut.u_record_store.u_row[row].u_third[third].u_macro.u_ram.clk) begin
        count++;
        check_phase($sformatf("macro %0d.%0d clk", row, third));
      end

      assign pulse_count[INDEX] = count;
      assign macro_ce[INDEX] = dut.u_record_store.u_row[row].u_third[third].u_macro.u_ram.ce_in;
      assign macro_we[INDEX] = dut.u_record_store.u_row[row].u_third[third].u_macro.u_ram.we_in;
      assign macro_address[INDEX] = dut.u_record_store.u_row[row].u_third[third].u_macro.u_ram.addr_in;
    end
  end

  // The bench drives on falling edges only. A control edge follows a falling
  // edge at which ctrl_clk_en is high.
  logic [11:0] written_address = '0;
  logic [31:0] written_value = '0;

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic address_taken;
    logic data_taken;
    logic response_taken;
    @(negedge clk);
    written_address = address;
    written_value = value;
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (axi_bready) begin
      @(negedge clk);
      if (ctrl_clk_en) begin
        address_taken = axi_awvalid & axi_awready;
        data_taken = axi_wvalid & axi_wready;
        response_taken = axi_bvalid & axi_bready;
        @(negedge clk);
        if (address_taken) axi_awvalid = 1'b0;
        if (data_taken) axi_wvalid = 1'b0;
        if (response_taken) axi_bready = 1'b0;
      end
    end
  endtask

  // Each clock must give no edge in the window when its bit is set, and an
  // edge in every cycle when it is clear.
  task automatic check_window(logic [GATES-1:0] enabled, string label);
    repeat (SETTLE) @(posedge clk);
    @(negedge clk);
    for (int gate = 0; gate < GATES; gate++) edges[gate] = 0;
    counting = 1'b1;
    repeat (WINDOW) @(negedge clk);
    counting = 1'b0;
    for (int gate = 0; gate < GATES; gate++) begin
      int expected = enabled[gate] ? 0 : WINDOW;
      if (edges[gate] == expected) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: gate %0d gave %0d edges in %0d cycles, %0d expected",
                 label, gate, edges[gate], WINDOW, expected);
      end
    end
  endtask

  // traffic queues
  // A driver offers the head of its queue until the checker has seen it taken.
  typedef struct {
    logic [8:0] first;
    logic [8:0] last;
  } request_t;

  logic [10:0] beat_queue [$];
  request_t request_queue [$];
  logic beat_taken = 1'b0;
  logic request_taken = 1'b0;

  always @(negedge clk) begin
    if (beat_taken) void'(beat_queue.pop_front());
    if (beat_queue.size() != 0 && (!refill_valid || beat_taken)) begin
      refill_index = beat_queue[0];
      refill_data = {8{$urandom}};
    end
    refill_valid = beat_queue.size() != 0;

    if (request_taken) void'(request_queue.pop_front());
    if (request_queue.size() != 0 && (!req_valid || request_taken)) begin
      req_first = request_queue[0].first;
      req_last = request_queue[0].last;
      req_time = {$urandom, $urandom};
    end
    req_valid = request_queue.size() != 0;
  end

  // access model
  // We predict every access from the port traffic alone. A request taken in
  // cycle c reads its entries in cycles c+1, c+4 and so on, and a refill beat
  // waits in a two-beat buffer for a cycle in which its row is not read. An
  // access decided in cycle c is the macro access at the edge ending c+1.
  typedef struct {
    int entry;
    int third;
    int taken;
  } beat_t;

  beat_t buffer [$];
  logic sequence_active = 1'b0;
  int next_entry;
  int last_entry;
  int next_read;
  int resident = 0;
  logic rst_n_before = 1'b0;

  logic planned [MACROS] = '{default: 1'b0};
  logic planned_write [MACROS] = '{default: 1'b0};
  logic [5:0] planned_address [MACROS] = '{default: 6'd0};

  // what one edge must show, taken in the cycle that it ends
  logic expect_access [MACROS];
  logic expect_write [MACROS];
  logic [5:0] expect_address [MACROS];
  logic seen_ce [MACROS];
  logic seen_we [MACROS];
  logic [5:0] seen_address [MACROS];
  logic seen_scan;
  logic seen_free;
  int last_count [MACROS];

  // GATE_ENABLE[5] as the gates see it. A write changes it at the control
  // edge that raises its response, and a control edge at which both resets
  // are active as registered sets it. Either change reaches the macro clocks
  // at the next core edge.
  logic macro_gate_enable = 1'b1;
  logic ctrl_reset_low = 1'b1;
  logic core_reset_low = 1'b1;
  logic bvalid_before = 1'b0;

  logic checking = 1'b0;
  logic have_sample = 1'b0;
  int cycle = 0;
  int scene = IDLE;
  int reported = 0;

  // figures of each scene
  int scene_cycles [SCENES];
  int scene_passed [SCENES];
  int scene_failed [SCENES];
  int reads_seen [SCENES];
  int writes_seen [SCENES];
  int records [SCENES];
  int beats [SCENES];
  int dropped [SCENES];
  int deferred [SCENES];
  int predictions [SCENES];
  int shift_cycles [SCENES];
  int shift_pulses [SCENES];
  int free_edges [SCENES];
  int gated_edges [SCENES];
  int gated_before;
  int worst_write [SCENES];
  int macro_failed [MACROS];

  task automatic model_fail(string message);
    scene_failed[scene]++;
    $display("FAIL %s: cycle %0d: %s", scene_name[scene], cycle, message);
  endtask

  task automatic plan(int row, int third, logic write, logic [5:0] address);
    int index = 3 * row + third;
    if (planned[index]) model_fail($sformatf("macro %0d.%0d planned twice", row, third));
    planned[index] = 1'b1;
    planned_write[index] = write;
    planned_address[index] = address;
  endtask

  // one macro at the edge that ended the sampled cycle
  task automatic check_edge(int index, int pulses);
    logic access;
    logic good;
    logic running;
    string wanted;
    access = expect_access[index] & ~seen_scan;
    running = seen_scan | seen_free;
    good = pulses == ((access || running) ? 1 : 0) && pulses == ((seen_ce[index] || running) ? 1 : 0) &&
           seen_ce[index] == access;
    if (seen_free) free_edges[scene]++;
    else gated_edges[scene]++;
    if (access) good = good && seen_we[index] == expect_write[index] &&
                      seen_address[index] == expect_address[index];

    if (pulses != 0 && seen_ce[index]) begin
      if (seen_we[index]) writes_seen[scene]++;
      else reads_seen[scene]++;
    end
    if (seen_scan) shift_pulses[scene] += pulses;

    if (good) begin
      scene_passed[scene]++;
    end else begin
      scene_failed[scene]++;
      macro_failed[index]++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        if (seen_scan) wanted = "shift";
        else if (seen_free && !access) wanted = "a pulse with no access";
        else if (!access) wanted = "no access";
        else if (expect_write[index]) wanted = $sformatf("write of address %0d", expect_address[index]);
        else wanted = $sformatf("read of address %0d", expect_address[index]);
        $display("FAIL %s: macro %0d.%0d at edge %0d gave %0d clock pulses with ce_in %0d, we_in %0d, address %0d, scan_en %0d, GATE_ENABLE bit 5 %0d; %s expected",
                 scene_name[scene], index / 3, index % 3, cycle, pulses, seen_ce[index],
                 seen_we[index], seen_address[index], seen_scan, !seen_free, wanted);
      end
    end
  endtask

  // Every cycle is checked one time unit after its falling edge, when the
  // bench inputs have settled and before the next rising edge.
  always @(negedge clk) begin
    #1;
    if (axi_bvalid === 1'b1 && !bvalid_before && written_address == GATE_ENABLE_ADDRESS)
      macro_gate_enable = written_value[5];
    bvalid_before = (axi_bvalid === 1'b1);
    if (checking) begin
      logic core_in_reset;
      logic reading;
      int read_entry;

      // the edge that ended the previous cycle
      if (have_sample) begin
        scene_cycles[scene]++;
        if (seen_scan) shift_cycles[scene]++;
        for (int index = 0; index < MACROS; index++) begin
          check_edge(index, pulse_count[index] - last_count[index]);
        end
      end

      // this cycle
      cycle++;
      have_sample = 1'b1;
      seen_scan = scan_en;
      seen_free = ~macro_gate_enable;
      for (int index = 0; index < MACROS; index++) begin
        last_count[index] = pulse_count[index];
        seen_ce[index] = macro_ce[index];
        seen_we[index] = macro_we[index];
        seen_address[index] = macro_address[index];
        expect_access[index] = planned[index];
        expect_write[index] = planned_write[index];
        expect_address[index] = planned_address[index];
        planned[index] = 1'b0;
      end
      if (pred_valid) predictions[scene]++;

      // The core reset is the port registered once, and it clears the
      // chip enables at the end of every cycle in which it is low.
      core_in_reset = !rst_n_before;
      rst_n_before = rst_n;

      // reads
      reading = 1'b0;
      if (sequence_active && next_read == cycle) begin
        reading = 1'b1;
        read_entry = next_entry;
        sequence_active = next_entry != last_entry;
        next_entry++;
        next_read = cycle + 3;
      end

      request_taken = req_valid & req_ready & rst_n & ctrl_rst_n;
      if (request_taken) begin
        if (req_first <= req_last && int'(req_last) < resident) begin
          if (reading || sequence_active) model_fail("request taken while an earlier one still reads");
          reading = 1'b1;
          read_entry = int'(req_first);
          records[scene] += int'(req_last) - int'(req_first) + 1;
          sequence_active = req_first != req_last;
          next_entry = int'(req_first) + 1;
          last_entry = int'(req_last);
          next_read = cycle + 3;
        end
      end

      if (reading) begin
        for (int third = 0; third < 3; third++) plan(read_entry / 64, third, 1'b0, 6'(read_entry));
      end

      // refill writes, deferred while their row is read
      if (buffer.size() != 0 && buffer[0].taken < cycle) begin
        if (reading && buffer[0].entry / 64 == read_entry / 64) begin
          deferred[scene]++;
        end else begin
          plan(buffer[0].entry / 64, buffer[0].third, 1'b1, 6'(buffer[0].entry));
          if (cycle + 1 - buffer[0].taken > worst_write[scene]) worst_write[scene] = cycle + 1 - buffer[0].taken;
          if (cycle + 1 - buffer[0].taken > WRITE_LIMIT) begin
            model_fail($sformatf("beat of entry %0d taken at edge %0d is written at edge %0d",
                                 buffer[0].entry, buffer[0].taken, cycle + 1));
          end
          void'(buffer.pop_front());
        end
      end

      beat_taken = refill_valid & refill_ready & rst_n;
      if (beat_taken) begin
        if (int'(refill_index[10:2]) < ENTRIES && refill_index[1:0] != 2'd3) begin
          buffer.push_back('{entry: int'(refill_index[10:2]), third: int'(refill_index[1:0]), taken: cycle});
          beats[scene]++;
          if (buffer.size() > 2) model_fail("a third beat was taken while two were waiting");
        end else begin
          dropped[scene]++;
        end
      end

      if (core_in_reset) begin
        sequence_active = 1'b0;
        buffer.delete();
        for (int index = 0; index < MACROS; index++) planned[index] = 1'b0;
      end
    end

    // the control edge that ends this cycle
    if (ctrl_clk_en) begin
      if (ctrl_reset_low && core_reset_low) macro_gate_enable = 1'b1;
      ctrl_reset_low = !ctrl_rst_n;
    end
    core_reset_low = !rst_n;
  end

  // traffic tasks
  task automatic add_request(int first, int last);
    request_queue.push_back('{first: 9'(first), last: 9'(last)});
  endtask

  task automatic add_beats(int count, int lowest, int highest);
    repeat (count) begin
      beat_queue.push_back({9'(lowest + $urandom_range(highest - lowest)), 2'($urandom_range(2))});
    end
  endtask

  task automatic expect_count(int which, string what, int value, int expected);
    if (value == expected) begin
      scene_passed[which]++;
    end else begin
      scene_failed[which]++;
      $display("FAIL %s: %s is %0d, %0d expected", scene_name[which], what, value, expected);
    end
  endtask

  task automatic expect_true(int which, string what, logic condition);
    if (condition) begin
      scene_passed[which]++;
    end else begin
      scene_failed[which]++;
      $display("FAIL %s: %s does not hold", scene_name[which], what);
    end
  endtask

  task automatic start_scene(int which);
    @(negedge clk);
    scene = which;
  endtask

  task automatic wait_idle();
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while ((beat_queue.size() != 0 || request_queue.size() != 0 || sequence_active ||
                buffer.size() != 0) && waited < IDLE_LIMIT);
    expect_true(scene, $sformatf("the traffic drains within %0d cycles", IDLE_LIMIT), waited < IDLE_LIMIT);
    beat_queue.delete();
    request_queue.delete();
    repeat (DRAIN) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    // datapath gates while idle
    check_window(5'h1F, "after reset");
    write_register(GATE_ENABLE_ADDRESS, 32'h20);
    check_window(5'h00, "all clear");
    for (int gate = 0; gate < GATES; gate++) begin
      write_register(GATE_ENABLE_ADDRESS, 32'h3F & ~(32'h1 << gate));
      check_window(5'h1F & ~(5'h1 << gate), $sformatf("bit %0d clear", gate));
    end
    write_register(GATE_ENABLE_ADDRESS, 32'h3F);
    check_window(5'h1F, "all set again");

    write_register(RESIDENT_COUNT_ADDRESS, ENTRIES);
    resident = ENTRIES;

    // one range over rows 0 to 2
    start_scene(STREAM);
    add_request(50, 140);
    wait_idle();
    expect_count(STREAM, "records", records[STREAM], 91);
    expect_count(STREAM, "read accesses", reads_seen[STREAM], 3 * 91);
    expect_count(STREAM, "write accesses", writes_seen[STREAM], 0);
    expect_count(STREAM, "predictions", predictions[STREAM], 91);

    // Beats go mostly to rows 1 and 2 while those rows stream, so many of
    // them meet a read of their own row. Four beats are out of range.
    start_scene(REFILL);
    add_request(100, 171);
    repeat (2) @(negedge clk);
    add_beats(60, 64, 191);
    beat_queue.push_back({9'd130, 2'd3});
    add_beats(20, 0, ENTRIES - 1);
    beat_queue.push_back({9'd400, 2'd0});
    add_beats(60, 100, 171);
    beat_queue.push_back({9'd511, 2'd1});
    beat_queue.push_back({9'd384, 2'd2});
    wait_idle();
    expect_count(REFILL, "records", records[REFILL], 72);
    expect_count(REFILL, "read accesses", reads_seen[REFILL], 3 * 72);
    expect_count(REFILL, "beats kept", beats[REFILL], 140);
    expect_count(REFILL, "beats dropped", dropped[REFILL], 4);
    expect_count(REFILL, "write accesses", writes_seen[REFILL], 140);
    expect_count(REFILL, "predictions", predictions[REFILL], 72);
    expect_true(REFILL, "some write was deferred behind a read", deferred[REFILL] != 0);

    // req_valid stays high from the first request to the last
    start_scene(BACK_TO_BACK);
    add_request(0, 0);
    add_request(1, 1);
    add_request(63, 64);
    add_request(127, 129);
    add_request(383, 383);
    add_request(9, 3);
    add_request(200, 210);
    add_request(300, 390);
    add_request(191, 192);
    add_request(250, 250);
    wait_idle();
    expect_count(BACK_TO_BACK, "records", records[BACK_TO_BACK], 22);
    expect_count(BACK_TO_BACK, "read accesses", reads_seen[BACK_TO_BACK], 3 * 22);
    expect_count(BACK_TO_BACK, "predictions", predictions[BACK_TO_BACK], 22);

    // The core reset comes while two beats wait, so one of them is lost with
    // the records in flight, and only the later request reaches the pred port.
    start_scene(CORE_RESET);
    add_request(10, 250);
    add_beats(120, 0, 127);
    repeat (40) @(negedge clk);
    repeat (200) begin
      if (buffer.size() == 2) break;
      @(negedge clk);
    end
    expect_true(CORE_RESET, "two beats wait at the reset", buffer.size() == 2);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    predictions[CORE_RESET] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    add_request(300, 330);
    add_beats(30, 0, ENTRIES - 1);
    wait_idle();
    expect_count(CORE_RESET, "predictions after the reset", predictions[CORE_RESET], 31);
    expect_count(CORE_RESET, "records started", records[CORE_RESET], 241 + 31);
    expect_true(CORE_RESET, "the reset cut the reads", reads_seen[CORE_RESET] < 3 * (241 + 31));
    expect_true(CORE_RESET, "the reset lost a beat", writes_seen[CORE_RESET] < beats[CORE_RESET]);

    // A request taken before the control reset completes. The resident count
    // is 0 afterwards, so the next request reads nothing.
    start_scene(CTRL_RESET);
    add_request(10, 200);
    add_beats(120, 0, ENTRIES - 1);
    repeat (80) @(negedge clk);
    expect_true(CTRL_RESET, "beats are offered at the reset", beat_queue.size() != 0);
    ctrl_rst_n = 1'b0;
    resident = 0;
    repeat (6) @(negedge clk);
    ctrl_rst_n = 1'b1;
    wait_idle();
    add_request(0, 0);
    wait_idle();
    write_register(RESIDENT_COUNT_ADDRESS, ENTRIES);
    resident = ENTRIES;
    add_request(20, 40);
    add_beats(20, 0, ENTRIES - 1);
    wait_idle();
    expect_count(CTRL_RESET, "records", records[CTRL_RESET], 191 + 21);
    expect_count(CTRL_RESET, "read accesses", reads_seen[CTRL_RESET], 3 * (191 + 21));
    expect_count(CTRL_RESET, "write accesses", writes_seen[CTRL_RESET], 140);
    expect_count(CTRL_RESET, "predictions", predictions[CTRL_RESET], 191 + 21);

    // Shift while idle and again in the middle of a range. Every gate runs
    // and no macro is accessed, so reads of the range are lost meanwhile.
    start_scene(SHIFT);
    for (int gate = 0; gate < GATES; gate++) edges[gate] = 0;
    scan_en = 1'b1;
    counting = 1'b1;
    repeat (24) @(negedge clk);
    scan_en = 1'b0;
    counting = 1'b0;
    repeat (8) @(negedge clk);
    add_request(0, 40);
    repeat (30) @(negedge clk);
    scan_en = 1'b1;
    counting = 1'b1;
    repeat (16) @(negedge clk);
    scan_en = 1'b0;
    counting = 1'b0;
    wait_idle();
    for (int gate = 0; gate < GATES; gate++) begin
      expect_count(SHIFT, $sformatf("edges of gate %0d in shift", gate), edges[gate], 40);
    end
    expect_count(SHIFT, "shift cycles", shift_cycles[SHIFT], 40);
    expect_count(SHIFT, "macro pulses in shift", shift_pulses[SHIFT], MACROS * 40);
    expect_count(SHIFT, "records", records[SHIFT], 41);
    expect_true(SHIFT, "the shift cut the reads", reads_seen[SHIFT] < 3 * 41);

    // GATE_ENABLE[5] clear: every macro clock runs in every cycle, through a
    // stream and a refill, a change of the bit in mid-stream each way, and
    // each reset alone for its minimum length. Both resets together then
    // set the bit, and the clocks follow the accesses again.
    start_scene(FREE);
    write_register(GATE_ENABLE_ADDRESS, 32'h1F);
    repeat (2) @(negedge clk);
    gated_before = gated_edges[FREE];
    add_request(0, 150);
    add_beats(80, 0, ENTRIES - 1);
    wait_idle();
    expect_count(FREE, "records of the first stream", records[FREE], 151);
    expect_count(FREE, "beats of the first stream", beats[FREE], 80);
    expect_count(FREE, "reads of the first stream", reads_seen[FREE], 3 * 151);
    expect_count(FREE, "writes of the first stream", writes_seen[FREE], 80);
    expect_count(FREE, "edges with the macro clocks gated", gated_edges[FREE] - gated_before, 0);
    for (int delay = 0; delay < 6; delay++) begin
      add_request(200, 300);
      repeat (40 + delay) @(negedge clk);
      write_register(GATE_ENABLE_ADDRESS, 32'h3F);
      repeat (30) @(negedge clk);
      write_register(GATE_ENABLE_ADDRESS, 32'h1F);
      wait_idle();
    end
    expect_true(FREE, "some edges had the macro clocks gated", gated_edges[FREE] != 0);

    add_request(10, 250);
    add_beats(60, 0, 127);
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_idle();
    add_request(10, 200);
    repeat (60) @(negedge clk);
    ctrl_rst_n = 1'b0;
    resident = 0;
    repeat (4) @(negedge clk);
    ctrl_rst_n = 1'b1;
    wait_idle();
    write_register(RESIDENT_COUNT_ADDRESS, ENTRIES);
    resident = ENTRIES;
    add_request(0, 40);
    add_beats(20, 0, ENTRIES - 1);
    wait_idle();
    expect_true(FREE, "GATE_ENABLE bit 5 is clear after each reset alone", macro_gate_enable == 1'b0);

    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    resident = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    expect_true(FREE, "GATE_ENABLE bit 5 is set by both resets", macro_gate_enable == 1'b1);
    write_register(RESIDENT_COUNT_ADDRESS, ENTRIES);
    resident = ENTRIES;
    add_request(60, 90);
    wait_idle();
    expect_true(FREE, "the macro clocks were gated again", gated_edges[FREE] > gated_before);
    checking = 1'b0;

    $display("gating: %0d passed, %0d failed", passed, failed);
    for (int which = 0; which < SCENES; which++) begin
      $display("gating %s %0d cycles: %0d passed, %0d failed", scene_name[which],
               scene_cycles[which], scene_passed[which], scene_failed[which]);
      $display("  %0d macros, %0d reads, %0d writes, %0d records, %0d beats kept, %0d dropped, %0d deferred, worst write %0d edges, %0d shift cycles, %0d free and %0d gated macro edges",
               MACROS, reads_seen[which], writes_seen[which], records[which], beats[which],
               dropped[which], deferred[which], worst_write[which], shift_cycles[which],
               free_edges[which], gated_edges[which]);
      failed += scene_failed[which];
      if (scene_cycles[which] == 0) begin
        failed++;
        $display("FAIL %s: no cycle was checked", scene_name[which]);
      end
    end
    for (int index = 0; index < MACROS; index++) begin
      if (macro_failed[index] != 0) $display("macro %0d.%0d: %0d edges failed", index / 3, index % 3, macro_failed[index]);
    end
    $display("gating phase: %0d passed, %0d failed", phase_checked - phase_failed, phase_failed);
    failed += phase_failed;
    if (phase_checked == 0) begin
      failed++;
      $display("FAIL phase: no gated clock edge was checked");
    end
    if (failed != 0) begin
      $error("gating: %0d checks failed", failed);
    end
    $finish;
  end

  initial begin
    #500000;
    $error("gating: watchdog in scene %s at cycle %0d", scene_name[scene], cycle);
    $finish;
  end

endmodule
