// Top scan shift

`timescale 1ns/1ps

module marlstone_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 1.0;
  localparam int MAX_CYCLES = 1 << 16;

  // ports, with the scan inputs driven and the rest held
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
  logic        m_axis_tready = 1'b0;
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
  logic        s_axil_bready = 1'b0;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [7:0]  s_axil_araddr = '0;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  logic        test_mode = 1'b1;
  logic        scan_enable = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic [7:0] pattern [0:MAX_CYCLES - 1];
  integer cycles;
  integer samples;
  reg [8*256:1] pattern_file;
  reg [8*256:1] samples_file;

  marlstone dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // Drive one pattern row after each rising edge and sample before the next
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("samples=%s", samples_file) || cycles > MAX_CYCLES) begin
      $display("tb: error: +cycles, +pattern and +samples are needed, at most %0d cycles", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(samples_file, "w");
    $display("tb: shifting %0d cycles with test_mode and scan_enable at 1", cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #(DRIVE_NS);
      scan_in = pattern[n];
      #(PERIOD_NS - DRIVE_NS - SAMPLE_NS);
      $fdisplay(samples, "%b", scan_out);
      if (n % 200 == 199) begin
        $display("tb: cycle %0d, scan_out %b", n + 1, scan_out);
        $fflush();
      end
    end
    $fclose(samples);
    $display("tb: finished after %0d cycles", cycles);
    $finish;
  end

endmodule
