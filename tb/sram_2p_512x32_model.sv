// Two-port SRAM model with a settable stuck bit

// The kit's behavioural core, with bit 13 of the B port's read data held at 1
// while bench_pkg::stuck_memory names this instance's memory. The memory is
// found from the instance path: engine e's sample buffer is memory 2 + 2*e and
// the staging buffer is memory 0.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] core_read_data;
  int memory = -1;

  // number the memory from the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_engine" && path[i + 8] >= "0" && path[i + 8] <= "3") begin
        memory = 2 + 2 * (path[i + 8] - "0");
      end
      if (path.substr(i, i + 8) == "u_staging") begin
        memory = 0;
      end
    end
  end

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_read_data),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  assign B_DOUT = bench_pkg::stuck_memory == memory ? core_read_data | 32'h0000_2000 : core_read_data;

endmodule
