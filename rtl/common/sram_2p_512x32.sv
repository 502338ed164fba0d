// Two-port SRAM, 512 by 32

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        bist_run,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        functional_enable;
  logic        test_enable;
  logic        test_write;
  logic        test_read;
  logic [8:0]  test_address;
  logic [31:0] test_data;
  logic        write_strobe;
  logic        read_strobe;
  logic        read_issued;
  logic [31:0] macro_read_data;

  mbist_collar #(
    .ADDRESS_WIDTH (9),
    .DATA_WIDTH    (32)
  ) u_collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_run          (bist_run),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .functional_enable (functional_enable),
    .test_enable       (test_enable),
    .test_write        (test_write),
    .test_read         (test_read),
    .test_address      (test_address),
    .test_data         (test_data),
    .read_data         (read_data)
  );

  // block functional access while the collar owns the macro
  assign write_strobe = write_enable && functional_enable;
  assign read_strobe  = read_enable && functional_enable;

  // port A writes, port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_strobe),
    .A_WEN       (write_strobe),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_write),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ('1),
    .B_CLK       (clk),
    .B_MEN       (read_strobe),
    .B_WEN       (1'b0),
    .B_REN       (read_strobe),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        ('1),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (test_enable),
    .B_BIST_MEN  (test_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (test_read),
    .B_BIST_ADDR (test_address),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('1)
  );

  // capture read data at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_strobe || test_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_read_data;
    end
  end

endmodule
