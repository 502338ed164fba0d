// Top outputs after reset from an unknown state

`timescale 1ns/1ps

module marlstone_xreset_tb;

  localparam real PERIOD_NS = 8.547;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real SAMPLE_NS = 0.2;
  localparam int RESET_CYCLES = 8;

  // ports, functional mode with every valid low
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         axil_clk_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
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

  integer cycles;
  integer samples;
  integer cycle = 0;
  reg [8*256:1] samples_file;
  reg released = 1'b0;

  marlstone dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // tck at a phase of its own to clk
  initial begin
    #(0.31 * TCK_PERIOD_NS);
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  // Sample every output just before each rising edge of clk
  always @(negedge clk) begin
    #(PERIOD_NS / 2 - SAMPLE_NS);
    $fdisplay(samples, "%s %0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", released ? "after" : "reset", cycle,
              s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
              s_axil_arready, s_axil_rvalid, axil_clk_out, tdo, s_axil_bresp, s_axil_rresp, m_axis_tdata,
              m_axis_tuser, s_axil_rdata, scan_out);
    cycle = cycle + 1;
  end

  // Let the unknown state run, then hold both resets for their minimum lengths
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("samples=%s", samples_file)) begin
      $display("tb: error: +cycles and +samples are needed");
      $finish;
    end
    samples = $fopen(samples_file, "w");
    repeat (2) @(posedge clk);
    #(SAMPLE_NS);
    rst_n = 1'b0;
    trst_n = 1'b0;
    $display("tb: rst_n low for %0d clk cycles, trst_n for one tck cycle, at %0.1f ns", RESET_CYCLES, $realtime);
    #(TCK_PERIOD_NS);
    trst_n = 1'b1;
    #(RESET_CYCLES * PERIOD_NS - TCK_PERIOD_NS);
    rst_n = 1'b1;
    @(negedge clk);
    released = 1'b1;
    $display("tb: released at %0.1f ns, sampling %0d cycles", $realtime, cycles);
    repeat (cycles) @(posedge clk);
    #(PERIOD_NS / 2);
    $fclose(samples);
    $display("tb: finished after %0d cycles", cycle);
    $finish;
  end

endmodule
