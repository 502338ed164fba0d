// LLR buffer and merge

module llr_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        llr_valid,
  input  logic [1:0]  llr_pass,
  input  logic [7:0]  llr_symbol,
  input  logic [23:0] llr_value,
  input  logic        core_done,
  input  logic [1:0]  fifo_space,
  input  logic        word_valid,
  output logic        stall,
  output logic        buffer_enable,
  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [31:0] buffer_write_data,
  input  logic [31:0] buffer_read_data,
  output logic        buffer_busy,
  output logic        triple_valid,
  output logic [17:0] triple,
  output logic        triple_last
);

  // The core finishes the symbol in progress, so one more llr_valid pulse
  // can follow a rise of stall.
  localparam logic [3:0] CORE_OVERRUN = 4'd1;
  localparam logic [5:0] READOUT_LAST = 6'd57;

  logic [23:0] buffer_value;
  logic [7:0]  symbol_address;
  logic        incoming;
  logic        readout_final;
  logic [2:0]  packer_fill;
  logic        completes_word;
  logic [3:0]  reserved;
  logic        crowded;
  logic [17:0] merged;

  logic        access_outgoing;
  logic        access_merge;
  logic        access_last;
  logic        access_word;
  logic        wait_read;
  logic        wait_outgoing;
  logic        wait_merge;
  logic        wait_last;
  logic        wait_word;
  logic        data_outgoing;
  logic        data_merge;
  logic        data_last;
  logic        data_word;
  logic        triple_word;
  logic        writeback;

  logic        readout_armed;
  logic        readout_running;
  logic [5:0]  readout_index;
  logic        readout_start;
  logic        readout_issue;

  // Place pass 1 and 2 at k - 3 and pass 3 and 4 at 64 + k - 87
  assign symbol_address = llr_symbol - (llr_pass[1] ? 8'd23 : 8'd3);

  // Follow the packer's fill to see which triples complete a word
  assign incoming       = llr_valid && llr_pass == 2'd1;
  assign readout_final  = readout_issue && readout_index == READOUT_LAST;
  assign completes_word = packer_fill >= 3'd2 || readout_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_fill <= '0;
    end else if (readout_final) begin
      packer_fill <= '0;
    end else if (incoming || readout_issue) begin
      packer_fill <= completes_word ? packer_fill - 3'd2 : packer_fill + 3'd3;
    end
  end

  // Reserve FIFO room for every word still in flight
  assign reserved = 4'(access_word) + 4'(wait_word) + 4'(data_word) + 4'(triple_word) + 4'(word_valid);

  // Stop the core before the words in flight could fill the FIFO
  assign crowded = {2'b00, fifo_space} <= reserved + 4'(incoming && completes_word) + CORE_OVERRUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= crowded;
    end
  end

  // Start the read-out once the last write-back has left the pipeline
  assign writeback     = data_merge && !data_outgoing;
  assign readout_start = readout_armed && !access_merge && !wait_merge && !data_merge;
  assign readout_issue = readout_running && {2'b00, fifo_space} > reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_armed   <= 1'b0;
      readout_running <= 1'b0;
      readout_index   <= '0;
    end else begin
      if (core_done) begin
        readout_armed <= 1'b1;
      end else if (readout_start) begin
        readout_armed <= 1'b0;
      end
      if (readout_start) begin
        readout_running <= 1'b1;
        readout_index   <= '0;
      end else if (readout_issue) begin
        readout_running <= !readout_final;
        readout_index   <= readout_index + 6'd1;
      end
    end
  end

  // Drive the buffer port from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_enable   <= 1'b0;
      buffer_write    <= 1'b0;
      access_outgoing <= 1'b0;
      access_merge    <= 1'b0;
      access_last     <= 1'b0;
      access_word     <= 1'b0;
    end else if (writeback) begin
      buffer_enable   <= 1'b1;
      buffer_write    <= 1'b1;
      access_outgoing <= 1'b0;
      access_merge    <= 1'b0;
      access_last     <= 1'b0;
      access_word     <= 1'b0;
    end else if (llr_valid) begin
      buffer_enable   <= 1'b1;
      buffer_write    <= !llr_pass[0];
      access_outgoing <= incoming;
      access_merge    <= llr_pass[0];
      access_last     <= 1'b0;
      access_word     <= incoming && completes_word;
    end else begin
      buffer_enable   <= readout_issue;
      buffer_write    <= 1'b0;
      access_outgoing <= readout_issue;
      access_merge    <= 1'b0;
      access_last     <= readout_final;
      access_word     <= readout_issue && completes_word;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback) begin
      buffer_value <= {6'd0, merged};
    end else if (llr_valid) begin
      buffer_value   <= llr_value;
      buffer_address <= symbol_address;
    end else if (readout_issue) begin
      buffer_address <= {2'b01, readout_index};
    end
  end

  assign buffer_write_data = {8'd0, buffer_value};

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_read     <= 1'b0;
      wait_outgoing <= 1'b0;
      wait_merge    <= 1'b0;
      wait_last     <= 1'b0;
      wait_word     <= 1'b0;
      data_outgoing <= 1'b0;
      data_merge    <= 1'b0;
      data_last     <= 1'b0;
      data_word     <= 1'b0;
    end else begin
      wait_read     <= buffer_enable && !buffer_write;
      wait_outgoing <= access_outgoing;
      wait_merge    <= access_merge;
      wait_last     <= access_last;
      wait_word     <= access_word;
      data_outgoing <= wait_outgoing;
      data_merge    <= wait_merge;
      data_last     <= wait_last;
      data_word     <= wait_word;
    end
  end

  assign buffer_busy = buffer_enable || wait_read;

  // Merge the stored outward LLRs with the inward ones
  function automatic logic [5:0] merge_llr(input logic [7:0] outward, input logic [7:0] inward);
    logic signed [8:0] sum;
    logic signed [6:0] shifted;
    sum = 9'(signed'(outward)) + 9'(signed'(inward));
    shifted = 7'(sum >>> 2);
    if (shifted > 7'sd31) begin
      return 6'd31;
    end
    if (shifted < -7'sd31) begin
      return -6'sd31;
    end
    return shifted[5:0];
  endfunction

  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      merged[6*bit_index +: 6] = merge_llr(buffer_read_data[8*bit_index +: 8], buffer_value[8*bit_index +: 8]);
    end
  end

  // Hand merged or read-out triples to the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triple_valid <= 1'b0;
      triple_last  <= 1'b0;
      triple_word  <= 1'b0;
    end else begin
      triple_valid <= data_outgoing;
      triple_last  <= data_last;
      triple_word  <= data_word;
    end
  end

  always_ff @(posedge clk) begin
    if (data_outgoing) begin
      triple <= data_merge ? merged : buffer_read_data[17:0];
    end
  end

endmodule
