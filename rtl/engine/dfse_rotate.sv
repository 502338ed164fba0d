// Rotation by 45 degrees

module dfse_rotate (
  input  logic signed [11:0] real_in,
  input  logic signed [11:0] imag_in,
  output logic signed [10:0] real_out,
  output logic signed [10:0] imag_out
);

  logic signed [12:0] difference;
  logic signed [12:0] sum;
  logic signed [15:0] difference_five;
  logic signed [15:0] sum_five;
  logic signed [20:0] difference_scaled;
  logic signed [20:0] sum_scaled;

  assign difference = real_in - imag_in;
  assign sum = real_in + imag_in;

  // Form 181 * x + 128 as 36 * (5 * x) + x + 128
  assign difference_five = 16'(difference) + (16'(difference) <<< 2);
  assign sum_five = 16'(sum) + (16'(sum) <<< 2);
  assign difference_scaled = (21'(difference_five) <<< 5) + (21'(difference_five) <<< 2) + 21'(difference) + 21'sd128;
  assign sum_scaled = (21'(sum_five) <<< 5) + (21'(sum_five) <<< 2) + 21'(sum) + 21'sd128;

  assign real_out = difference_scaled[18:8];
  assign imag_out = sum_scaled[18:8];

endmodule
