// Known symbols at the start of a pass

module dfse_known (
  input  logic [2:0]      tsc,
  input  logic [1:0]      pass,
  output logic [2:0]      start_label,
  output logic [4:0][2:0] known
);

  // Midamble bits 9 down to 0 of each training sequence, 3GPP TS 45.002
  // clause 5.2.3. Bits 20 to 25 repeat bits 4 to 9.
  logic [9:0] midamble;

  always_comb begin
    case (tsc)
      3'd0: midamble = 10'b1110100100;
      3'd1: midamble = 10'b1110110100;
      3'd2: midamble = 10'b0111000010;
      3'd3: midamble = 10'b0111100010;
      3'd4: midamble = 10'b1101011000;
      3'd5: midamble = 10'b0101110010;
      3'd6: midamble = 10'b1111100101;
      default: midamble = 10'b0011110111;
    endcase
  end

  // Training bit 1 is label 4 and tail symbols are label 0. Symbols outside
  // the burst are masked by position, so their entries are left at 0.
  always_comb begin
    case (pass)
      2'd0: begin
        start_label = {midamble[0], 2'b00};
        for (int position = 0; position < 5; position++)
          known[position] = {midamble[position+1], 2'b00};
      end
      2'd2: begin
        start_label = {midamble[9], 2'b00};
        for (int position = 0; position < 5; position++)
          known[position] = {midamble[8-position], 2'b00};
      end
      default: begin
        start_label = 3'd0;
        known = '0;
      end
    endcase
  end

endmodule
