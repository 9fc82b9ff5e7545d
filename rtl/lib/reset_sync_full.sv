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

  // an instantiated mux keeps synthesis from merging the bypass into
  // gates that let the raw reset reach the flops behind it
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (bypass),
    .X  (rst_n_out)
  );

endmodule
