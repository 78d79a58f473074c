// Single-port 256x64 SRAM wrapper

module sram_1p_256x64
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  bist_t bist
);

  logic macro_clk;
  logic men;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;

  // stop the macro clock while shifting
  clock_gate u_clock_stop (
    .clk(clk),
    .enable(~scan_en),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  // hold the macro idle in both test modes
  assign men = enable & ~test_mode;
  assign bist_en = bist.enable & ~test_mode;

  // the march covers 512 words, and this macro answers only the lower 256
  assign bist_men = bist.memory_enable & ~bist.address[8] & ~test_mode;
  assign bist_wen = bist.write_enable & ~test_mode;
  assign bist_ren = bist.read_enable & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(men),
    .A_WEN(men & write),
    .A_REN(men & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist.address[7:0]),
    .A_BIST_DIN({64{bist.data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // memory enables low for a cycle on each side of a BIST_EN change
  logic any_men;
  assign any_men = men | bist_men;

  assert property (@(posedge clk)
    test_mode || bist_en == $past(bist_en) || (!any_men && !$past(any_men)));

  assert property (@(posedge clk)
    test_mode || $past(bist_en) == $past(bist_en, 2) || !any_men);

endmodule
