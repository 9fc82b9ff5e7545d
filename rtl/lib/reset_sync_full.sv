// assertion and release both pass two flops, for synchronous clears
module reset_sync_full (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_n_out = bypass ? rst_n : stage2;

endmodule
