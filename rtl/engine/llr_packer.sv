// LLR packer

module llr_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        triple_valid,
  input  logic [17:0] triple,
  input  logic        triple_last,
  input  logic [8:0]  burst_tag,
  output logic        word_valid,
  output logic [29:0] word,
  output logic        word_last,
  output logic [8:0]  word_tag
);

  logic [23:0] held;
  logic [2:0]  fill;
  logic [41:0] combined;
  logic [2:0]  total;
  logic        emit;

  // Append the triple behind the held LLRs
  always_comb begin
    case (fill)
      3'd0: combined = {24'd0, triple};
      3'd1: combined = {18'd0, triple, held[5:0]};
      3'd2: combined = {12'd0, triple, held[11:0]};
      3'd3: combined = {6'd0, triple, held[17:0]};
      default: combined = {triple, held};
    endcase
  end

  assign total = fill + 3'd3;
  assign emit  = triple_last || total >= 3'd5;

  // Keep the remainder and send full words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill       <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= triple_valid && emit;
      if (triple_valid) begin
        if (triple_last) begin
          fill <= '0;
        end else if (emit) begin
          fill <= total - 3'd5;
        end else begin
          fill <= total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (triple_valid) begin
      held <= emit ? {12'd0, combined[41:30]} : combined[23:0];
    end
    if (triple_valid && emit) begin
      word      <= combined[29:0];
      word_last <= triple_last;
      word_tag  <= burst_tag;
    end
  end

endmodule
