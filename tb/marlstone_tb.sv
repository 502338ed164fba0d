// Marlstone-EQ testbench

module marlstone_tb;

  import bench_pkg::*;

  typedef int id_list_t [$];

  localparam logic [7:0] UNMAPPED [7] = '{8'h1C, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};
  localparam logic [3:0] BYPASS_CODES [6] = '{4'b1111, 4'b0000, 4'b0011, 4'b0110, 4'b1010, 4'b1110};

  longint unsigned seed = 1;
  longint unsigned watchdog_cycles = 200000;
  // Tells tb/bist_fault_tb.sv to apply its stuck bit
  bit              fault_wanted = 1'b0;

  logic        clk = 1'b0;
  bit          clk_stopped = 1'b0;
  logic        rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        axil_clk_out;

  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tlast;
  logic [8:0]  s_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [8:0]  m_axis_tuser;

  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        tms;
  logic        tdi;
  logic        tdo;

  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  marlstone dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk_out   (axil_clk_out),
    .tck            (tck),
    .trst_n         (trst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axil_master axil (
    .aclk    (axil_clk_out),
    .rst_n   (rst_n),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp)
  );

  jtag_master jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  stream_source source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser)
  );

  stream_sink sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tdata  (m_axis_tdata),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  // Count clk edges and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      stop("FAIL");
    end
  end

  // Check that no port accepts anything in reset
  int samples_after_release = 100;

  always @(negedge clk) begin
    #(clk_period_ns / 2.0 - SAMPLE_NS);
    if (!rst_n) begin
      samples_after_release = 0;
    end else if (samples_after_release < 100) begin
      samples_after_release++;
    end

    if (samples_after_release <= (test_mode ? 0 : 3)) begin
      if (s_axis_tready || m_axis_tvalid || s_axil_awready || s_axil_wready || s_axil_bvalid ||
          s_axil_arready || s_axil_rvalid) begin
        fail($sformatf("ready or valid during core reset: s_axis_tready %b m_axis_tvalid %b aw %b w %b b %b ar %b r %b",
                       s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                       s_axil_arready, s_axil_rvalid));
      end
    end
  end

  // Check the phases of the divided clock and its start after reset
  realtime axil_edge_time = 0.0;
  bit      axil_seen = 1'b0;
  bit      reset_in_low_phase = 1'b0;
  realtime release_edge_time = 0.0;
  bit      release_edge_wanted = 1'b0;
  bit      first_rise_wanted = 1'b0;
  int      start_offset = -1;
  bit      clk_started = 1'b0;

  always @(posedge clk) begin
    clk_started = 1'b1;
  end

  always @(negedge rst_n) begin
    reset_in_low_phase = 1'b1;
  end

  always @(posedge rst_n) begin
    if (axil_clk_out !== 1'b0 && !test_mode) begin
      fail("axil_clk_out is not low at the end of a core reset");
    end
    release_edge_wanted = 1'b1;
    first_rise_wanted = !test_mode;
  end

  always @(posedge clk) begin
    if (release_edge_wanted && rst_n) begin
      release_edge_time = $realtime;
      release_edge_wanted = 1'b0;
    end
  end

  always @(axil_clk_out) begin
    realtime phase;
    int offset;
    phase = $realtime - axil_edge_time;
    if (test_mode) begin
      axil_seen = 1'b0;
    end
    if (axil_seen && !axil_clk_out && (phase < clk_period_ns - 0.01 || phase > clk_period_ns + 0.01)) begin
      fail($sformatf("axil_clk_out high for %.3f ns", phase));
    end
    if (axil_seen && axil_clk_out && !reset_in_low_phase &&
        (phase < clk_period_ns - 0.01 || phase > clk_period_ns + 0.01)) begin
      fail($sformatf("axil_clk_out low for %.3f ns", phase));
    end

    if (axil_clk_out && first_rise_wanted && rst_n) begin
      offset = int'(($realtime - release_edge_time) / (clk_period_ns / 2.0));
      if (start_offset < 0) begin
        start_offset = offset;
      end else if (offset != start_offset) begin
        fail($sformatf("axil_clk_out started %0d half periods after a release, %0d after the first",
                       offset, start_offset));
      end
      first_rise_wanted = 1'b0;
    end

    if (axil_clk_out) begin
      reset_in_low_phase = !rst_n;
    end
    // A change before the first clk edge is the start state of the divider, not a phase
    axil_seen = clk_started && !test_mode && (rst_n || axil_seen);
    axil_edge_time = $realtime;
  end

  // Register access

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [1:0] expected_response = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axil.write(address, data, response, aborted);
    if (aborted) begin
      fail($sformatf("write to 0x%02h cut by a reset", address));
    end else if (response !== expected_response) begin
      fail($sformatf("write to 0x%02h answered %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axil.read(address, data, response, aborted);
    if (aborted) begin
      fail($sformatf("read of 0x%02h cut by a reset", address));
    end else if (response !== expected_response) begin
      fail($sformatf("read of 0x%02h answered %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string name,
                            input logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    reg_read(address, data, expected_response);
    check_equal(name, data, expected);
  endtask

  // Load the training sequence table and settings, then open the input
  task automatic configure(input logic [31:0] settings);
    for (int i = 0; i < 5; i++) begin
      reg_write(REG_TSC0 + 8'(4 * i), tsc_register(i));
    end
    reg_write(REG_SETTINGS, settings);
    reg_write(REG_CONTROL, CONTROL_ENABLE);
    source.reopen(cycle, "ENABLE was written");
  endtask

  task automatic expect_reset_values();
    reg_expect(REG_ACCEPTED, 0, "ACCEPTED after reset");
    reg_expect(REG_CONTROL, 0, "CONTROL after reset");
    reg_expect(REG_DROPPED, 0, "DROPPED after reset");
    reg_expect(REG_STATUS, 32'h10, "STATUS after reset");
    reg_expect(REG_SETTINGS, SETTINGS_RESET, "SETTINGS after reset");
    reg_expect(REG_BIST_RESULT, 0, "BIST_RESULT after reset");
    reg_expect(REG_TSC0, 0, "TSC0 after reset");
  endtask

  task automatic expect_counts(input int accepted, input int dropped);
    reg_expect(REG_ACCEPTED, accepted, "ACCEPTED");
    reg_expect(REG_DROPPED, dropped, "DROPPED");
  endtask

  // Resets

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Assert rst_n at a random point inside a clk period
  task automatic assert_core_reset();
    #(clk_period_ns * real'(random_range(10, 90)) / 100.0);
    rst_n = 1'b0;
    source.close();
    sink.flush();
  endtask

  // Hold rst_n for exactly its minimum of 8 clk periods
  task automatic core_reset();
    note("rst_n asserted");
    assert_core_reset();
    #(clk_period_ns * 8.0 + 0.01);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  // Hold trst_n for exactly its minimum of one tck period
  task automatic tap_reset();
    note("trst_n asserted");
    trst_n = 1'b0;
    #(tck_period_ns + 0.01);
    trst_n = 1'b1;
    note("trst_n released");
  endtask

  task automatic check_idcode();
    logic [31:0] idcode;
    jtag.idle();
    jtag.scan_dr(32, 32'h0, idcode);
    check_equal("IDCODE", idcode, IDCODE_VALUE);
  endtask

  // Offer good bursts from the first cycle after a core reset while software
  // reads the reset values and sets the block up again
  // Four bursts follow one another, so that every engine shows its state after the reset.
  task automatic recover(input int first, input int count);
    bit aborted;
    id_list_t ids;
    for (int i = 0; i < 4; i++) begin
      ids.push_back(first + random_range(0, count - 1));
    end
    fork
      source.send_list(ids, GAP_NONE, aborted);
      begin
        expect_reset_values();
        configure(SETTINGS_A);
      end
    join
    wait_drained(12000);
  endtask

  // Traffic

  function automatic id_list_t id_range(input int first, input int count);
    id_list_t ids;
    for (int i = 0; i < count; i++) begin
      ids.push_back(first + i);
    end
    return ids;
  endfunction

  task automatic wait_drained(input int limit);
    longint unsigned deadline = cycle + longint'(limit);
    while (pending.size() != 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d bursts still without output after %0d cycles", pending.size(), limit));
    end
  endtask

  task automatic wait_beats(input longint unsigned beats);
    while (source.accepted_beats < beats) begin
      @(posedge clk);
    end
  endtask

  // Send random bursts with random gaps until a core reset
  task automatic random_traffic(input int first, input int count);
    bit aborted = 1'b0;
    int gap;
    while (!aborted && rst_n) begin
      gap = random_range(0, 400);
      for (int i = 0; i < gap && rst_n; i++) begin
        @(posedge clk or negedge rst_n);
      end
      if (rst_n) begin
        source.send(first + random_range(0, count - 1), GAP_RANDOM, aborted);
      end
    end
  endtask

  // BIST

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Poll STATUS until BIST done, checking busy on the way
  // BIST state reaches STATUS and the TAP through synchronizers, so a read can
  // show busy some cycles after the march has ended. A read that shows busy
  // therefore vouches only for the time STATUS_LAG cycles before it began.
  localparam longint unsigned STATUS_LAG = 16;
  longint unsigned last_busy_read = 0;

  task automatic wait_bist_done(input int limit, output longint unsigned done_cycle);
    logic [31:0] status;
    longint unsigned issued;
    longint unsigned deadline = cycle + longint'(limit);
    do begin
      issued = cycle;
      read_status(status);
      if (status[STATUS_BIST_BUSY]) begin
        last_busy_read = issued > STATUS_LAG ? issued - STATUS_LAG : 0;
      end
      if (!status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) begin
        fail($sformatf("STATUS 0x%02h shows neither BIST busy nor done during a BIST", status));
      end
    end while (!status[STATUS_BIST_DONE] && cycle < deadline);
    done_cycle = cycle;
    if (!status[STATUS_BIST_DONE]) begin
      fail($sformatf("BIST not done after %0d cycles", limit));
    end
  endtask

  // Every burst taken before the input closed must leave before the march
  function automatic void expect_left_before_march();
    int held = 0;
    foreach (pending[i]) begin
      held += pending[i].last_in <= source.closed_at ? 1 : 0;
    end
    if (held != 0) begin
      fail($sformatf("BIST done with %0d bursts still held", held));
    end
  endfunction

  task automatic expect_bist_pass();
    logic [31:0] status;
    read_status(status);
    if (status[3:1] != 3'b010) begin
      fail($sformatf("STATUS 0x%02h after BIST, expected done without fail", status));
    end
    reg_expect(REG_BIST_RESULT, 0, "BIST_RESULT");
  endtask

  // Check over a while that nothing starts a BIST
  task automatic expect_no_bist(input string cause);
    logic [31:0] status;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(500);
      read_status(status);
      if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE]) begin
        fail($sformatf("STATUS 0x%02h: a BIST ran after %s", status, cause));
      end
    end
  endtask

  task automatic tap_bist(input logic request, output logic [15:0] captured);
    logic [31:0] data;
    jtag.scan_dr(16, {31'b0, request}, data);
    captured = data[15:0];
  endtask

  task automatic tap_select_bist();
    logic [3:0] captured;
    jtag.scan_ir(4'b1000, captured);
    check_equal("captured instruction", 32'(captured), 32'h1);
  endtask

  // Raise the request and wait for the acknowledge
  task automatic tap_request(output bit acknowledged);
    logic [15:0] captured;
    acknowledged = 1'b0;
    tap_bist(1'b1, captured);
    for (int i = 0; i < 20 && !acknowledged; i++) begin
      tap_bist(1'b1, captured);
      acknowledged = captured[1];
    end
  endtask

  // Lower the request and wait for the acknowledge to fall
  task automatic tap_release();
    logic [15:0] captured;
    tap_bist(1'b0, captured);
    for (int i = 0; i < 20; i++) begin
      tap_bist(1'b0, captured);
      if (!captured[1]) break;
    end
    if (captured[1]) begin
      fail("BIST acknowledge stays high after the request fell");
    end
  endtask

  // Let the burst under way finish, then hold the input closed
  task automatic close_after_burst();
    wait_beats(((source.accepted_beats + BURST_BEATS - 1) / BURST_BEATS) * BURST_BEATS);
    source.close();
  endtask

  // Runs

  task automatic run_workload();
    int first;
    bit aborted;
    real cycles_per_burst;
    watchdog_cycles = 80000;
    first = add_case("workload");
    configure(SETTINGS_A);

    note("sending 24 bursts at the case's spacing");
    source.send_list(id_range(first, 24), GAP_CASE, aborted);
    wait_drained(12000);
    if (finished.size() != 24) begin
      fail($sformatf("%0d bursts came out of 24", finished.size()));
    end else begin
      cycles_per_burst = real'(finished[23].last_out - finished[0].last_out) / 23.0;
      note($sformatf("%.1f cycles per burst", cycles_per_burst));
      $display("FIGURE carriers %.1f", 67500.0 / cycles_per_burst);
    end
    note($sformatf("longest wait of a beat at s_axis: %0d cycles", source.longest_wait));
    if (source.longest_wait > 1687) begin
      fail("s_axis held a beat back for longer than a burst interval");
    end
    expect_counts(24, 0);
    reg_expect(REG_STATUS, 32'h11, "STATUS when idle");
  endtask

  task automatic run_latency();
    int first;
    bit aborted;
    longint unsigned latency;
    watchdog_cycles = 20000;
    first = add_case("latency");
    configure(SETTINGS_A);

    note("one burst with every engine free");
    source.send(first, GAP_NONE, aborted);
    wait_drained(12000);
    if (finished.size() == 1) begin
      latency = finished[0].last_out - finished[0].last_in;
      $display("FIGURE latency_cycles %0d", latency);
      if (latency > 7000) begin
        fail($sformatf("latency %0d cycles, limit 7000", latency));
      end
    end
    expect_counts(1, 0);
  endtask

  task automatic run_one_busy();
    int first;
    bit aborted;
    longint unsigned latency;
    watchdog_cycles = 40000;
    first = add_case("static");
    configure(SETTINGS_A);

    note("one burst, then three more while its engine is busy");
    source.send(first, GAP_NONE, aborted);
    wait_cycles(2000);
    source.send_list(id_range(first + 1, 3), GAP_NONE, aborted);

    note("a fifth burst once the first engine is free");
    while (finished.size() < 1) begin
      @(posedge clk);
    end
    source.send(first + 4, GAP_NONE, aborted);
    wait_drained(15000);

    foreach (finished[i]) begin
      latency = finished[i].last_out - finished[i].last_in;
      note($sformatf("burst %0d latency %0d cycles", finished[i].id, latency));
      if (latency > 7000) begin
        fail($sformatf("burst %0d took %0d cycles with an engine free", finished[i].id, latency));
      end
    end
    if (finished.size() != 5) begin
      fail($sformatf("%0d bursts came out of 5", finished.size()));
    end
    expect_counts(5, 0);
  endtask

  task automatic run_malformed();
    int filler;
    int first;
    bit aborted;
    int dropped;
    int accepted;
    watchdog_cycles = 100000;
    filler = add_case("static");
    first = add_case("malformed");
    dropped = dropped_between(first, bursts - 1);
    accepted = (bursts - first) - dropped;
    configure(SETTINGS_A);

    note("malformed bursts at the case's spacing, cut through to free engines");
    source.send_list(id_range(first, bursts - first), GAP_CASE, aborted);
    wait_drained(20000);
    expect_counts(accepted, dropped);

    note("malformed bursts queued behind eight good ones");
    source.send_list({id_range(filler, 8), id_range(first, bursts - first)}, GAP_NONE, aborted);
    wait_drained(40000);
    expect_counts(2 * accepted + 8, 2 * dropped);
  endtask

  task automatic run_bist();
    int first;
    bit aborted;
    bit acknowledged;
    longint unsigned start;
    longint unsigned done_cycle;
    longint unsigned march_cycles;
    longint unsigned issued;
    logic [15:0] captured;
    watchdog_cycles = 200000;
    first = add_case("static");
    void'(add_case("profiles"));
    configure(SETTINGS_A);

    note("BIST from the register with the block idle");
    start = cycle;
    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
    wait_bist_done(100000, done_cycle);
    march_cycles = done_cycle - start;
    note($sformatf("BIST took %0d cycles", march_cycles));
    expect_bist_pass();

    note("second start while BIST is busy");
    start = cycle;
    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
    wait_cycles(int'(march_cycles / 2));
    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
    wait_bist_done(100000, done_cycle);
    if (done_cycle - start > march_cycles + 100) begin
      fail($sformatf("BIST took %0d cycles with a second start, %0d alone", done_cycle - start, march_cycles));
    end
    expect_bist_pass();

    // From an idle block the sequence has a fixed length, so a second march
    // must be seen done after the same number of cycles as the first.
    note("BIST from the register with the block idle, again");
    start = cycle;
    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
    wait_bist_done(100000, done_cycle);
    if (done_cycle - start > march_cycles + 2 || done_cycle - start + 2 < march_cycles) begin
      fail($sformatf("BIST took %0d cycles from idle, %0d the first time", done_cycle - start, march_cycles));
    end
    expect_bist_pass();

    note("BIST from the register in the middle of burst 4");
    fork
      source.send_list(id_range(first, 6), GAP_NONE, aborted);
      begin
        wait_beats(3 * BURST_BEATS + 75);
        reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
        close_after_burst();
        wait_bist_done(100000, done_cycle);
        expect_left_before_march();
        source.reopen(last_busy_read, "STATUS last showed BIST busy");
        expect_bist_pass();
      end
    join
    wait_drained(20000);
    expect_counts(6, 0);

    note("BIST from the TAP in mid-traffic");
    tap_select_bist();
    fork
      source.send_list(id_range(first + 6, 6), GAP_NONE, aborted);
      begin
        wait_beats(7 * BURST_BEATS + 40);
        tap_request(acknowledged);
        if (!acknowledged) begin
          fail("TAP BIST request not acknowledged");
        end
        close_after_burst();
        tap_release();
        do begin
          issued = cycle;
          tap_bist(1'b0, captured);
          if (captured[3]) begin
            last_busy_read = issued - STATUS_LAG;
          end
        end while (!captured[4] && cycle < issued + 100000);
        expect_left_before_march();
        source.reopen(last_busy_read, "the BIST register last showed busy");
        check_equal("BIST register after a TAP start", 32'(captured), 32'h10);
        expect_bist_pass();
      end
    join
    wait_drained(20000);
    expect_counts(12, 0);

    note("rst_n alone after an odd number of TAP starts");
    core_reset();
    recover(first, 16);
    expect_no_bist("rst_n alone");

    note("trst_n alone");
    tap_reset();
    expect_no_bist("trst_n alone");

    note("TAP start with the request left high across both resets");
    tap_select_bist();
    tap_request(acknowledged);
    if (!acknowledged) begin
      fail("TAP BIST request not acknowledged");
    end
    wait_bist_done(100000, done_cycle);
    expect_bist_pass();
    core_reset();
    recover(first, 16);
    expect_no_bist("rst_n with the TAP request high");
    tap_reset();
    expect_no_bist("trst_n with the TAP request high");

    note("TAP start while the core is in reset");
    tap_select_bist();
    assert_core_reset();
    tap_bist(1'b1, captured);
    tap_bist(1'b1, captured);
    if (captured[2:1] != 2'b10) begin
      fail($sformatf("BIST register 0x%04h in core reset, expected refused without acknowledge", captured));
    end
    rst_n = 1'b1;
    note("rst_n released with the TAP request high");
    recover(first, 16);
    expect_no_bist("a refused request");

    note("TAP start after the refusal, with trst_n during the march");
    tap_release();
    tap_request(acknowledged);
    if (!acknowledged) begin
      fail("TAP BIST request not acknowledged after a refusal");
    end
    tap_reset();
    wait_bist_done(100000, done_cycle);
    expect_bist_pass();
    tap_select_bist();
    tap_bist(1'b0, captured);
    check_equal("BIST register after the march", 32'(captured), 32'h10);

    // Hold a read bit of engine 2's sample buffer, so the march fails there alone
    note("TAP BIST with bit 13 of engine 2's sample buffer stuck at 1");
    stuck_memory = 6;
    tap_request(acknowledged);
    if (!acknowledged) begin
      fail("TAP BIST request not acknowledged");
    end
    tap_release();
    issued = cycle;
    do begin
      tap_bist(1'b0, captured);
    end while (!captured[4] && cycle < issued + 100000);
    check_equal("BIST register after a march with a faulty memory", 32'(captured), (32'(1) << 12) | 32'h30);
    expect_bist_fail(6);
    stuck_memory = -1;

    source.send(first + 15, GAP_NONE, aborted);
    wait_drained(12000);
  endtask

  // Expect a finished march that failed on one memory alone
  task automatic expect_bist_fail(input int memory);
    logic [31:0] status;
    read_status(status);
    if (status[3:1] != 3'b110) begin
      fail($sformatf("STATUS 0x%02h after BIST with a faulty memory, expected done with fail", status));
    end
    reg_expect(REG_BIST_RESULT, 32'(1) << memory, "BIST_RESULT");
  endtask

  // BIST with one memory's read data stuck, from the register and then from the TAP
  // The stuck bit is forced from outside the bench (tb/bist_fault_tb.sv), and
  // +fault_memory names the memory that must fail, numbered as in BIST_RESULT.
  task automatic run_bist_fault();
    int memory;
    bit acknowledged;
    longint unsigned done_cycle;
    longint unsigned issued;
    logic [15:0] captured;
    watchdog_cycles = 100000;
    if (!$value$plusargs("fault_memory=%d", memory) || memory < 0 || memory > 9) begin
      fail("+test=bist_fault needs +fault_memory from 0 to 9");
      return;
    end
    configure(SETTINGS_A);
    fault_wanted = 1'b1;

    note($sformatf("BIST from the register, memory %0d expected to fail", memory));
    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
    wait_bist_done(100000, done_cycle);
    expect_bist_fail(memory);

    note($sformatf("BIST from the TAP, memory %0d expected to fail", memory));
    tap_select_bist();
    tap_request(acknowledged);
    if (!acknowledged) begin
      fail("TAP BIST request not acknowledged");
    end
    tap_release();
    issued = cycle;
    do begin
      tap_bist(1'b0, captured);
    end while (!captured[4] && cycle < issued + 100000);
    check_equal("BIST register after a march with a faulty memory", 32'(captured),
                (32'(1) << (memory + 6)) | 32'h30);
    expect_bist_fail(memory);
  endtask

  // TAP reads of the BIST register from the first cycle in which done can appear
  // A capture that shows done must show the fail bits of that march. The TAP is
  // reset during each march but the first, so a stale copy would read 0.
  localparam int RACE_PHASES = 6;
  localparam int RACE_OFFSETS = 4;
  localparam int RACE_STEPS = 16;
  localparam int RACE_LEAD = 24;
  localparam int RACE_RESTARTS = 12;
  localparam int RACE_SETTLE = 100;

  function automatic void check_race_capture(input string where, input logic [15:0] captured,
                                             input int memory);
    logic [10:0] expected = {10'(1) << memory, 1'b1};
    if (captured[4] && captured[15:5] != expected) begin
      fail($sformatf("%s: BIST register 0x%04h shows done with fail bits 0x%03h, expected 0x%03h",
                     where, captured, captured[15:6], expected[10:1]));
    end
  endfunction

  // Poll until done, starting offset tck cycles after the input reopens
  task automatic race_poll(input string where, input int offset, input int memory);
    logic [15:0] captured;
    longint unsigned issued = cycle;
    repeat (offset) jtag.clock(1'b0, 1'b0);
    do begin
      tap_bist(1'b0, captured);
      check_race_capture(where, captured, memory);
    end while (!captured[4] && cycle < issued + 100000);
    if (!captured[4]) begin
      fail($sformatf("%s: the BIST register never showed done", where));
    end
  endtask

  // Reset the TAP once a start has cleared done, so that a stale copy would read 0
  task automatic clear_tap_copy();
    wait_cycles(RACE_SETTLE);
    tap_reset();
    tap_select_bist();
  endtask

  // The march has ended when the input reopens, on the edge that sets done
  task automatic wait_march_end();
    longint unsigned limit = cycle + 100000;
    while (s_axis_tready !== 1'b0 && cycle < limit) @(posedge clk);
    while (s_axis_tready !== 1'b1 && cycle < limit) @(posedge clk);
    if (cycle >= limit) begin
      fail("the input did not close and reopen around a BIST");
    end
  endtask

  task automatic run_bist_tap_race();
    int memory;
    bit acknowledged;
    longint unsigned done_cycle;
    longint unsigned started;
    longint unsigned march;
    logic [15:0] captured;
    string where;
    watchdog_cycles = 400000;
    if (!$value$plusargs("fault_memory=%d", memory) || memory < 0 || memory > 9) begin
      fail("+test=bist_tap_race needs +fault_memory from 0 to 9");
      return;
    end
    configure(SETTINGS_A);

    note("TAP BIST with good memories");
    tap_select_bist();
    tap_request(acknowledged);
    if (!acknowledged) begin
      fail("TAP BIST request not acknowledged");
    end
    tap_release();
    wait_march_end();
    wait_cycles(100);
    tap_bist(1'b0, captured);
    check_equal("BIST register after a passing march", 32'(captured), 32'h10);

    note($sformatf("memory %0d stuck from here on", memory));
    fault_wanted = 1'b1;

    note("TAP BIST after the passing one, polled from the end of the march");
    tap_request(acknowledged);
    if (!acknowledged) begin
      fail("TAP BIST request not acknowledged");
    end
    tap_release();
    wait_march_end();
    race_poll("TAP start after a pass", 0, memory);

    note($sformatf("TAP starts, a TAP reset during the march, polled 0 to %0d tck cycles after the end",
                   RACE_OFFSETS - 1));
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      tap_request(acknowledged);
      if (!acknowledged) begin
        fail("TAP BIST request not acknowledged");
      end
      tap_release();
      clear_tap_copy();
      wait_march_end();
      race_poll($sformatf("TAP start, offset %0d", offset), offset, memory);
    end

    // Time a march from a register start to the input reopening
    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
    started = cycle;
    clear_tap_copy();
    wait_march_end();
    march = cycle - started;
    note($sformatf("a march ends %0d clk cycles after its register start", march));
    race_poll("register start", 0, memory);

    // Begin the poll before the end, so the first capture meets every tck edge around it
    note($sformatf("register starts, polls begun %0d to %0d clk cycles from the end, 2 apart",
                   -RACE_LEAD, 2 * (RACE_STEPS - 1) - RACE_LEAD));
    for (int step = 0; step < RACE_STEPS; step++) begin
      @(posedge tck);
      wait_cycles(step % RACE_PHASES);
      reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
      started = cycle;
      clear_tap_copy();
      wait_cycles(int'(started + march - cycle) - RACE_LEAD + 2 * step);
      race_poll($sformatf("register start, poll begun %0d clk cycles from the end", 2 * step - RACE_LEAD),
                0, memory);
    end

    // A start from the register that meets the TAP's copy of the result
    note($sformatf("register start 0 to %0d clk cycles after the end of a march", RACE_RESTARTS - 1));
    for (int delay = 0; delay < RACE_RESTARTS; delay++) begin
      @(posedge tck);
      wait_cycles(delay % RACE_PHASES);
      reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
      clear_tap_copy();
      wait_march_end();
      where = $sformatf("register start %0d cycles after the end", delay);
      fork
        race_poll(where, 0, memory);
        begin
          wait_cycles(delay);
          reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
        end
      join
      wait_bist_done(100000, done_cycle);
      tap_bist(1'b0, captured);
      check_race_capture(where, captured, memory);
    end
    expect_bist_fail(memory);
  endtask

  // last cycle after a burst's last beat in which a SETTINGS write still applies to it
  localparam int SETTINGS_WINDOW = 5;

  // Time a SETTINGS write from a rising edge of axil_clk_out to its B response
  task automatic time_settings_write(input logic [31:0] settings, output longint unsigned write_cycles);
    longint unsigned issued;
    @(posedge axil_clk_out);
    #(DRIVE_NS);
    issued = cycle;
    reg_write(REG_SETTINGS, settings);
    write_cycles = cycle - issued;
  endtask

  // Send a burst to an empty block and complete a SETTINGS write a set number
  // of cycles after its last beat is taken
  // The write starts before that beat, so its cycle is predicted from the first
  // beat with s_axis_tready at 1 throughout, and the prediction is checked after.
  task automatic send_with_settings_write(input int id, input logic [31:0] settings, input int delay,
                                          input longint unsigned write_cycles);
    bit aborted;
    longint unsigned base;
    longint unsigned first_beat;
    longint unsigned write_start;
    longint unsigned completed;

    // Shift the burst by one clk cycle when the B response would miss a rising edge of axil_clk_out
    @(posedge axil_clk_out);
    #(DRIVE_NS);
    if ((BURST_BEATS + 1 + delay) % 2 != 0) begin
      @(posedge clk);
      #(DRIVE_NS);
    end

    base = source.accepted_beats;
    fork
      source.send(id, GAP_NONE, aborted);
      begin
        while (source.accepted_beats == base) begin
          @(posedge clk);
        end
        first_beat = source.last_accept;
        write_start = first_beat + longint'(BURST_BEATS - 1 + delay) - write_cycles;
        while (cycle < write_start) begin
          @(posedge axil_clk_out);
          #(DRIVE_NS);
        end
        if (cycle != write_start) begin
          fail($sformatf("SETTINGS write started in cycle %0d, wanted %0d", cycle, write_start));
        end
        reg_write(REG_SETTINGS, settings);
        completed = cycle;
      end
    join

    if (source.last_accept != first_beat + longint'(BURST_BEATS - 1)) begin
      fail($sformatf("burst %0d took %0d cycles at s_axis with the block empty", id,
                     source.last_accept - first_beat + 1));
    end
    note($sformatf("last beat taken in cycle %0d, SETTINGS 0x%08h written in cycle %0d", source.last_accept,
                   settings, completed));
    if (completed != source.last_accept + longint'(delay)) begin
      fail($sformatf("SETTINGS write completed %0d cycles after the last beat, wanted %0d",
                     longint'(completed) - longint'(source.last_accept), delay));
    end
  endtask

  task automatic run_cfgchange();
    int first;
    int second;
    bit aborted;
    logic [31:0] data;
    longint unsigned write_cycles;
    watchdog_cycles = 90000;
    first = add_case("cfgchange");
    configure(SETTINGS_A);

    note("SETTINGS written while burst 1 is being equalized");
    fork
      source.send_list(id_range(first, 4), GAP_CASE, aborted);
      begin
        while (sink.taken_beats < BURST_WORDS + 1) begin
          @(posedge clk);
        end
        if (source.accepted_beats != 2 * BURST_BEATS) begin
          fail("burst 2 started before the SETTINGS write");
        end
        reg_write(REG_SETTINGS, SETTINGS_B);
        reg_read(REG_SETTINGS, data);
        check_equal("SETTINGS", data, SETTINGS_B);
      end
    join
    wait_drained(12000);
    expect_counts(4, 0);

    // Check both sides of the SETTINGS window on engine 1, with bursts 5 and 9 sent to an empty block
    second = add_case("cfgchange");
    replace_output(second, "cfgchange_a.out.hex");

    note("burst 4 to engine 0 with SETTINGS at B");
    source.send(first + 3, GAP_NONE, aborted);
    wait_drained(12000);

    time_settings_write(SETTINGS_B, write_cycles);
    note($sformatf("SETTINGS write takes %0d cycles from a rising edge of axil_clk_out", write_cycles));

    note($sformatf("burst 5 to engine 1, A written %0d cycles after its last beat, B expected",
                   SETTINGS_WINDOW + 1));
    send_with_settings_write(first + 2, SETTINGS_A, SETTINGS_WINDOW + 1, write_cycles);
    wait_drained(12000);

    note("bursts 6 to 8 to engines 2, 3 and 0 with SETTINGS at A");
    source.send_list(id_range(second, 3), GAP_NONE, aborted);
    wait_drained(12000);

    note($sformatf("burst 9 to engine 1, B written %0d cycles after its last beat, B expected", SETTINGS_WINDOW));
    send_with_settings_write(first + 3, SETTINGS_B, SETTINGS_WINDOW, write_cycles);
    wait_drained(12000);
    expect_counts(10, 0);
  endtask

  task automatic run_resets();
    int first;
    int count;
    bit aborted;
    logic [31:0] data;
    watchdog_cycles = 400000;
    first = add_case("static");
    void'(add_case("profiles"));
    count = bursts - first;
    configure(SETTINGS_A);

    note("rst_n alone in mid-traffic from a random state");
    sink.ready_mode = READY_RANDOM;
    fork
      random_traffic(first, count);
      begin
        wait_cycles(random_range(3000, 12000));
        core_reset();
      end
    join
    sink.ready_mode = READY_HIGH;
    recover(first, count);

    note("trst_n alone during an IDCODE scan in mid-traffic");
    fork
      source.send_list(id_range(first, 4), GAP_NONE, aborted);
      begin
        fork
          jtag.scan_dr(32, 32'h0, data);
          begin
            repeat (random_range(8, 30)) @(posedge tck);
            #(tck_period_ns * real'(random_range(10, 90)) / 100.0);
            tap_reset();
          end
        join_any
        disable fork;
        check_idcode();
      end
    join
    wait_drained(15000);

    note("both resets together from a random state");
    sink.ready_mode = READY_RANDOM;
    fork
      random_traffic(first, count);
      begin
        wait_cycles(random_range(2000, 9000));
        fork
          core_reset();
          tap_reset();
          begin
            @(posedge trst_n);
            check_idcode();
          end
        join
      end
    join
    sink.ready_mode = READY_HIGH;
    recover(first, count);

    // Sweep over the access and the crossing of its result into the other clock
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < (kind == 0 ? 10 : 8); offset++) begin
        note($sformatf("rst_n in clk cycle %0d of a register %s, with bursts in flight", offset,
                       kind == 0 ? "write" : "read"));
        sink.ready_mode = READY_RANDOM;
        fork
          random_traffic(first, count);
          begin
            wait_cycles(random_range(300, 6000));
            sweep_access(kind, offset);
          end
        join
        sink.ready_mode = READY_HIGH;
        recover(first, count);
      end
    end
  endtask

  // Assert rst_n in a chosen clk cycle of a register access
  task automatic sweep_access(input int kind, input int offset);
    bit aborted;
    logic [31:0] data;
    logic [1:0] response;
    fork
      if (kind == 0) begin
        axil.write(REG_SETTINGS, SETTINGS_B, response, aborted);
      end else begin
        axil.read(REG_ACCEPTED, data, response, aborted);
      end
      begin
        @(posedge axil_clk_out);
        wait_cycles(offset);
        core_reset();
      end
    join
  endtask

  // Hold m_axis_tready low from a word of the stream until the input stops,
  // then release it at random with long stalls
  task automatic stall_from_word(input int first, input int count, input longint unsigned from_word);
    bit aborted;
    longint unsigned base;
    longint unsigned started;
    longint unsigned quiet_since;
    base = sink.taken_beats;
    sink.ready_mode = READY_HIGH;
    fork
      source.send_list(id_range(first, count), GAP_NONE, aborted);
      begin
        while (sink.taken_beats < base + from_word) begin
          @(posedge clk);
        end
        sink.ready_mode = READY_LOW;
        started = cycle;
        quiet_since = cycle;
        while (cycle < quiet_since + 8000 && cycle < started + 40000) begin
          @(posedge clk);
          if (source.last_accept > quiet_since) begin
            quiet_since = source.last_accept;
          end
        end
        if (cycle < quiet_since + 8000) begin
          fail("input still taking beats with m_axis stalled");
        end
        sink.ready_mode = READY_RANDOM;
      end
    join
    wait_drained(60000);
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    bit aborted;
    longint unsigned quiet_since;
    logic [31:0] status;
    watchdog_cycles = 200000;
    first = add_case("static");
    void'(add_case("profiles"));
    count = bursts - first;
    configure(SETTINGS_A);

    note("m_axis_tready held low until the input stops");
    sink.ready_mode = READY_LOW;
    fork
      source.send_list(id_range(first, count), GAP_NONE, aborted);
      begin
        quiet_since = cycle;
        while (cycle < quiet_since + 8000 && cycle < 40000) begin
          @(posedge clk);
          if (source.last_accept > quiet_since) begin
            quiet_since = source.last_accept;
          end
        end
        if (cycle < quiet_since + 8000) begin
          fail("input still taking beats with m_axis stalled");
        end
        note($sformatf("input stopped after %0d beats", source.accepted_beats));
        if (source.accepted_beats < 11 * BURST_BEATS) begin
          fail($sformatf("input stopped after %0d beats, before 11 bursts", source.accepted_beats));
        end

        note("random m_axis_tready with long stalls");
        sink.ready_mode = READY_RANDOM;
      end
    join
    wait_drained(60000);

    // The stall above holds both halves of engines 0, 2 and 3 queued, with the
    // earlier burst in half 0. A stall from word 35 of burst 5, where engine
    // 1's second burst starts its read-out, does the same for engine 1.
    note("m_axis_tready held low from word 35 of burst 5 until the input stops");
    stall_from_word(first, count, longint'(5 * BURST_WORDS + 35));

    note("ENABLE cleared in the middle of a burst");
    fork
      source.send_list(id_range(first, 4), GAP_RANDOM, aborted);
      begin
        wait_beats(source.accepted_beats + BURST_BEATS + 60);
        reg_write(REG_CONTROL, 0);
        close_after_burst();
        wait_cycles(500);
        read_status(status);
        if (status[STATUS_OPEN]) begin
          fail($sformatf("STATUS 0x%02h shows the input open with ENABLE clear", status));
        end
        reg_write(REG_CONTROL, CONTROL_ENABLE);
        source.reopen(cycle, "ENABLE was set again");
      end
    join
    wait_drained(30000);
    expect_counts(2 * count + 4, 0);
  endtask

  task automatic run_regs_tap();
    logic [31:0] data;
    logic [3:0] captured;
    logic [1:0] response;
    bit aborted;
    int first;
    watchdog_cycles = 30000;

    note("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    expect_reset_values();
    for (int i = 1; i < 5; i++) begin
      reg_expect(REG_TSC0 + 8'(4 * i), 0, $sformatf("TSC%0d after reset", i));
    end

    note("unmapped addresses");
    foreach (UNMAPPED[i]) begin
      logic [7:0] address;
      address = UNMAPPED[i];
      reg_write(address, 32'hFFFF_FFFF, RESP_SLVERR);
      reg_expect(address, 0, $sformatf("unmapped 0x%02h", address), RESP_SLVERR);
    end

    note("read-only registers");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_DROPPED, 32'hFFFF_FFFF);
    reg_write(REG_ACCEPTED, 32'hFFFF_FFFF);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h10, "STATUS after a write");
    expect_counts(0, 0);
    reg_expect(REG_BIST_RESULT, 0, "BIST_RESULT after a write");

    note("read and write registers");
    reg_write(REG_SETTINGS, 32'hFFFF_FFFF);
    reg_expect(REG_SETTINGS, 32'h0000_0F0F, "SETTINGS");
    reg_write(REG_SETTINGS, 32'h0000_0A05);
    reg_expect(REG_SETTINGS, 32'h0000_0A05, "SETTINGS");
    for (int i = 0; i < 5; i++) begin
      reg_write(REG_TSC0 + 8'(4 * i), 32'hFFFF_FFFF);
      reg_expect(REG_TSC0 + 8'(4 * i), 32'h7777_7777, $sformatf("TSC%0d", i));
      reg_write(REG_TSC0 + 8'(4 * i), 32'h1234_5670 + 32'(i));
      reg_expect(REG_TSC0 + 8'(4 * i), (32'h1234_5670 + 32'(i)) & 32'h7777_7777, $sformatf("TSC%0d", i));
    end
    reg_write(REG_CONTROL, 32'hFFFF_FFFD);
    reg_expect(REG_CONTROL, CONTROL_ENABLE, "CONTROL");
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h11, "STATUS with ENABLE set");
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_CONTROL, 0, "CONTROL");
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h10, "STATUS with ENABLE clear");

    note("byte strobes and ignored address bits");
    reg_write(REG_TSC0 + 8'h4, 0);
    axil.write_ordered(REG_TSC0 + 8'h4, 32'hFFFF_FFFF, 4'b0101, 0, 1'b0, response, aborted);
    check_equal("write answer", 32'(response), 32'(RESP_OKAY));
    reg_expect(REG_TSC0 + 8'h4, 32'h0077_0077, "TSC1 after strobes 0101");
    axil.write_ordered(REG_TSC0 + 8'h4, 32'h1111_1111, 4'b1010, 0, 1'b0, response, aborted);
    check_equal("write answer", 32'(response), 32'(RESP_OKAY));
    reg_expect(REG_TSC0 + 8'h4, 32'h1177_1177, "TSC1 after strobes 1010");
    axil.write_ordered(REG_SETTINGS, 32'h0000_0303, 4'b0010, 0, 1'b0, response, aborted);
    check_equal("write answer", 32'(response), 32'(RESP_OKAY));
    reg_expect(REG_SETTINGS, 32'h0000_0305, "SETTINGS after strobe 0010");
    reg_write(REG_SETTINGS + 8'h3, 32'h0000_0102);
    reg_expect(REG_SETTINGS + 8'h1, 32'h0000_0102, "SETTINGS through 0x0F and 0x0D");

    note("address before data and data before address");
    axil.write_ordered(REG_TSC0 + 8'h8, 32'h0000_3456, 4'hF, 3, 1'b0, response, aborted);
    check_equal("write answer", 32'(response), 32'(RESP_OKAY));
    reg_expect(REG_TSC0 + 8'h8, 32'h0000_3456, "TSC2 written address first");
    axil.write_ordered(REG_TSC0 + 8'h8, 32'h0000_6543, 4'hF, 3, 1'b1, response, aborted);
    check_equal("write answer", 32'(response), 32'(RESP_OKAY));
    reg_expect(REG_TSC0 + 8'h8, 32'h0000_6543, "TSC2 written data first");

    note("read and write of one register in the same cycle");
    axil.read_and_write(REG_SETTINGS, 32'h0000_0407, data, aborted);
    check_equal("SETTINGS read with a write", data, 32'h0000_0102);
    reg_expect(REG_SETTINGS, 32'h0000_0407, "SETTINGS after the write");
    axil.read_and_write(REG_TSC0 + 8'hC, 32'h0000_0005, data, aborted);
    check_equal("TSC3 read with a write", data, 32'h1234_5673 & 32'h7777_7777);
    reg_expect(REG_TSC0 + 8'hC, 32'h0000_0005, "TSC3 after the write");

    note("answers held by the master");
    axil.hold_responses(REG_TSC0 + 8'h10, 32'h7654_3210, REG_TSC0, 32'h0123_4567, 5, aborted);
    reg_expect(REG_TSC0 + 8'h10, 32'h7654_3210 & 32'h7777_7777, "TSC4 written behind a held B answer");
    reg_expect(REG_TSC0, 32'h0123_4567 & 32'h7777_7777, "TSC0 written while a B answer was held");

    note("IDCODE after trst_n and instruction capture");
    check_idcode();
    jtag.scan_ir(4'b0001, captured);
    check_equal("captured instruction", 32'(captured), 32'h1);
    check_idcode();

    note("BYPASS for its own code and for unused codes");
    foreach (BYPASS_CODES[i]) begin
      logic [3:0] code;
      code = BYPASS_CODES[i];
      jtag.scan_ir(code, captured);
      check_equal("captured instruction", 32'(captured), 32'h1);
      jtag.scan_dr(9, 32'h0000_01B3, data);
      check_equal($sformatf("BYPASS output for code %04b", code), data, 32'h0000_0166);
    end

    note("BIST register when idle");
    jtag.scan_ir(4'b1000, captured);
    jtag.scan_dr(16, 32'h0, data);
    check_equal("BIST register", data, 32'h0);

    note("TAP reset by tms and by trst_n");
    jtag.scan_ir(4'b1111, captured);
    jtag.reset_by_tms();
    check_idcode();
    jtag.scan_ir(4'b1111, captured);
    tap_reset();
    check_idcode();

    note("test mode with the divider bypassed");
    assert_core_reset();
    wait_cycles(8);
    test_mode = 1'b1;
    axil_low_ns = clk_period_ns / 2.0;
    wait_cycles(2);
    rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (axil_clk_out !== 1'b1) begin
        fail("axil_clk_out does not follow clk in test mode");
      end
      @(negedge clk);
      #(DRIVE_NS);
      if (axil_clk_out !== 1'b0) begin
        fail("axil_clk_out does not follow clk in test mode");
      end
    end
    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    reg_expect(REG_SETTINGS, SETTINGS_RESET, "SETTINGS after reset in test mode");
    reg_write(REG_SETTINGS, 32'h0000_0A05);
    reg_expect(REG_SETTINGS, 32'h0000_0A05, "SETTINGS in test mode");
    first = add_case("static");
    configure(SETTINGS_A);
    source.send_list(id_range(first, 4), GAP_NONE, aborted);
    wait_drained(12000);

    note("back to functional mode");
    assert_core_reset();
    wait_cycles(8);
    test_mode = 1'b0;
    axil_low_ns = clk_period_ns;
    wait_cycles(4);
    rst_n = 1'b1;
    expect_reset_values();
    reg_expect(REG_ID, ID_VALUE, "ID");

    // The sign-off list already holds the twelve runs it allows, so this run
    // also carries the test mode reset steps.
    run_test_mode_reset();
  endtask

  // Test mode reset with clk stopped

  // From word 35 on, a burst's words carry the second half, which its engine
  // reads out in one run after the last pass.
  localparam int READOUT_WORD = 52;

  // Three words hold five LLR triples, so the packing repeats every three words.
  localparam int PACKING_WORDS = 3;

  // The collector's stop requests can space the words of a read-out, so a
  // sweep ends at the edge that takes word READOUT_WORD + PACKING_WORDS
  // rather than after a fixed number of edges.
  localparam int SWEEP_LIMIT = 40;
  localparam longint unsigned STEP_CYCLES = 20000;
  localparam int START_SWEEP_FIRST = 4;
  localparam int START_SWEEP_LAST = 14;

  // Enter test mode through a core reset
  task automatic enter_test_mode();
    assert_core_reset();
    wait_cycles(8);
    test_mode = 1'b1;
    axil_low_ns = clk_period_ns / 2.0;
    wait_cycles(2);
    rst_n = 1'b1;
  endtask

  // Return to functional mode through a core reset
  task automatic leave_test_mode();
    assert_core_reset();
    wait_cycles(8);
    test_mode = 1'b0;
    axil_low_ns = clk_period_ns;
    wait_cycles(4);
    rst_n = 1'b1;
  endtask

  // Hold clk low, pulse rst_n for 8 periods, then start clk again
  // rst_n falls before the sink samples, so that no beat is counted after the last edge.
  task automatic stopped_clock_reset();
    clk_stopped = 1'b1;
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    source.close();
    sink.flush();
    #(clk_period_ns * 8.0);
    rst_n = 1'b1;
    #(clk_period_ns);
    clk_stopped = 1'b0;
    wait_cycles(4);
  endtask

  // Stop clk a number of edges after an engine's read-out has reached word READOUT_WORD
  task automatic reset_in_readout(input int first, input int engine, input int offset, output bit sweep_done);
    bit aborted;
    longint unsigned target;
    target = sink.taken_beats + longint'(BURST_WORDS * engine + READOUT_WORD);
    fork
      source.send_list(id_range(first, 4), GAP_NONE, aborted);
      begin
        while (sink.taken_beats < target) begin
          @(posedge clk);
        end
        wait_cycles(offset);
        sweep_done = sink.taken_beats >= target + PACKING_WORDS;
        note($sformatf("rst_n pulsed with clk stopped %0d edges after word %0d of burst %0d, %0d words taken",
                       offset, READOUT_WORD, engine, sink.word));
        stopped_clock_reset();
      end
    join
  endtask

  // Read the reset values and check one burst from each engine
  task automatic check_after_reset(input int first);
    bit aborted;
    expect_reset_values();
    configure(SETTINGS_A);
    source.send_list(id_range(first, 4), GAP_NONE, aborted);
    wait_drained(12000);
    expect_counts(4, 0);
  endtask

  // Stop clk a number of edges after the last beat of a round of four bursts
  // The fourth burst goes to engine 3 while the others load or equalize, so
  // the reset finds engine 3 near its start.
  task automatic reset_at_start(input int first, input int offset);
    bit aborted;
    longint unsigned target;
    target = source.accepted_beats + longint'(4 * BURST_BEATS);
    fork
      source.send_list(id_range(first, 4), GAP_NONE, aborted);
      begin
        wait_beats(target);
        wait_cycles(offset);
        note($sformatf("rst_n pulsed with clk stopped %0d edges after the last beat of burst 3", offset));
        stopped_clock_reset();
      end
    join
  endtask

  // Check that the next round finds every engine free
  task automatic check_engines_free(input int first);
    bit aborted;
    longint unsigned latency;
    int count;
    expect_reset_values();
    configure(SETTINGS_A);
    count = finished.size();
    source.send_list(id_range(first, 4), GAP_NONE, aborted);
    wait_drained(12000);
    expect_counts(4, 0);
    for (int i = count; i < finished.size(); i++) begin
      latency = finished[i].last_out - finished[i].last_in;
      if (latency > 7000) begin
        fail($sformatf("burst %0d after the reset took %0d cycles with every engine free, limit 7000",
                       finished[i].id, latency));
      end
    end
  endtask

  // Reset each engine in turn while it reads out, and check every engine's next burst
  // In functional use each engine's reset synchronizer holds its reset over two
  // clk edges. Test mode passes rst_n straight through, so only there can a
  // reset start and end with no clk edge inside it. The resets step over every
  // edge of a packing period, so that each one finds the read-out at another
  // point of the pipeline.
  task automatic run_test_mode_reset();
    int first;
    int steps = 0;
    bit sweep_done;
    first = add_case("static");

    note("test mode entered through a core reset");
    watchdog_cycles = cycle + STEP_CYCLES;
    enter_test_mode();
    configure(SETTINGS_A);

    for (int engine = 0; engine < 4; engine++) begin
      note($sformatf("clk stopped from word %0d to word %0d of burst %0d, one edge later each time",
                     READOUT_WORD, READOUT_WORD + PACKING_WORDS, engine));
      sweep_done = 1'b0;
      for (int offset = 0; !sweep_done; offset++) begin
        if (offset == SWEEP_LIMIT) begin
          fail($sformatf("words %0d to %0d of burst %0d took more than %0d edges",
                         READOUT_WORD, READOUT_WORD + PACKING_WORDS, engine, SWEEP_LIMIT));
          break;
        end

        // Stop in the read-out, then check the next four bursts
        watchdog_cycles = cycle + STEP_CYCLES;
        reset_in_readout(first, engine, offset, sweep_done);
        check_after_reset(first + 4);
        steps++;
      end
    end

    // A burst to an idle engine is started 9 cycles after its last beat is
    // taken, so the resets step from 4 to 14 edges after that beat.
    note($sformatf("clk stopped from %0d to %0d edges after the last beat of a round, one edge later each time",
                   START_SWEEP_FIRST, START_SWEEP_LAST));
    for (int offset = START_SWEEP_FIRST; offset <= START_SWEEP_LAST; offset++) begin
      watchdog_cycles = cycle + STEP_CYCLES;
      reset_at_start(first, offset);
      check_engines_free(first + 4);
      steps++;
    end
    note($sformatf("%0d resets with clk stopped", steps));

    note("back to functional mode");
    leave_test_mode();
    expect_reset_values();
  endtask

  // Send the profile bursts four times, one burst later each time, so that
  // each of them is equalized by every engine
  task automatic run_channels();
    int rail;
    int profiles;
    int static_bursts;
    int offsets;
    int sent;
    bit aborted;
    id_list_t ids;
    watchdog_cycles = 240000;
    rail = add_case("rail");
    profiles = add_case("profiles");
    static_bursts = add_case("static");
    offsets = add_case("offsets");
    configure(SETTINGS_A);

    for (int round = 0; round < 4; round++) begin
      ids = {ids, id_range(profiles, 8), id_range(rail + round, round < 3 ? 1 : 5)};
    end
    ids = {ids, id_range(static_bursts, 8)};
    note($sformatf("%0d rail, profile and static bursts at the cases' spacing", ids.size()));
    source.send_list(ids, GAP_CASE, aborted);
    wait_drained(15000);
    expect_counts(ids.size(), 0);
    sent = ids.size();

    // Eleven offsets bursts a round, so that each lands on the next engine but one
    ids = {};
    for (int round = 0; round < 4; round++) begin
      ids = {ids, id_range(offsets, 11)};
    end
    note($sformatf("%0d bursts with one or two taps, every offset from 0 to 5", ids.size()));
    source.send_list(ids, GAP_CASE, aborted);
    wait_drained(15000);
    expect_counts(sent + ids.size(), 0);
  endtask

  // Main

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    axil_low_ns = clk_period_ns;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_random(seed);
    clear_cases();

    // Start clk, and tck at a random phase to it
    // While clk_stopped is 1, clk stays low and keeps its grid for the restart.
    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (clk || !clk_stopped) begin
          clk = ~clk;
        end
      end
      begin
        #(real'(random_range(0, 999)) * tck_period_ns / 1000.0);
        forever #(tck_period_ns / 2.0) tck = ~tck;
      end
    join_none
    note($sformatf("clk %.3f ns, seed %0d", clk_period_ns, seed));

    // Apply both resets from the start
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    source.close();
    #(clk_period_ns * 10.0);
    trst_n = 1'b1;
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    axil.checking = 1'b1;
    @(posedge axil_clk_out);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "one_busy": run_one_busy();
      "malformed": run_malformed();
      "bist": run_bist();
      "cfgchange": run_cfgchange();
      "resets": run_resets();
      "backpressure": run_backpressure();
      "regs_tap": run_regs_tap();
      "channels": run_channels();
      "test_mode_reset": run_test_mode_reset();
      "bist_fault": run_bist_fault();
      "bist_tap_race": run_bist_tap_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note("done");
    stop(errors == 0 ? "PASS" : "FAIL");
  end

endmodule
