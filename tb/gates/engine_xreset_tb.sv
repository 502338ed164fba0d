// Engine outputs after reset from an unknown state

`timescale 1ns/1ps

module engine_xreset_tb;

  localparam real PERIOD_NS = 8.547;
  localparam real SAMPLE_NS = 0.2;
  localparam int RESET_CYCLES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  wire  [7:0]  scan_out;
  wire         sample_credit;
  wire         mbist_done;
  wire  [1:0]  mbist_fail;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire         llr_last;
  wire  [8:0]  llr_tag;

  integer cycles;
  integer samples;
  integer cycle = 0;
  reg [8*256:1] samples_file;
  reg released = 1'b0;

  engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (1'b0),
    .sample_data   (32'b0),
    .sample_last   (1'b0),
    .sample_abort  (1'b0),
    .sample_tag    (12'b0),
    .sample_credit (sample_credit),
    .cfg_lms_step  (4'd3),
    .cfg_llr_scale (4'd5),
    .mbist_run     (1'b0),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_tag       (llr_tag),
    .llr_ready     (1'b1),
    .test_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Sample every output just before each rising edge of clk
  always @(negedge clk) begin
    #(PERIOD_NS / 2 - SAMPLE_NS);
    $fdisplay(samples, "%s %0d %b %b %b %b %b %b %b %b", released ? "after" : "reset", cycle,
              sample_credit, llr_valid, mbist_done, llr_last, mbist_fail, llr_tag, llr_data, scan_out);
    cycle = cycle + 1;
  end

  // Let the unknown state run, then hold the reset for its minimum length
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("samples=%s", samples_file)) begin
      $display("tb: error: +cycles and +samples are needed");
      $finish;
    end
    samples = $fopen(samples_file, "w");
    repeat (2) @(posedge clk);
    #(SAMPLE_NS);
    rst_n = 1'b0;
    $display("tb: rst_n low for %0d clk cycles at %0.1f ns", RESET_CYCLES, $realtime);
    #(RESET_CYCLES * PERIOD_NS);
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
