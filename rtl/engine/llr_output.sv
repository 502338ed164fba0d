// LLR output

module llr_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [29:0] word,
  input  logic        word_last,
  input  logic [8:0]  word_tag,
  input  logic        ready,
  output logic [1:0]  fifo_space,
  output logic        busy,
  output logic        llr_valid,
  output logic [31:0] llr_data,
  output logic        llr_last,
  output logic [8:0]  llr_tag
);

  logic [39:0] entry [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        pop;

  // Send a word only while the registered ready is high
  assign pop  = ready && fifo_space != 2'd3;
  assign busy = fifo_space != 2'd3 || llr_valid;

  // Queue the packed words
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry[write_pointer] <= {word_tag, word_last, word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_space    <= 2'd3;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      fifo_space <= fifo_space - 2'(word_valid) + 2'(pop);
    end
  end

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {llr_tag, llr_last, llr_data[29:0]} <= entry[read_pointer];
    end
  end

  assign llr_data[31:30] = 2'b00;

endmodule
