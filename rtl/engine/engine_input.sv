// Engine input registers

module engine_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        sample_last,
  input  logic        sample_abort,
  input  logic [11:0] sample_tag,
  input  logic [3:0]  cfg_lms_step,
  input  logic [3:0]  cfg_llr_scale,
  input  logic        llr_ready,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  output logic        beat_abort,
  output logic [11:0] beat_tag,
  output logic [3:0]  lms_step,
  output logic [3:0]  llr_scale,
  output logic        ready
);

  // Register the strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_abort <= 1'b0;
      ready      <= 1'b0;
    end else begin
      beat_valid <= sample_valid;
      beat_abort <= sample_abort;
      ready      <= llr_ready;
    end
  end

  // Register the payload
  always_ff @(posedge clk) begin
    beat_data <= sample_data;
    beat_last <= sample_last;
    beat_tag  <= sample_tag;
    lms_step  <= cfg_lms_step;
    llr_scale <= cfg_llr_scale;
  end

endmodule
