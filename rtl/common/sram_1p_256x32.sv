// Single-port SRAM, 256 by 32

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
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
  logic [7:0]  test_address;
  logic [31:0] test_data;
  logic        access_strobe;
  logic        write_strobe;
  logic        read_strobe;
  logic        read_issued;
  logic [31:0] macro_read_data;

  mbist_collar #(
    .ADDRESS_WIDTH (8),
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
  assign access_strobe = enable && functional_enable;
  assign write_strobe  = access_strobe && write;
  assign read_strobe   = access_strobe && !write;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access_strobe),
    .A_WEN       (write_strobe),
    .A_REN       (read_strobe),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_write || test_read),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ('1)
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
