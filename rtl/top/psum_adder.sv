module psum_adder
  import bf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [PARTITIONS-1:0]                psum_valid,
  input  logic [2:0]                           psum_line,
  input  logic [8:0]                           psum_focal,
  input  logic [PARTITIONS-1:0][PSUM_BITS-1:0] psum_data,
  output logic [PARTITIONS-1:0]                psum_credit,
  output logic                                 bf_valid,
  output logic [31:0]                          bf_data,
  output logic                                 busy
);

  localparam int DEPTH = PSUM_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int TAG_BITS = 12;

  // the four partitions send the same tags in the same order, so only the
  // tags of partition 0 are kept
  logic [PARTITIONS-1:0]                in_valid;
  logic [TAG_BITS-1:0]                  in_tag;
  logic [PARTITIONS-1:0][PSUM_BITS-1:0] in_data;

  logic [PARTITIONS-1:0][DEPTH-1:0][PSUM_BITS-1:0] fifo_data;
  logic [DEPTH-1:0][TAG_BITS-1:0]                  fifo_tag;
  logic [PARTITIONS-1:0][POINTER_BITS-1:0]         write_pointer;
  logic [PARTITIONS-1:0][POINTER_BITS-1:0]         read_pointer;
  logic [PARTITIONS-1:0][POINTER_BITS:0]           count;

  logic [PARTITIONS-1:0]                available;
  logic [PARTITIONS-1:0]                stored;
  logic [PARTITIONS-1:0]                push;
  logic [PARTITIONS-1:0][PSUM_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]                  head_tag;
  logic                                 pop;

  logic                  sum_valid;
  logic [TAG_BITS-1:0]   sum_tag;
  logic [PSUM_BITS:0]    sum_low;
  logic [PSUM_BITS:0]    sum_high;
  logic [SUM_BITS-1:0]   total;
  logic [OUT_BITS-1:0]   sample;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_tag   <= '0;
      in_data  <= '0;
    end else begin
      in_valid <= psum_valid;
      in_tag   <= {psum_line, psum_focal};
      in_data  <= psum_data;
    end
  end

  // fifo heads, else the word arriving now
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      stored[p]    = (count[p] != '0);
      available[p] = stored[p] || in_valid[p];
      if (stored[p]) begin
        head_data[p] = fifo_data[p][read_pointer[p]];
      end else begin
        head_data[p] = in_data[p];
      end
    end
    if (stored[0]) begin
      head_tag = fifo_tag[read_pointer[0]];
    end else begin
      head_tag = in_tag;
    end
  end

  assign pop = &available;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      push[p] = in_valid[p] && (stored[p] || !pop);
    end
  end

  // partial-sum fifos
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data     <= '0;
      fifo_tag      <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      psum_credit   <= '0;
    end else begin
      psum_credit <= {PARTITIONS{pop}};
      for (int p = 0; p < PARTITIONS; p++) begin
        if (push[p]) begin
          fifo_data[p][write_pointer[p]] <= in_data[p];
          write_pointer[p]               <= write_pointer[p] + 1'b1;
        end
        if (pop && stored[p]) begin
          read_pointer[p] <= read_pointer[p] + 1'b1;
        end
        if (push[p] && !(pop && stored[p])) begin
          count[p] <= count[p] + 1'b1;
        end else if (!push[p] && pop && stored[p]) begin
          count[p] <= count[p] - 1'b1;
        end
      end
      if (push[0]) begin
        fifo_tag[write_pointer[0]] <= in_tag;
      end
    end
  end

  // add stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_tag   <= '0;
      sum_low   <= '0;
      sum_high  <= '0;
    end else begin
      sum_valid <= pop;
      if (pop) begin
        sum_tag  <= head_tag;
        sum_low  <= {head_data[0][PSUM_BITS-1], head_data[0]} + {head_data[1][PSUM_BITS-1], head_data[1]};
        sum_high <= {head_data[2][PSUM_BITS-1], head_data[2]} + {head_data[3][PSUM_BITS-1], head_data[3]};
      end
    end
  end

  // round and tag
  assign total  = {sum_low[PSUM_BITS], sum_low} + {sum_high[PSUM_BITS], sum_high} + SUM_BITS'(256);
  assign sample = total[SUM_BITS-1:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_valid <= 1'b0;
      bf_data  <= '0;
    end else begin
      bf_valid <= sum_valid;
      if (sum_valid) begin
        bf_data <= {sum_tag, sample};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|in_valid) || (|stored) || sum_valid;
    end
  end

endmodule
