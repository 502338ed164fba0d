// Kit cells that the RTL instantiates

module sg13g2_buf_4 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic enable;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;
endmodule
