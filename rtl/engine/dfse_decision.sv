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

  // Compare every pair of states at once. A comparison tree would put three
  // comparators and their select fanout in series, which does not fit one
  // cycle at the slow corner.
  logic [7:0][7:0] beaten;

  for (genvar low = 0; low < 8; low++) begin : g_low
    for (genvar high = 0; high < 8; high++) begin : g_high
      if (high > low) begin : g_pair
        assign beaten[low][high] = metric[high] < metric[low];
      end else begin : g_none
        assign beaten[low][high] = 1'b0;
      end
    end
  end

  // Find the smallest metric, keeping the lower label on a tie
  logic [7:0] best;

  for (genvar state = 0; state < 8; state++) begin : g_best
    logic [7:0] wins;

    for (genvar other = 0; other < 8; other++) begin : g_other
      if (other < state) begin : g_lower
        assign wins[other] = beaten[other][state];
      end else if (other > state) begin : g_higher
        assign wins[other] = !beaten[state][other];
      end else begin : g_self
        assign wins[other] = 1'b1;
      end
    end

    assign best[state] = &wins;
  end

  // Select with the one-hot result
  logic [2:0]       best_label;
  logic [3:0][8:0]  best_error;

  always_comb begin
    minimum = '0;
    best_label = '0;
    best_error = '0;
    for (int state = 0; state < 8; state++) begin
      minimum = minimum | (metric[state] & {18{best[state]}});
      best_label = best_label | (3'(state) & {3{best[state]}});
      best_error = best_error | (error[state] & {36{best[state]}});
    end
  end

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
    decided_error <= best_error;
  end

endmodule
