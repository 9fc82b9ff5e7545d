// asynchronous assertion, synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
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
