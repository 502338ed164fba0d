// Engine scan shift

`timescale 1ns/1ps

module engine_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 1.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         sample_credit;
  wire         mbist_done;
  wire  [1:0]  mbist_fail;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire         llr_last;
  wire  [8:0]  llr_tag;

  logic [7:0] pattern [0:MAX_CYCLES - 1];
  integer cycles;
  integer samples;
  reg [8*256:1] pattern_file;
  reg [8*256:1] samples_file;

  engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .sample_valid  (1'b0),
    .sample_data   (32'b0),
    .sample_last   (1'b0),
    .sample_abort  (1'b0),
    .sample_tag    (12'b0),
    .sample_credit (sample_credit),
    .cfg_lms_step  (4'b0),
    .cfg_llr_scale (4'b0),
    .mbist_run     (1'b0),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_tag       (llr_tag),
    .llr_ready     (1'b0),
    .test_mode     (1'b1),
    .scan_enable   (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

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
