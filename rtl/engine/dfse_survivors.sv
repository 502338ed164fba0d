// Survivor paths of both pass banks

module dfse_survivors (
  input  logic            clk,
  input  logic            scan_enable,
  input  logic            shift,
  input  logic            initialize,
  input  logic            work_bank,
  input  logic [7:0][2:0] predecessor,
  input  logic [2:0]      known,
  input  logic [2:0]      decided_label,
  output logic [4:0][2:0] decided_path,
  input  logic            feedback_bank,
  input  logic [2:0]      feedback_state,
  output logic [3:0][2:0] feedback_labels
);

  // Each bank keeps the predecessor of every state for the last five symbols,
  // newest first. A path is read by following the predecessors back.
  logic [4:0][7:0][2:0] work_history;
  logic [4:0][7:0][2:0] feedback_history;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 bank_clock;
    logic [4:0][7:0][2:0] history;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift && work_bank == 1'(bank)),
      .test_enable (scan_enable),
      .gated_clk   (bank_clock)
    );

    // A pass starts with every path on the known symbols, shifted in one a cycle
    always_ff @(posedge bank_clock) history <= {history[3:0], initialize ? {8{known}} : predecessor};
  end

  assign work_history = work_bank ? g_bank[1].history : g_bank[0].history;
  assign feedback_history = feedback_bank ? g_bank[1].history : g_bank[0].history;

  // Decided symbols at positions 1 to 5, just after the commit
  logic [2:0] decided_chain [6];
  logic [2:0] feedback_chain [5];

  assign decided_chain[0] = decided_label;
  assign feedback_chain[0] = feedback_state;

  for (genvar position = 0; position < 5; position++) begin : g_decided
    assign decided_chain[position+1] = work_history[position][decided_chain[position]];
  end

  for (genvar position = 0; position < 5; position++) begin : g_decided_path
    assign decided_path[position] = decided_chain[position+1];
  end

  // Labels at positions 2 to 5 of the state fed back in the next cycle
  for (genvar position = 0; position < 4; position++) begin : g_feedback
    assign feedback_chain[position+1] = feedback_history[position][feedback_chain[position]];
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++)
      feedback_labels[position] <= feedback_chain[position+1];
  end

endmodule
