// Tentative decision

module dfse_decision (
  input  logic                 clk,
  input  logic                 scan_enable,
  input  logic                 commit,
  input  logic [7:0][17:0]     metric,
  input  logic [7:0][3:0][8:0] error,
  output logic [17:0]          minimum,
  output logic [17:0]          decided_minimum,
  output logic [2:0]           decided_label,
  output logic [3:0][8:0]      decided_error
);

  logic [3:0][17:0] pair_metric;
  logic [3:0][2:0]  pair_label;
  logic [1:0][17:0] quad_metric;
  logic [1:0][2:0]  quad_label;
  logic [2:0]       best_label;

  // Find the smallest metric, keeping the lower label on a tie
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic upper;

    assign upper = metric[2*pair+1] < metric[2*pair];
    assign pair_metric[pair] = upper ? metric[2*pair+1] : metric[2*pair];
    assign pair_label[pair] = upper ? 3'(2*pair+1) : 3'(2*pair);
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic upper;

    assign upper = pair_metric[2*quad+1] < pair_metric[2*quad];
    assign quad_metric[quad] = upper ? pair_metric[2*quad+1] : pair_metric[2*quad];
    assign quad_label[quad] = upper ? pair_label[2*quad+1] : pair_label[2*quad];
  end

  assign minimum = (quad_metric[1] < quad_metric[0]) ? quad_metric[1] : quad_metric[0];
  assign best_label = (quad_metric[1] < quad_metric[0]) ? quad_label[1] : quad_label[0];

  logic commit_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_enable),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    decided_minimum <= minimum;
    decided_label <= best_label;
    decided_error <= error[best_label];
  end

endmodule
