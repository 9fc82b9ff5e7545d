module psum_output
  import bf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 group_full,
  input  logic                 group_full_set,
  input  logic [1:0][6:0]      set_group,
  output logic                 read_shift,
  output logic                 read_set,
  output logic [1:0]           read_lane,
  input  logic [PSUM_BITS-1:0] read_data,
  output logic                 set_sent,
  output logic                 set_sent_index,
  output logic                 psum_valid,
  output logic [2:0]           psum_line,
  output logic [8:0]           psum_focal,
  output logic [PSUM_BITS-1:0] psum_data,
  input  logic                 psum_credit
);

  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  logic       credit_q;
  logic [3:0] credits;
  logic [1:0] full;
  logic       send_set;
  logic [1:0] send_lane;
  logic       send_high;
  logic [1:0] send_focal;
  logic [2:0] send_line;
  logic       send;
  logic       last_sum;

  // sums go out in line order, then focal order, one per credit
  assign send     = full[send_set] & (credits != 4'd0);
  assign last_sum = send_high & (send_lane == LAST_LANE) & (send_focal == 2'd3);

  assign read_shift = send;
  assign read_set   = send_set;
  assign read_lane  = send_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= psum_credit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits        <= 4'(PSUM_CREDITS);
      full           <= '0;
      send_set       <= 1'b0;
      send_lane      <= '0;
      send_high      <= 1'b0;
      send_focal     <= '0;
      send_line      <= '0;
      set_sent       <= 1'b0;
      set_sent_index <= 1'b0;
    end else begin
      credits  <= credits - 4'(send) + 4'(credit_q);
      set_sent <= send & last_sum;
      if (send & last_sum) begin
        set_sent_index <= send_set;
      end
      for (int set = 0; set < 2; set++) begin
        if (group_full & (group_full_set == 1'(set))) begin
          full[set] <= 1'b1;
        end else if (send & last_sum & (send_set == 1'(set))) begin
          full[set] <= 1'b0;
        end
      end
      if (send) begin
        send_focal <= send_focal + 2'd1;
        if (send_focal == 2'd3) begin
          send_line <= last_sum ? 3'd0 : send_line + 3'd1;
          if (send_lane == LAST_LANE) begin
            send_lane <= '0;
            send_high <= ~send_high;
            if (send_high) begin
              send_set <= ~send_set;
            end
          end else begin
            send_lane <= send_lane + 2'd1;
          end
        end
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_line  <= '0;
      psum_focal <= '0;
      psum_data  <= '0;
    end else begin
      psum_valid <= send;
      if (send) begin
        psum_line  <= send_line;
        psum_focal <= {set_group[send_set], send_focal};
        psum_data  <= read_data;
      end
    end
  end

endmodule
