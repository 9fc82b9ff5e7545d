module register_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
