// Add-compare-select of one state

module dfse_acs (
  input  logic            clk,
  input  logic            scan_enable,
  input  logic            cost_valid,
  input  logic [2:0]      cost_state,
  input  logic [18:0]     cost,
  input  logic [3:0][8:0] cost_error,
  output logic [17:0]     best_metric,
  output logic [2:0]      best_state,
  output logic [3:0][8:0] best_error
);

  logic take;
  logic take_clock;

  // Predecessors arrive in ascending order, so a tie keeps the lower one. A
  // saturated cost is never below a stored metric, so it can be compared as is.
  assign take = cost_valid && (cost_state == 3'd0 || cost < {1'b0, best_metric});

  // Gate the state's registers with the selection instead of multiplexing every bit
  clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clk   (take_clock)
  );

  always_ff @(posedge take_clock) begin
    best_metric <= cost[18] ? 18'h3ffff : cost[17:0];
    best_state <= cost_state;
    best_error <= cost_error;
  end

endmodule
