// Path metrics of both pass banks

module dfse_metrics #(
  parameter bit SPLIT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             commit,
  input  logic             initialize,
  input  logic             work_bank,
  input  logic [7:0][17:0] new_metric,
  input  logic [17:0]      new_minimum,
  input  logic [2:0]       start_label,
  input  logic             issue_bank,
  input  logic [2:0]       low_state,
  input  logic [2:0]       high_state,
  output logic [17:0]      low_metric,
  output logic [17:0]      high_metric,
  input  logic [2:0]       scan_label,
  output logic [17:0]      scan_metric
);

  // Keep the metrics as committed, with their smallest value beside them. Until
  // its first commit a pass reads 0 for its known start state and 65536 elsewhere.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic             bank_clock;
    logic [7:0][17:0] metric;
    logic [17:0]      minimum;
    logic             fresh;
    logic [2:0]       start;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (commit && work_bank == 1'(bank)),
      .test_enable (scan_enable),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      metric <= new_metric;
      minimum <= new_minimum;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= 1'b0;
        start <= '0;
      end else if (work_bank == 1'(bank)) begin
        if (initialize) begin
          fresh <= 1'b1;
          start <= start_label;
        end else if (commit) begin
          fresh <= 1'b0;
        end
      end
    end
  end

  // Normalize on the way to the lanes
  logic [7:0][17:0] issue_metric;
  logic [17:0]      issue_minimum;
  logic             issue_fresh;
  logic [2:0]       issue_start;

  assign issue_metric = issue_bank ? g_bank[1].metric : g_bank[0].metric;
  assign issue_minimum = issue_bank ? g_bank[1].minimum : g_bank[0].minimum;
  assign issue_fresh = issue_bank ? g_bank[1].fresh : g_bank[0].fresh;
  assign issue_start = issue_bank ? g_bank[1].start : g_bank[0].start;

  assign low_metric = issue_fresh ? ((low_state == issue_start) ? 18'd0 : 18'd65536)
                                  : issue_metric[low_state] - issue_minimum;

  // Only a lane count that does not divide 8 issues two predecessors in a cycle
  if (SPLIT) begin : g_high
    assign high_metric = issue_fresh ? ((high_state == issue_start) ? 18'd0 : 18'd65536)
                                     : issue_metric[high_state] - issue_minimum;
  end else begin : g_low_only
    assign high_metric = '0;
  end

  assign scan_metric = work_bank ? g_bank[1].metric[scan_label] : g_bank[0].metric[scan_label];

endmodule
