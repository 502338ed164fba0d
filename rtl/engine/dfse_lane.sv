// Branch metric lane

module dfse_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  issue_valid,
  input  logic [2:0]            issue_state,
  input  logic [2:0]            issue_label,
  input  logic [3:0][12:0]      feedback,
  input  logic [1:0][3:0][10:0] newest_tap,
  input  logic [17:0]           metric,
  output logic                  cost_valid,
  output logic [2:0]            cost_state,
  output logic [2:0]            cost_label,
  output logic [18:0]           cost,
  output logic [3:0][8:0]       cost_error
);

  logic [3:0][10:0] base;
  logic [3:0]       negate;
  logic [3:0][8:0]  error_next;
  logic             error_valid;
  logic [2:0]       error_state;
  logic [2:0]       error_label;
  logic [3:0][8:0]  error;

  // With a lane count that divides 8, the lane's own index gives the low label bits
  logic [2:0] label;

  assign label = (8 % LANES == 0) ? ((issue_label & 3'(~(LANES - 1))) | 3'(INDEX)) : issue_label;

  // Product of the newest tap and the new symbol, as a base value and a sign
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_product
    always_comb begin
      case (label[1:0])
        2'd0: {base[2*antenna], base[2*antenna+1]} = {newest_tap[antenna][0], newest_tap[antenna][1]};
        2'd1: {base[2*antenna], base[2*antenna+1]} = {newest_tap[antenna][2], newest_tap[antenna][3]};
        2'd2: {base[2*antenna], base[2*antenna+1]} = {newest_tap[antenna][1], newest_tap[antenna][0]};
        default: {base[2*antenna], base[2*antenna+1]} = {newest_tap[antenna][3], newest_tap[antenna][2]};
      endcase
    end

    assign negate[2*antenna] = label[2] ^ label[1];
    assign negate[2*antenna+1] = label[2];
  end

  // Subtract it from the feedback term, clamp, and keep sign and magnitude
  for (genvar component = 0; component < 4; component++) begin : g_error
    logic signed [13:0] difference;
    logic [13:0]        magnitude;

    assign difference = 14'($signed(feedback[component]))
                      + (negate[component] ? 14'($signed(base[component])) : 14'($signed(~base[component])))
                      + 14'(!negate[component]);
    assign magnitude = difference[13] ? 14'd0 - difference : difference;
    assign error_next[component] = {difference[13], (magnitude > 14'd255) ? 8'd255 : magnitude[7:0]};
  end

  always_ff @(posedge clk) begin
    error_valid <= issue_valid;
    error_state <= issue_state;
    error_label <= label;
    error <= error_next;
  end

  // Square a magnitude from its bits, as the sum of x_i * 4^i over i and of
  // x_i * x_j * 2^(i+j+1) over i < j
  function automatic logic [20:0] square(input logic [7:0] magnitude);
    logic [20:0] total;
    total = '0;
    for (int position = 0; position < 8; position++) begin
      total = total + (((21'(magnitude >> (position + 1)) << (2 * position + 2)) | (21'd1 << (2 * position)))
                       & {21{magnitude[position]}});
    end
    return total;
  endfunction

  // Add the four squares to four times the path metric, then drop two bits
  logic [20:0] cost_sum;

  assign cost_sum = {1'b0, metric, 2'b00}
                  + square(error[0][7:0]) + square(error[1][7:0]) + square(error[2][7:0]) + square(error[3][7:0]);

  always_ff @(posedge clk) begin
    cost_valid <= error_valid;
    cost_state <= error_state;
    cost_label <= error_label;
    cost <= cost_sum[20:2];
    cost_error <= error;
  end

endmodule
