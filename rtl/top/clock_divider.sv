// AXI4-Lite clock divider

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axil_clk,
  output logic axil_clk_out
);

  logic clear_n;
  logic divided_clk;

  // Take both edges of the reset through the synchronizer, so the divider
  // is cleared on a clock edge and never cuts a phase short.
  synchronizer #(
    .STAGES (2)
  ) u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clear_n)
  );

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      divided_clk <= 1'b0;
    end else begin
      divided_clk <= !divided_clk;
    end
  end

  // bypass the divider in test mode
  clock_mux u_clock_mux (
    .clk0    (divided_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axil_clk)
  );

  clock_buffer u_port_buffer (
    .clk     (axil_clk),
    .clk_out (axil_clk_out)
  );

endmodule
