// Feedback terms of the states

module dfse_feedback #(
  parameter bit HALF = 1'b1
) (
  input  logic                       clk,
  input  logic                       scan_enable,
  input  logic                       antenna,
  input  logic                       capture,
  input  logic                       load,
  input  logic                       shift,
  input  logic [2:0]                 state,
  input  logic [3:0][2:0]            survivor,
  input  logic [5:1]                 position_active,
  input  logic [5:1][1:0][3:0][10:0] taps,
  input  logic [3:0][7:0]            sample,
  output logic [3:0][12:0]           current,
  output logic [3:0][12:0]           following
);

  // With four lanes or fewer a state is used for two cycles, so one antenna
  // is formed a cycle and the first is held until the second is ready
  localparam int ANTENNAS = HALF ? 1 : 2;

  // Position 1 holds the state itself, positions 2 to 5 its survivor
  logic [5:1][2:0] label;

  assign label[1] = state;
  assign label[5:2] = survivor;

  logic [2*ANTENNAS-1:0][12:0] term_sum;

  for (genvar unit = 0; unit < ANTENNAS; unit++) begin : g_unit
    logic [5:1][3:0][10:0] unit_taps;
    logic [1:0][7:0]       unit_sample;
    logic [5:1][10:0]      real_base;
    logic [5:1]            real_negate;
    logic [5:1][10:0]      imag_base;
    logic [5:1]            imag_negate;

    for (genvar position = 1; position <= 5; position++) begin : g_position
      assign unit_taps[position] = HALF ? (antenna ? taps[position][1] : taps[position][0]) : taps[position][unit];

      // Product of the tap and its label, as a base value and a sign
      always_comb begin
        case (label[position][1:0])
          2'd0: {real_base[position], imag_base[position]} = {unit_taps[position][0], unit_taps[position][1]};
          2'd1: {real_base[position], imag_base[position]} = {unit_taps[position][2], unit_taps[position][3]};
          2'd2: {real_base[position], imag_base[position]} = {unit_taps[position][1], unit_taps[position][0]};
          default: {real_base[position], imag_base[position]} = {unit_taps[position][3], unit_taps[position][2]};
        endcase
      end

      assign real_negate[position] = label[position][2] ^ label[position][1];
      assign imag_negate[position] = label[position][2];
    end

    assign unit_sample = HALF ? (antenna ? sample[3:2] : sample[1:0]) : sample[2*unit+1:2*unit];

    // Subtract the products, adding inverted bases and one per negation
    always_comb begin
      logic signed [12:0] real_total;
      logic signed [12:0] imag_total;
      real_total = 13'($signed(unit_sample[0]));
      imag_total = 13'($signed(unit_sample[1]));
      for (int position = 1; position <= 5; position++) begin
        real_total = real_total
                   + ((real_negate[position] ? 13'($signed(real_base[position])) : 13'($signed(~real_base[position])))
                      & {13{position_active[position]}})
                   + 13'(position_active[position] && !real_negate[position]);
        imag_total = imag_total
                   + ((imag_negate[position] ? 13'($signed(imag_base[position])) : 13'($signed(~imag_base[position])))
                      & {13{position_active[position]}})
                   + 13'(position_active[position] && !imag_negate[position]);
      end
      term_sum[2*unit] = real_total;
      term_sum[2*unit+1] = imag_total;
    end
  end

  // Slide the two-state window
  logic shift_clock;
  logic load_clock;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_enable),
    .gated_clk   (shift_clock)
  );

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge shift_clock) current <= following;

  if (HALF) begin : g_half
    logic [1:0][12:0] held;
    logic             capture_clock;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_enable),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) held <= term_sum;
    always_ff @(posedge load_clock) following <= {term_sum, held};
  end else begin : g_full
    always_ff @(posedge load_clock) following <= term_sum;
  end

endmodule
