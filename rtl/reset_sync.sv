// Reset synchroniser with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // take the pad reset directly in test mode, so a shifted chain never fires a reset
  assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
