// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  // assert at once, release on the second rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // pass the raw reset in test mode
  assign rst_n_out = test_mode ? rst_n : stage_q[1];

endmodule
