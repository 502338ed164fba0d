// March test collar

module mbist_collar #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_run,
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic                     bist_fail,
  output logic                     functional_enable,
  output logic                     test_enable,
  output logic                     test_write,
  output logic                     test_read,
  output logic [ADDRESS_WIDTH-1:0] test_address,
  output logic [DATA_WIDTH-1:0]    test_data,
  input  logic [DATA_WIDTH-1:0]    read_data
);

  localparam logic [DATA_WIDTH-1:0] BACKGROUND = {(DATA_WIDTH / 2){2'b01}};
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                     run_q;
  logic                     enable_q;
  logic                     start_pending;
  logic                     marching;
  logic                     ending;
  logic [2:0]               element;
  logic                     writing;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [1:0]               check_stage;
  logic [1:0]               expect_stage;

  logic                     has_read;
  logic                     has_write;
  logic                     descending;
  logic                     read_polarity;
  logic                     write_polarity;
  logic                     last_address;
  logic                     next_descending;
  logic                     launch;
  logic [DATA_WIDTH-1:0]    expected;

  // hand over the macro with idle cycles around each BIST_EN change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q       <= 1'b0;
      test_enable <= 1'b0;
      enable_q    <= 1'b0;
    end else begin
      run_q       <= bist_run;
      test_enable <= run_q;
      enable_q    <= test_enable;
    end
  end

  assign functional_enable = !(bist_run || run_q || test_enable || enable_q);

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign has_read        = element != 3'd0;
  assign has_write       = element != LAST_ELEMENT;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign read_polarity   = element == 3'd2 || element == 3'd4;
  assign write_polarity  = element == 3'd1 || element == 3'd3;
  assign last_address    = descending ? address == '0 : address == '1;
  assign launch          = start_pending && bist_run && test_enable && enable_q;

  // drive the macro's test port
  assign test_read    = marching && !writing;
  assign test_write   = marching && writing;
  assign test_address = address;
  assign test_data    = write_polarity ? ~BACKGROUND : BACKGROUND;

  // step through the elements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      marching      <= 1'b0;
      ending        <= 1'b0;
      element       <= '0;
      writing       <= 1'b0;
      address       <= '0;
    end else if (!bist_run) begin
      start_pending <= 1'b0;
      marching      <= 1'b0;
      ending        <= 1'b0;
    end else if (bist_start) begin
      start_pending <= 1'b1;
      marching      <= 1'b0;
      ending        <= 1'b0;
    end else if (launch) begin
      start_pending <= 1'b0;
      marching      <= 1'b1;
      element       <= '0;
      writing       <= 1'b1;
      address       <= '0;
    end else if (marching) begin
      if (!writing && has_write) begin
        writing <= 1'b1;
      end else if (!last_address) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
        writing <= !has_read;
      end else if (element == LAST_ELEMENT) begin
        marching <= 1'b0;
        ending   <= 1'b1;
      end else begin
        element <= element + 1'b1;
        address <= next_descending ? '1 : '0;
        writing <= 1'b0;
      end
    end else if (ending && check_stage == 2'b00) begin
      ending <= 1'b0;
    end
  end

  // compare read data two cycles after each read
  assign expected = expect_stage[1] ? ~BACKGROUND : BACKGROUND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage  <= '0;
      expect_stage <= '0;
    end else begin
      check_stage  <= {check_stage[0], test_read};
      expect_stage <= {expect_stage[0], read_polarity};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (bist_start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (check_stage[1] && read_data != expected) begin
        bist_fail <= 1'b1;
      end
      if (bist_run && ending && check_stage == 2'b00) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
