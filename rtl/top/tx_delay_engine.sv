module tx_delay_engine
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   go,
  input  logic [9:0]             source,
  input  logic [3:0]             step,
  input  logic [13:0]            depth,
  input  logic [LANES-1:0][15:0] dir_z,
  output logic                   point_valid,
  output logic [1:0]             point_line,
  output logic [1:0]             point_focal,
  output logic [DIST_BITS-1:0]   point_distance,
  output logic                   group_done
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    LINE_BEGIN,
    POINT_LOAD,
    TRIAL,
    TEST,
    STORE
  } state_t;

  typedef enum logic [2:0] {
    OP_SOURCE_SQUARE,
    OP_STEP_SQUARE,
    OP_PROJECTION,
    OP_START_SQUARE,
    OP_START_DELTA
  } operation_t;

  state_t     state;
  operation_t operation;

  logic [19:0] source_square;
  logic [8:0]  step_square;
  logic [9:0]  projection;
  logic        first_group;
  logic [1:0]  line;
  logic [1:0]  focal;

  logic [27:0] product;
  logic [27:0] multiplicand;
  logic [13:0] multiplier;

  logic [27:0] remainder;
  logic [27:0] shifted_root;
  logic [27:0] square_bit;
  logic [14:0] root_work;
  logic [14:0] root_bit;
  logic [3:0]  bits_left;
  logic        full_search;
  logic [27:0] trial;
  logic [27:0] shifted_accept;
  logic [14:0] root_accept;

  logic [LANES-1:0][14:0] root;
  logic [LANES-1:0][15:0] residual;
  logic [LANES-1:0][19:0] delta;

  logic [28:0] difference;
  logic [14:0] start_base;
  logic [15:0] start_slope;
  logic [20:0] step_error;

  assign difference  = {1'b0, remainder} - {1'b0, trial};
  assign start_base  = {1'b0, depth} + {4'd0, product[25:16], 1'b0};
  assign start_slope = {1'b0, depth, 1'b0} + {5'd0, projection, 1'b0} + {12'd0, step};
  assign step_error  = {5'd0, residual[line]} + {1'b0, delta[line]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      operation      <= OP_SOURCE_SQUARE;
      source_square  <= '0;
      step_square    <= '0;
      projection     <= '0;
      first_group    <= 1'b0;
      line           <= '0;
      focal          <= '0;
      product        <= '0;
      multiplicand   <= '0;
      multiplier     <= '0;
      remainder      <= '0;
      shifted_root   <= '0;
      square_bit     <= '0;
      root_work      <= '0;
      root_bit       <= '0;
      bits_left      <= '0;
      full_search    <= 1'b0;
      trial          <= '0;
      shifted_accept <= '0;
      root_accept    <= '0;
      root           <= '0;
      residual       <= '0;
      delta          <= '0;
      point_valid    <= 1'b0;
      point_line     <= '0;
      point_focal    <= '0;
      point_distance <= '0;
      group_done     <= 1'b0;
    end else begin
      point_valid <= 1'b0;
      group_done  <= 1'b0;

      if (start) begin
        state        <= MULTIPLY;
        operation    <= OP_SOURCE_SQUARE;
        first_group  <= 1'b1;
        product      <= '0;
        multiplicand <= {18'd0, source};
        multiplier   <= {4'd0, source};
      end else begin
        case (state)
          IDLE: begin
            if (go) begin
              state <= LINE_BEGIN;
              line  <= '0;
              focal <= '0;
            end
          end

          // shift-and-add multiply, ends early once the multiplier is spent
          MULTIPLY: begin
            if (multiplier == '0) begin
              case (operation)
                OP_SOURCE_SQUARE: begin
                  source_square <= product[19:0];
                  operation     <= OP_STEP_SQUARE;
                  product       <= '0;
                  multiplicand  <= {24'd0, step};
                  multiplier    <= {10'd0, step};
                end
                OP_STEP_SQUARE: begin
                  step_square <= {product[7:0], 1'b0};
                  state       <= LINE_BEGIN;
                  line        <= '0;
                  focal       <= '0;
                end
                OP_PROJECTION: begin
                  projection   <= product[25:16];
                  operation    <= OP_START_SQUARE;
                  product      <= {8'd0, source_square};
                  multiplicand <= {13'd0, start_base};
                  multiplier   <= depth;
                end
                OP_START_SQUARE: begin
                  remainder    <= product;
                  operation    <= OP_START_DELTA;
                  product      <= '0;
                  multiplicand <= {12'd0, start_slope};
                  multiplier   <= {10'd0, step};
                end
                default: begin
                  delta[line]  <= product[19:0];
                  state        <= TRIAL;
                  root_work    <= '0;
                  shifted_root <= '0;
                  square_bit   <= 28'd1 << 26;
                  root_bit     <= 15'd1 << 13;
                  bits_left    <= 4'd14;
                  full_search  <= 1'b1;
                end
              endcase
            end else begin
              if (multiplier[0]) begin
                product <= product + multiplicand;
              end
              multiplicand <= {multiplicand[26:0], 1'b0};
              multiplier   <= {1'b0, multiplier[13:1]};
            end
          end

          LINE_BEGIN: begin
            if (first_group) begin
              state        <= MULTIPLY;
              operation    <= OP_PROJECTION;
              product      <= 28'd32768;
              multiplicand <= {12'd0, dir_z[line]};
              multiplier   <= {4'd0, source};
            end else begin
              state <= POINT_LOAD;
            end
          end

          // one focal step: at most 15 units, so four result bits
          POINT_LOAD: begin
            state        <= TRIAL;
            remainder    <= {7'd0, step_error};
            delta[line]  <= delta[line] + {11'd0, step_square};
            root_work    <= root[line];
            shifted_root <= {9'd0, root[line], 4'd0};
            square_bit   <= 28'd64;
            root_bit     <= 15'd8;
            bits_left    <= 4'd4;
            full_search  <= 1'b0;
          end

          // from a zero root the root bits lie above the square bit, so the
          // long search needs no carries. A focal step stays below 2^20.
          TRIAL: begin
            state       <= TEST;
            root_accept <= root_work + root_bit;
            if (full_search) begin
              trial          <= shifted_root | square_bit;
              shifted_accept <= {1'b0, shifted_root[27:1]} | square_bit;
            end else begin
              trial          <= {8'd0, shifted_root[19:0] + square_bit[19:0]};
              shifted_accept <= {8'd0, shifted_root[20:1] + square_bit[19:0]};
            end
          end

          TEST: begin
            if (!difference[28]) begin
              remainder    <= difference[27:0];
              shifted_root <= shifted_accept;
              root_work    <= root_accept;
            end else begin
              shifted_root <= {1'b0, shifted_root[27:1]};
            end
            square_bit <= {2'd0, square_bit[27:2]};
            root_bit   <= {1'b0, root_bit[14:1]};
            bits_left  <= bits_left - 4'd1;
            if (bits_left == 4'd1) begin
              state <= STORE;
            end else begin
              state <= TRIAL;
            end
          end

          STORE: begin
            root[line]     <= root_work;
            residual[line] <= remainder[15:0];
            point_valid    <= 1'b1;
            point_line     <= line;
            point_focal    <= focal;
            point_distance <= root_work[DIST_BITS-1:0] - {4'd0, source};
            focal          <= focal + 2'd1;
            if (focal != 2'd3) begin
              state <= POINT_LOAD;
            end else if (line == 2'(LANES - 1)) begin
              state       <= IDLE;
              group_done  <= 1'b1;
              first_group <= 1'b0;
            end else begin
              state <= LINE_BEGIN;
              line  <= line + 2'd1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
