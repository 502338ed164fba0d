// Tap product tables

module dfse_table (
  input  logic                       clk,
  input  logic                       scan_enable,
  input  logic                       entry_write,
  input  logic [2:0]                 entry_position,
  input  logic                       entry_antenna,
  input  logic [3:0][10:0]           entry,
  input  logic                       publish_feedback,
  input  logic                       publish_newest,
  output logic [5:1][1:0][3:0][10:0] feedback_taps,
  output logic [1:0][3:0][10:0]      newest_tap
);

  // Build the next pass's table while the current one is in use. Antenna 0
  // arrives a cycle before antenna 1 and waits for it in a staging register.
  logic [3:0][10:0]          staged;
  wire [5:0][1:0][3:0][10:0] built;

  always_ff @(posedge clk) staged <= entry;

  for (genvar position = 0; position < 6; position++) begin : g_position
    logic                  entry_clock;
    logic [1:0][3:0][10:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && entry_antenna && entry_position == 3'(position)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) stored <= {entry, staged};

    assign built[position] = stored;
  end

  logic feedback_clock;
  logic newest_clock;

  clock_gate u_feedback_gate (
    .clk         (clk),
    .enable      (publish_feedback),
    .test_enable (scan_enable),
    .gated_clk   (feedback_clock)
  );

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (publish_newest),
    .test_enable (scan_enable),
    .gated_clk   (newest_clock)
  );

  always_ff @(posedge feedback_clock) feedback_taps <= built[5:1];
  always_ff @(posedge newest_clock) newest_tap <= built[0];

endmodule
