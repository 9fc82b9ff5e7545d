// assertion passes two flip-flops, release HOLD_CYCLES more
module register_reset_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic                   stage1;
  logic                   stage2;
  logic [HOLD_CYCLES-1:0] hold;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    hold   <= {hold[HOLD_CYCLES-2:0], stage2};
  end

  assign rst_n_out = stage2 && (&hold);

endmodule
