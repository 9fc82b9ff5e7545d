module mbist_controller
  import bf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_start_pin,
  input  logic                       start_request,
  input  logic                       idle,
  output logic                       bist_en,
  output logic                       bist_men,
  output logic                       bist_wen,
  output logic                       bist_ren,
  output logic [7:0]                 bist_addr,
  output logic                       bist_bg,
  output logic                       bist_cmp,
  output logic                       bist_clear,
  input  logic [PARTITIONS-1:0][6:0] stat_bist_fail,
  output logic                       done,
  output logic                       fail,
  output logic [27:0]                result
);

  localparam int LAST_ELEMENT = 5;
  localparam int GAP_CYCLES = 3;
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    RUN,
    GAP,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [4:0] wait_count;

  logic       pin_sync;
  logic       pin_delay;
  logic       start;

  logic       two_operations;
  logic       descending;
  logic       operation_write;
  logic       operation_value;
  logic       last_address;

  logic [1:0] compare_pipe;
  logic [1:0] expected_pipe;
  logic [PARTITIONS-1:0][6:0] fail_bits;

  logic       issue;
  logic       issue_write;
  logic       issue_background;

  // start
  // the synchronizer resets high, so a pin held high through reset starts nothing
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_pin),
    .q     (pin_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_delay <= 1'b1;
    end else begin
      pin_delay <= pin_sync;
    end
  end

  assign start = ((pin_sync && !pin_delay) || start_request) && idle && (state == IDLE);

  // march c- elements
  always_comb begin
    two_operations  = 1'b1;
    descending      = 1'b0;
    operation_write = 1'b0;
    operation_value = 1'b0;
    case (element)
      3'd0: begin
        two_operations  = 1'b0;
        operation_write = 1'b1;
      end
      3'd1: begin
        operation_write = second;
        operation_value = second;
      end
      3'd2: begin
        operation_write = second;
        operation_value = !second;
      end
      3'd3: begin
        descending      = 1'b1;
        operation_write = second;
        operation_value = second;
      end
      3'd4: begin
        descending      = 1'b1;
        operation_write = second;
        operation_value = !second;
      end
      default: begin
        two_operations = 1'b0;
      end
    endcase
  end

  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      background <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
      wait_count <= '0;
      done       <= 1'b0;
      fail       <= 1'b0;
      result     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state  <= CLEAR;
            done   <= 1'b0;
            fail   <= 1'b0;
            result <= '0;
          end
        end

        CLEAR: begin
          state      <= RUN;
          background <= 1'b0;
          element    <= '0;
          second     <= 1'b0;
          address    <= '0;
        end

        RUN: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              if (descending) begin
                address <= address - 8'd1;
              end else begin
                address <= address + 8'd1;
              end
            end else if (element == 3'(LAST_ELEMENT)) begin
              element    <= '0;
              address    <= '0;
              wait_count <= '0;
              if (background) begin
                state <= DRAIN;
              end else begin
                state <= GAP;
              end
            end else begin
              element <= element + 3'd1;
              if (element == 3'd2 || element == 3'd3) begin
                address <= 8'd255;
              end else begin
                address <= 8'd0;
              end
            end
          end
        end

        // the last reads of a pass are compared before the next pass writes
        GAP: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(GAP_CYCLES - 1)) begin
            state      <= RUN;
            background <= 1'b1;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state  <= IDLE;
          done   <= 1'b1;
          fail   <= |fail_bits;
          result <= fail_bits;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // compare two cycles after each read
  assign issue            = (state == RUN);
  assign issue_write      = issue && operation_write;
  assign issue_background = background ^ operation_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe  <= '0;
      expected_pipe <= '0;
    end else begin
      compare_pipe[0]  <= issue && !operation_write;
      expected_pipe[0] <= issue_background;
      compare_pipe[1]  <= compare_pipe[0];
      expected_pipe[1] <= expected_pipe[0];
    end
  end

  // port registers, one set that all partitions share
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      bist_bg    <= 1'b0;
      bist_cmp   <= 1'b0;
      bist_clear <= 1'b0;
      fail_bits  <= '0;
    end else begin
      bist_en    <= (state != IDLE);
      bist_men   <= issue;
      bist_wen   <= issue_write;
      bist_ren   <= issue && !operation_write;
      bist_addr  <= address;
      bist_bg    <= issue_write ? issue_background : expected_pipe[1];
      bist_cmp   <= compare_pipe[1];
      bist_clear <= (state == CLEAR);
      fail_bits  <= stat_bist_fail;
    end
  end

endmodule
