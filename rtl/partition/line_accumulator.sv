module line_accumulator
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       product_valid,
  input  logic [LANES-1:0][21:0] product,
  input  logic [LANES-1:0]       product_set,
  input  logic [LANES-1:0]       product_first,
  input  logic                   product_done,
  input  logic                   product_done_set,
  output logic                   group_full,
  output logic                   group_full_set,
  input  logic                   read_shift,
  input  logic                   read_set,
  input  logic [1:0]             read_lane,
  output logic [PSUM_BITS-1:0]   read_data
);

  // each lane and set has a ring of 8 sums in the order of the lane's
  // requests, line j focal 0 to 3 and then line j + LANES. The ring turns once
  // per product and once per sum sent, so its head is always the sum in use.
  logic [PSUM_BITS-1:0] head [LANES][2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar set = 0; set < 2; set++) begin : g_set
      logic                        accumulate;
      logic                        turn;
      logic                        ring_clk;
      logic signed [PSUM_BITS-1:0] ring [8];
      logic signed [PSUM_BITS-1:0] tail;

      assign accumulate = product_valid[lane] & (product_set[lane] == 1'(set));
      assign turn       = accumulate | (read_shift & (read_set == 1'(set)) & (read_lane == 2'(lane)));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (turn),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
      );

      always_comb begin
        if (!accumulate) begin
          tail = ring[0];
        end else if (product_first[lane]) begin
          tail = PSUM_BITS'(signed'(product[lane]));
        end else begin
          tail = ring[0] + PSUM_BITS'(signed'(product[lane]));
        end
      end

      always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int index = 0; index < 8; index++) begin
            ring[index] <= '0;
          end
        end else begin
          for (int index = 0; index < 7; index++) begin
            ring[index] <= ring[index + 1];
          end
          ring[7] <= tail;
        end
      end

      assign head[lane][set] = ring[0];
    end
  end

  // the last products of a group are added in the cycle of its done flag
  assign group_full     = product_done;
  assign group_full_set = product_done_set;

  always_comb begin
    read_data = head[0][read_set];
    for (int lane = 1; lane < LANES; lane++) begin
      if (read_lane == 2'(lane)) begin
        read_data = head[lane][read_set];
      end
    end
  end

endmodule
