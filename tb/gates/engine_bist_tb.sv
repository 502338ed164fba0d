// Engine memory BIST

`timescale 1ns/1ps

module engine_bist_tb;

  localparam real PERIOD_NS = 8.547;
  localparam real DRIVE_NS = 0.2;
  localparam int RESET_CYCLES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_run = 1'b0;
  logic        mbist_start = 1'b0;
  wire  [7:0]  scan_out;
  wire         sample_credit;
  wire         mbist_done;
  wire  [1:0]  mbist_fail;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire         llr_last;
  wire  [8:0]  llr_tag;

  integer limit;
  integer cycles = 0;
  logic seen_low = 1'b0;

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
    .mbist_run     (mbist_run),
    .mbist_start   (mbist_start),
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

  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Hand the memories to the collars, start the march and wait for done
  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      $display("tb: error: +limit is needed");
      $finish;
    end
    step(RESET_CYCLES);
    rst_n = 1'b1;
    step(8);
    mbist_run = 1'b1;
    step(8);
    mbist_start = 1'b1;
    step(1);
    mbist_start = 1'b0;
    $display("tb: march started at %0.1f ns", $realtime);
    do begin
      step(1);
      cycles = cycles + 1;
      seen_low |= mbist_done === 1'b0;
      if (cycles % 1000 == 0) begin
        $display("tb: cycle %0d of the march", cycles);
        $fflush();
      end
    end while (!(seen_low && mbist_done === 1'b1) && cycles < limit);
    $display("tb: result march.cycles=%0d", cycles);
    $display("tb: result march.seen_busy=%b", seen_low);
    $display("tb: result march.done=%b", mbist_done);
    $display("tb: result march.fail=%b", |mbist_fail);
    $display("tb: result march.bits=%b", mbist_fail);
    mbist_run = 1'b0;
    step(8);
    $display("tb: finished");
    $finish;
  end

endmodule
