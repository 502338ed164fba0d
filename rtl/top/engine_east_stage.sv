// Engine east register stage

module engine_east_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        llr_valid,
  input  logic [31:0] llr_data,
  input  logic        llr_last,
  input  logic [8:0]  llr_tag,
  output logic        llr_ready,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic [8:0]  word_tag,
  input  logic        word_ready
);

  logic data_clk;

  // clock the data only with a word from the engine
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (llr_valid),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data[29:0] <= llr_data[29:0];
    word_tag        <= llr_tag;
  end

  // Bits 31 and 30 of an LLR word are always 0, so they are not registered
  assign word_data[31:30] = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      llr_ready  <= 1'b0;
    end else begin
      word_valid <= llr_valid;
      word_last  <= llr_valid && llr_last;
      llr_ready  <= word_ready;
    end
  end

endmodule
