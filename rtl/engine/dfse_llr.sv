// Soft output of one symbol

module dfse_llr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [3:0]  llr_scale,
  input  logic        scan,
  input  logic        scan_first,
  input  logic [2:0]  scan_label,
  input  logic [17:0] scan_metric,
  input  logic [2:0]  decided_label,
  input  logic [17:0] minimum,
  input  logic        convert,
  input  logic [1:0]  convert_bit,
  input  logic        finish,
  input  logic [1:0]  pass,
  input  logic [7:0]  symbol,
  output logic        llr_valid,
  output logic [1:0]  llr_pass,
  output logic [7:0]  llr_symbol,
  output logic [23:0] llr_value
);

  // Labels whose bit d0, d1 or d2 is 1, eight bits per bit of the symbol
  localparam logic [23:0] BIT_LABELS = {8'b0011_0011, 8'b1000_0111, 8'b1110_0001};

  // The best state is in one set of each bit, so only the other set needs a search
  logic [2:0][17:0] other;
  logic             scan_clock;

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan),
    .test_enable (scan_enable),
    .gated_clk   (scan_clock)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
    logic        differs;
    logic [17:0] previous;

    assign differs = BIT_LABELS[8*bit_index+scan_label] != BIT_LABELS[8*bit_index+decided_label];
    assign previous = scan_first ? 18'h3ffff : other[bit_index];

    always_ff @(posedge scan_clock) other[bit_index] <= (differs && scan_metric < previous) ? scan_metric : previous;
  end

  // Convert one bit a cycle
  logic               one_is_best;
  logic signed [18:0] difference;
  logic signed [18:0] scaled;
  logic [7:0]         value;

  assign one_is_best = BIT_LABELS[8*convert_bit+decided_label];
  assign difference = one_is_best ? $signed({1'b0, minimum}) - $signed({1'b0, other[convert_bit]})
                                  : $signed({1'b0, other[convert_bit]}) - $signed({1'b0, minimum});
  assign scaled = difference >>> llr_scale;

  always_comb begin
    if (scaled > 19'sd127)
      value = 8'sd127;
    else if (scaled < -19'sd127)
      value = -8'sd127;
    else
      value = scaled[7:0];
  end

  logic convert_clock;

  clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (convert),
    .test_enable (scan_enable),
    .gated_clk   (convert_clock)
  );

  always_ff @(posedge convert_clock) begin
    llr_value <= {value, llr_value[23:8]};
    llr_pass <= pass;
    llr_symbol <= symbol;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      llr_valid <= 1'b0;
    else
      llr_valid <= finish;
  end

endmodule
