// Two-port 512x16 SRAM wrapper

module sram_2p_512x16
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [8:0] write_address,
  input  logic [15:0] write_data,
  input  logic read_enable,
  input  logic [8:0] read_address,
  output logic [15:0] read_data,
  input  bist_t bist,
  output logic [15:0] bist_read_data
);

  logic macro_clk;
  logic write_men;
  logic read_men;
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
  assign write_men = write_enable & ~test_mode;
  assign read_men = read_enable & ~test_mode;
  assign bist_en = bist.enable & ~test_mode;
  assign bist_men = bist.memory_enable & ~test_mode;
  assign bist_wen = bist.write_enable & ~test_mode;
  assign bist_ren = bist.read_enable & ~test_mode;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(write_men),
    .A_WEN(write_men),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(bist_read_data),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist.address),
    .A_BIST_DIN({16{bist.data}}),
    .A_BIST_BM({16{1'b1}}),
    .B_CLK(macro_clk),
    .B_MEN(read_men),
    .B_WEN(1'b0),
    .B_REN(read_men),
    .B_ADDR(read_address),
    .B_DIN(16'h0000),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(16'h0000),
    .B_BIST_CLK(macro_clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'h000),
    .B_BIST_DIN(16'h0000),
    .B_BIST_BM(16'h0000)
  );

  // the macro has no conflict handling, so its ports must never meet on one address
  assert property (@(posedge clk)
    test_mode || !(write_enable && read_enable && write_address == read_address));

  // memory enables low for a cycle on each side of a BIST_EN change
  logic any_men;
  assign any_men = write_men | read_men | bist_men;

  assert property (@(posedge clk)
    test_mode || bist_en == $past(bist_en) || (!any_men && !$past(any_men)));

  assert property (@(posedge clk)
    test_mode || $past(bist_en) == $past(bist_en, 2) || !any_men);

endmodule
