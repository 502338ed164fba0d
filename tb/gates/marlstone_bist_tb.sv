// Top memory BIST

`timescale 1ns/1ps

module marlstone_bist_tb;

  localparam real PERIOD_NS = 8.547;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real DRIVE_NS = 0.2;
  localparam real SAMPLE_NS = 0.2;
  localparam int RESET_CYCLES = 8;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_BIST_RESULT = 8'h18;
  localparam logic [31:0] BIST_START = 32'h2;
  localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;

  // ports, functional mode with the input closed
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  wire         axil_clk_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic [8:0]  s_axis_tuser = '0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire  [8:0]  m_axis_tuser;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [7:0]  s_axil_araddr = '0;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  integer limit;
  longint cycle = 0;

  marlstone dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(0.31 * TCK_PERIOD_NS);
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  // AXI4-Lite, driven after a rising edge of axil_clk_out and sampled before the next
  task automatic axil_edge();
    @(posedge axil_clk_out);
    #(DRIVE_NS);
  endtask

  task automatic axil_sample(output logic awready, output logic wready, output logic bvalid,
                             output logic arready, output logic rvalid);
    @(negedge axil_clk_out);
    #(PERIOD_NS - SAMPLE_NS);
    awready = s_axil_awready;
    wready = s_axil_wready;
    bvalid = s_axil_bvalid;
    arready = s_axil_arready;
    rvalid = s_axil_rvalid;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    logic awready, wready, bvalid, arready, rvalid;
    int waits = 0;
    axil_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      axil_sample(awready, wready, bvalid, arready, rvalid);
      waits++;
    end while (!(awready === 1'b1 && wready === 1'b1) && waits < 16);
    axil_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waits = 0;
    do begin
      if (waits > 0) axil_edge();
      axil_sample(awready, wready, bvalid, arready, rvalid);
      waits++;
    end while (bvalid !== 1'b1 && waits < 16);
    response = bvalid === 1'b1 ? s_axil_bresp : 2'bxx;
    axil_edge();
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    logic awready, wready, bvalid, arready, rvalid;
    int waits = 0;
    axil_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      axil_sample(awready, wready, bvalid, arready, rvalid);
      waits++;
    end while (arready !== 1'b1 && waits < 16);
    axil_edge();
    s_axil_arvalid = 1'b0;
    waits = 0;
    do begin
      if (waits > 0) axil_edge();
      axil_sample(awready, wready, bvalid, arready, rvalid);
      waits++;
    end while (rvalid !== 1'b1 && waits < 16);
    data = rvalid === 1'b1 ? s_axil_rdata : 'x;
    response = rvalid === 1'b1 ? s_axil_rresp : 2'bxx;
    axil_edge();
  endtask

  // TAP, driven on the falling edge of tck, with tdo sampled before the rising edge
  task automatic tap_step(input logic select, input logic data, output logic sampled);
    @(negedge tck);
    tms = select;
    tdi = data;
    #(TCK_PERIOD_NS / 2 - SAMPLE_NS);
    sampled = tdo;
  endtask

  // Shift a register from Run-Test/Idle and return to it; tdo lags one rising edge
  task automatic tap_scan(input logic instruction, input int length, input logic [15:0] data_in,
                          output logic [15:0] data_out);
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, sampled);
    if (instruction) tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      if (i > 0) data_out[i - 1] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    data_out[length - 1] = sampled;
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // Wait for the march to end and give what STATUS, BIST_RESULT and the BIST register show
  task automatic finish_run(input string name, input longint started);
    logic [31:0] status;
    logic [31:0] result;
    logic [1:0] response;
    logic [15:0] captured;
    bit seen_busy = 1'b0;
    longint report = started + 1000;
    longint finished;
    do begin
      axil_read(REG_STATUS, status, response);
      seen_busy |= status[1] === 1'b1;
      if (cycle >= report) begin
        $display("tb: %s start, clk cycle %0d of the march, STATUS 0x%08h", name, cycle - started, status);
        $fflush();
        report += 1000;
      end
    end while (!(status[2] === 1'b1 && status[1] === 1'b0) && cycle - started < limit && !$isunknown(status));
    finished = cycle;
    $display("tb: %s start, STATUS 0x%08h at clk cycle %0d", name, status, finished - started);
    axil_read(REG_BIST_RESULT, result, response);
    $display("tb: %s start, BIST_RESULT 0x%08h", name, result);
    tap_scan(1'b0, 16, 16'b0, captured);
    $display("tb: %s start, BIST register 0x%04h", name, captured);
    $display("tb: result %s.cycles=%0d", name, finished - started);
    $display("tb: result %s.seen_busy=%b", name, seen_busy);
    $display("tb: result %s.busy=%b", name, status[1]);
    $display("tb: result %s.done=%b", name, status[2]);
    $display("tb: result %s.fail=%b", name, status[3]);
    $display("tb: result %s.bits=%b", name, result[9:0]);
    $display("tb: result %s.tap_bits=%b", name, captured[15:6]);
    $display("tb: result %s.tap_fail=%b", name, captured[5]);
    $display("tb: result %s.tap_done=%b", name, captured[4]);
    $display("tb: result %s.tap_busy=%b", name, captured[3]);
  endtask

  // Reset, then a march started from the register and one from the TAP
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] captured;
    logic sampled;
    longint started;
    int tries;

    if (!$value$plusargs("limit=%d", limit)) begin
      $display("tb: error: +limit is needed");
      $finish;
    end
    repeat (RESET_CYCLES + 1) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (16) @(posedge clk);

    // Leave Test-Logic-Reset and select the BIST register
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_scan(1'b1, 4, {12'b0, INSTRUCTION_BIST}, captured);
    $display("tb: instruction register captured %b", captured[3:0]);
    $display("tb: result ir_capture=%b", captured[3:0]);

    // Check that the register file answers
    axil_read(REG_ID, data, response);
    $display("tb: ID reads 0x%08h, response %b", data, response);
    $display("tb: result id=%h", data);
    axil_read(REG_STATUS, data, response);
    $display("tb: STATUS before the first start 0x%08h", data);

    // Start from the register
    axil_write(REG_CONTROL, BIST_START, response);
    started = cycle;
    $display("tb: BIST_START written at clk cycle %0d, response %b", started, response);
    finish_run("register", started);

    // Start from the TAP with the four-phase handshake
    tap_scan(1'b0, 16, 16'h0001, captured);
    started = cycle;
    $display("tb: TAP request raised at clk cycle %0d", started);
    tries = 0;
    do begin
      tap_scan(1'b0, 16, 16'h0001, captured);
      tries++;
    end while (captured[1] !== 1'b1 && tries < 8);
    $display("tb: BIST register 0x%04h with the request held", captured);
    $display("tb: result tap.acknowledged=%b", captured[1]);
    tap_scan(1'b0, 16, 16'h0000, captured);
    finish_run("tap", started);
    $display("tb: finished");
    $finish;
  end

endmodule
