// Engine west register stage

module engine_west_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        bus_valid,
  input  logic        bus_abort,
  input  logic [31:0] bus_data,
  input  logic        bus_last,
  input  logic [11:0] bus_tag,
  output logic        bus_credit,

  input  logic [3:0]  lms_step,
  input  logic [3:0]  llr_scale,
  input  logic        mbist_run,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [1:0]  mbist_fail,

  output logic        sample_valid,
  output logic        sample_abort,
  output logic [31:0] sample_data,
  output logic        sample_last,
  output logic [11:0] sample_tag,
  input  logic        sample_credit,
  output logic [3:0]  cfg_lms_step,
  output logic [3:0]  cfg_llr_scale,
  output logic        engine_mbist_run,
  output logic        engine_mbist_start,
  input  logic        engine_mbist_done,
  input  logic [1:0]  engine_mbist_fail
);

  logic data_clk;

  // clock the data only with a beat for this engine
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bus_valid),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sample_data <= bus_data;
    sample_tag  <= bus_tag;
  end

  // control towards the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid       <= 1'b0;
      sample_abort       <= 1'b0;
      sample_last        <= 1'b0;
      cfg_lms_step       <= '0;
      cfg_llr_scale      <= '0;
      engine_mbist_run   <= 1'b0;
      engine_mbist_start <= 1'b0;
    end else begin
      sample_valid       <= bus_valid;
      sample_abort       <= bus_abort;
      sample_last        <= bus_valid && bus_last;
      cfg_lms_step       <= lms_step;
      cfg_llr_scale      <= llr_scale;
      engine_mbist_run   <= mbist_run;
      engine_mbist_start <= mbist_start;
    end
  end

  // returns from the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_credit <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      bus_credit <= sample_credit;
      mbist_done <= engine_mbist_done;
      mbist_fail <= engine_mbist_fail;
    end
  end

endmodule
