// Equalizer engine

module engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        sample_last,
  input  logic        sample_abort,
  input  logic [11:0] sample_tag,
  output logic        sample_credit,
  input  logic [3:0]  cfg_lms_step,
  input  logic [3:0]  cfg_llr_scale,
  input  logic        mbist_run,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [1:0]  mbist_fail,
  output logic        llr_valid,
  output logic [31:0] llr_data,
  output logic        llr_last,
  output logic [8:0]  llr_tag,
  input  logic        llr_ready,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_abort;
  logic [11:0] beat_tag;
  logic [3:0]  lms_step;
  logic [3:0]  llr_scale;
  logic        ready;

  logic        bist_run;
  logic        bist_start;
  logic        memory_clock_open;
  logic        sample_bist_done;
  logic        sample_bist_fail;
  logic        llr_bist_done;
  logic        llr_bist_fail;

  logic        loader_clk;
  logic        loader_busy;
  logic        free_half;
  logic        load_begin;
  logic        loaded;
  logic        aborted;
  logic        load_half;
  logic [11:0] load_tag;
  logic        sample_write_enable;
  logic [8:0]  sample_write_address;
  logic [31:0] sample_write_data;

  logic        sample_buffer_clk;
  logic        sample_read_wait;

  logic        local_rst_n;

  logic        start;
  logic        start_half;
  logic [2:0]  start_tsc;
  logic [3:0]  start_lms_step;
  logic [3:0]  start_llr_scale;
  logic [8:0]  burst_tag;
  logic        core_busy;
  logic        core_done;
  logic        stall;
  logic        sample_read_enable;
  logic [8:0]  sample_read_address;
  logic [31:0] sample_read_data;
  logic        core_llr_valid;
  logic [1:0]  core_llr_pass;
  logic [7:0]  core_llr_symbol;
  logic [23:0] core_llr_value;

  logic        llr_buffer_clk;
  logic        llr_buffer_enable;
  logic        llr_buffer_write;
  logic [7:0]  llr_buffer_address;
  logic [31:0] llr_buffer_write_data;
  logic [31:0] llr_buffer_read_data;
  logic        llr_buffer_busy;

  logic        output_clk;
  logic        triple_valid;
  logic [17:0] triple;
  logic        triple_last;
  logic        word_valid;
  logic [29:0] word;
  logic        word_last;
  logic [8:0]  word_tag;
  logic [1:0]  fifo_space;
  logic        output_busy;

  // Synchronize the reset release
  reset_synchronizer u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (local_rst_n)
  );

  // Register the ports
  engine_input u_input (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_last   (sample_last),
    .sample_abort  (sample_abort),
    .sample_tag    (sample_tag),
    .cfg_lms_step  (cfg_lms_step),
    .cfg_llr_scale (cfg_llr_scale),
    .llr_ready     (llr_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_abort    (beat_abort),
    .beat_tag      (beat_tag),
    .lms_step      (lms_step),
    .llr_scale     (llr_scale),
    .ready         (ready)
  );

  engine_bist u_bist (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .mbist_run         (mbist_run),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .bist_run          (bist_run),
    .bist_start        (bist_start),
    .memory_clock_open (memory_clock_open),
    .sample_done       (sample_bist_done),
    .sample_fail       (sample_bist_fail),
    .llr_done          (llr_bist_done),
    .llr_fail          (llr_bist_fail)
  );

  // Load and de-rotate the samples
  clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (beat_valid || beat_abort || loader_busy),
    .test_enable (scan_enable),
    .gated_clk   (loader_clk)
  );

  sample_loader u_loader (
    .clk           (loader_clk),
    .rst_n         (local_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_abort    (beat_abort),
    .beat_tag      (beat_tag),
    .free_half     (free_half),
    .busy          (loader_busy),
    .load_begin    (load_begin),
    .loaded        (loaded),
    .aborted       (aborted),
    .load_half     (load_half),
    .load_tag      (load_tag),
    .write_enable  (sample_write_enable),
    .write_address (sample_write_address),
    .write_data    (sample_write_data)
  );

  // Hold the sample buffer clock for the cycle that captures read data
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      sample_read_wait <= 1'b0;
    end else begin
      sample_read_wait <= sample_read_enable;
    end
  end

  clock_gate u_sample_buffer_gate (
    .clk         (clk),
    .enable      (sample_write_enable || sample_read_enable || sample_read_wait || memory_clock_open),
    .test_enable (scan_enable),
    .gated_clk   (sample_buffer_clk)
  );

  sram_2p_512x32 u_sample_buffer (
    .clk           (sample_buffer_clk),
    .rst_n         (local_rst_n),
    .write_enable  (sample_write_enable),
    .write_address (sample_write_address),
    .write_data    (sample_write_data),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_read_data),
    .bist_run      (bist_run),
    .bist_start    (bist_start),
    .bist_done     (sample_bist_done),
    .bist_fail     (sample_bist_fail)
  );

  // Queue bursts and start the core
  burst_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .load_begin      (load_begin),
    .loaded          (loaded),
    .aborted         (aborted),
    .load_half       (load_half),
    .load_tag        (load_tag),
    .lms_step        (lms_step),
    .llr_scale       (llr_scale),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .burst_finished  (word_valid && word_last),
    .free_half       (free_half),
    .start           (start),
    .start_half      (start_half),
    .start_tsc       (start_tsc),
    .start_lms_step  (start_lms_step),
    .start_llr_scale (start_llr_scale),
    .burst_tag       (burst_tag),
    .sample_credit   (sample_credit)
  );

  dfse_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_enable       (scan_enable),
    .start             (start),
    .start_half        (start_half),
    .start_tsc         (start_tsc),
    .start_lms_step    (start_lms_step),
    .start_llr_scale   (start_llr_scale),
    .busy              (core_busy),
    .done              (core_done),
    .stall             (stall),
    .sbuf_read_enable  (sample_read_enable),
    .sbuf_read_address (sample_read_address),
    .sbuf_read_data    (sample_read_data),
    .llr_valid         (core_llr_valid),
    .llr_pass          (core_llr_pass),
    .llr_symbol        (core_llr_symbol),
    .llr_value         (core_llr_value)
  );

  // Store, merge and read out the LLRs
  llr_merge u_merge (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .llr_valid         (core_llr_valid),
    .llr_pass          (core_llr_pass),
    .llr_symbol        (core_llr_symbol),
    .llr_value         (core_llr_value),
    .core_done         (core_done),
    .fifo_space        (fifo_space),
    .word_valid        (word_valid),
    .stall             (stall),
    .buffer_enable     (llr_buffer_enable),
    .buffer_write      (llr_buffer_write),
    .buffer_address    (llr_buffer_address),
    .buffer_write_data (llr_buffer_write_data),
    .buffer_read_data  (llr_buffer_read_data),
    .buffer_busy       (llr_buffer_busy),
    .triple_valid      (triple_valid),
    .triple            (triple),
    .triple_last       (triple_last)
  );

  clock_gate u_llr_buffer_gate (
    .clk         (clk),
    .enable      (llr_buffer_busy || memory_clock_open),
    .test_enable (scan_enable),
    .gated_clk   (llr_buffer_clk)
  );

  sram_1p_256x32 u_llr_buffer (
    .clk        (llr_buffer_clk),
    .rst_n      (local_rst_n),
    .enable     (llr_buffer_enable),
    .write      (llr_buffer_write),
    .address    (llr_buffer_address),
    .write_data (llr_buffer_write_data),
    .read_data  (llr_buffer_read_data),
    .bist_run   (bist_run),
    .bist_start (bist_start),
    .bist_done  (llr_bist_done),
    .bist_fail  (llr_bist_fail)
  );

  // Pack and send the words
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (triple_valid || word_valid || output_busy),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  llr_packer u_packer (
    .clk          (output_clk),
    .rst_n        (local_rst_n),
    .triple_valid (triple_valid),
    .triple       (triple),
    .triple_last  (triple_last),
    .burst_tag    (burst_tag),
    .word_valid   (word_valid),
    .word         (word),
    .word_last    (word_last),
    .word_tag     (word_tag)
  );

  llr_output u_output (
    .clk        (output_clk),
    .rst_n      (local_rst_n),
    .word_valid (word_valid),
    .word       (word),
    .word_last  (word_last),
    .word_tag   (word_tag),
    .ready      (ready),
    .fifo_space (fifo_space),
    .busy       (output_busy),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_tag    (llr_tag)
  );

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
