// Small register queue

module word_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count
);

  // Pointers are two bits wide, so DEPTH must lie between 2 and 4.
  localparam logic [1:0] LAST_ENTRY = 2'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_data = entries[read_pointer];

endmodule
