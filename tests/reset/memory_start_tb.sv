module memory_start_tb;

  localparam int WORDS = 8;

  logic        clk = 1'b0;
  logic [10:0] address = '0;
  wire  [63:0] bank_word;
  wire  [31:0] corr_word;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_bank (
    .A_CLK (clk), .A_MEN (1'b1), .A_WEN (1'b0), .A_REN (1'b1), .A_ADDR (address), .A_DIN ('0), .A_DLY (1'b1),
    .A_DOUT (bank_word), .A_BM ('1),
    .A_BIST_CLK (clk), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0),
    .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_corr (
    .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR ('0), .A_DIN ('0), .A_DLY (1'b1),
    .A_DOUT (), .A_BM ('1),
    .A_BIST_CLK (clk), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0),
    .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0),
    .B_CLK (clk), .B_MEN (1'b1), .B_WEN (1'b0), .B_REN (1'b1), .B_ADDR (address[7:0]), .B_DIN ('0), .B_DLY (1'b1),
    .B_DOUT (corr_word), .B_BM ('1),
    .B_BIST_CLK (clk), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0), .B_BIST_REN (1'b0),
    .B_BIST_ADDR ('0), .B_BIST_DIN ('0), .B_BIST_BM ('0)
  );

  // Each word is read at one edge and printed at the next
  initial begin
    for (int i = 0; i < WORDS; i++) begin
      address = 11'(i * 37);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $display("WORD bank %0d %h", address, bank_word);
      $display("WORD corr %0d %h", address[7:0], corr_word);
    end
    $finish;
  end

endmodule
