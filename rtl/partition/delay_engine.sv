module delay_engine
  import bf_pkg::*;
#(
  parameter int LANE        = 0,
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot,
  input  logic [1:0]            cmd_run,
  input  logic [1:0]            cmd_done,
  input  logic [1:0]            cmd_first,
  input  logic [1:0][7:0]       cmd_base,
  input  logic [1:0][13:0]      cmd_periods,
  input  logic [8:0]            period_position,
  input  logic [1:0][3:0]       cmd_step,
  input  logic [1:0][1:0][55:0] cmd_tx,
  output logic                  done_valid,
  output logic                  done_entry,
  output logic                  window_valid,
  output logic [4:0]            window_element,
  output logic                  window_high,
  output logic                  window_entry,
  output logic                  read_en,
  output logic [7:0]            read_addr,
  input  logic                  pair_valid,
  input  logic [1:0]            pair_lane,
  input  logic [4:0]            pair_element,
  input  logic                  pair_high,
  input  logic                  pair_entry,
  input  logic signed [19:0]    pair_step_offset,
  input  logic [13:0]           pair_offset,
  input  logic signed [18:0]    pair_bias,
  input  logic [13:0]           pair_root,
  input  logic [14:0]           pair_error,
  output logic                  write_en,
  output logic [7:0]            write_addr,
  output logic [31:0]           write_data,
  output logic                  push_valid,
  output logic [8:0]            push_request,
  output logic                  push_stale,
  input  logic                  pop
);

  // command fields are indexed by [entry][line select]
  localparam logic [1:0] READ_SLOT = 2'(LANE);
  localparam logic [2:0] LINE_LOW  = 3'(LANE);
  localparam logic [2:0] LINE_HIGH = 3'(LANE + LANES);
  localparam logic [5:0] ROOM      = 6'(QUEUE_DEPTH - 4);

  function automatic logic [2:0] line_of(input logic high);
    line_of = high ? LINE_HIGH : LINE_LOW;
  endfunction

  logic [1:0] phase;

  assign phase = slot - READ_SLOT;

  // window decision, one cycle ahead of the read slot. The reserved count
  // covers the requests still in the pipeline, so the queue never overflows.
  logic [4:0] pair_next_element;
  logic       pair_next_high;
  logic       pair_next_entry;
  logic [5:0] reserved;
  logic       take;

  assign take = (phase == 2'd3) & cmd_run[pair_next_entry] & ~cmd_done[pair_next_entry] & (reserved <= ROOM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_next_element <= '0;
      pair_next_high    <= 1'b0;
      pair_next_entry   <= 1'b0;
      reserved          <= '0;
    end else begin
      if (take) begin
        pair_next_high <= ~pair_next_high;
        if (pair_next_high) begin
          pair_next_element <= pair_next_element + 5'd1;
          if (pair_next_element == 5'd31) begin
            pair_next_entry <= ~pair_next_entry;
          end
        end
      end
      reserved <= reserved + (take ? 6'd4 : 6'd0) - (pop ? 6'd1 : 6'd0);
    end
  end

  // read slot, no state read in group 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid   <= 1'b0;
      window_element <= '0;
      window_high    <= 1'b0;
      window_entry   <= 1'b0;
      read_en        <= 1'b0;
    end else begin
      window_valid <= take;
      read_en      <= take & ~cmd_first[pair_next_entry];
      if (take) begin
        window_element <= pair_next_element;
        window_high    <= pair_next_high;
        window_entry   <= pair_next_entry;
      end
    end
  end

  assign read_addr = {window_element, line_of(window_high)};

  // pair values held for the four focal points of the window
  logic               hold_valid;
  logic [4:0]         hold_element;
  logic               hold_high;
  logic               hold_entry;
  logic signed [19:0] hold_step_offset;
  logic [13:0]        hold_offset;
  logic signed [18:0] hold_bias;
  logic [13:0]        hold_root;
  logic [14:0]        hold_error;
  logic               pair_mine;

  assign pair_mine = pair_valid & (pair_lane == READ_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid       <= 1'b0;
      hold_element     <= '0;
      hold_high        <= 1'b0;
      hold_entry       <= 1'b0;
      hold_step_offset <= '0;
      hold_offset      <= '0;
      hold_bias        <= '0;
      hold_root        <= '0;
      hold_error       <= '0;
    end else begin
      if (phase == 2'd0) begin
        hold_valid <= pair_mine;
      end
      if (pair_mine) begin
        hold_element     <= pair_element;
        hold_high        <= pair_high;
        hold_entry       <= pair_entry;
        hold_step_offset <= pair_step_offset;
        hold_offset      <= pair_offset;
        hold_bias        <= pair_bias;
        hold_root        <= pair_root;
        hold_error       <= pair_error;
      end
    end
  end

  // focal stream, focal point f = phase - 1 in each cycle
  logic [1:0]         focal;
  logic               first;
  logic [3:0]         step;
  logic [7:0]         step_square;
  logic signed [23:0] term_product;
  logic signed [23:0] term_extra;
  logic signed [23:0] term_square;

  assign focal       = phase - 2'd1;
  assign first       = cmd_first[hold_entry];
  assign step        = cmd_step[hold_entry];
  assign step_square = step * step;

  // E(f + 1) - e = 2 (f + 1) S (d - a) + (f^2 - 1) S^2
  always_comb begin
    case (focal)
      2'd0: begin
        term_product = 24'(hold_step_offset) <<< 1;
        term_extra   = '0;
        term_square  = -24'(step_square);
      end
      2'd1: begin
        term_product = 24'(hold_step_offset) <<< 2;
        term_extra   = '0;
        term_square  = '0;
      end
      2'd2: begin
        term_product = 24'(hold_step_offset) <<< 2;
        term_extra   = 24'(hold_step_offset) <<< 1;
        term_square  = 24'(step_square) * 24'sd3;
      end
      default: begin
        term_product = 24'(hold_step_offset) <<< 3;
        term_extra   = '0;
        term_square  = 24'(step_square) <<< 3;
      end
    endcase
  end

  // group 0 starts from R = d(f) - a and E = b - a^2. This gives isqrt(D)
  // exactly while d - a >= 192, which keeps j below 2^9.
  logic               f1_valid;
  logic               f1_first;
  logic [1:0]         f1_focal;
  logic [4:0]         f1_element;
  logic               f1_high;
  logic               f1_entry;
  logic signed [23:0] f1_increment;
  logic signed [18:0] f1_bias;
  logic [13:0]        f1_root;
  logic [14:0]        f1_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid     <= 1'b0;
      f1_first     <= 1'b0;
      f1_focal     <= '0;
      f1_element   <= '0;
      f1_high      <= 1'b0;
      f1_entry     <= 1'b0;
      f1_increment <= '0;
      f1_bias      <= '0;
      f1_root      <= '0;
      f1_error     <= '0;
    end else begin
      f1_valid     <= hold_valid;
      f1_first     <= first;
      f1_focal     <= focal;
      f1_element   <= hold_element;
      f1_high      <= hold_high;
      f1_entry     <= hold_entry;
      f1_increment <= term_product + term_extra + term_square;
      f1_bias      <= hold_bias;
      f1_root      <= first ? hold_offset + 14'(focal) * 14'(step) : hold_root;
      f1_error     <= hold_error;
    end
  end

  // search input, clamped where only an invalid configuration can reach
  logic signed [24:0] energy;
  logic [21:0]        stepped_rest;
  logic [21:0]        start_rest;

  assign energy = signed'({10'd0, f1_error}) + 25'(f1_increment);

  always_comb begin
    if (energy < 0) begin
      stepped_rest = '0;
    end else if (energy[24:22] != 3'b000) begin
      stepped_rest = '1;
    end else begin
      stepped_rest = 22'(energy);
    end
    if (f1_bias < 0) begin
      start_rest = '0;
    end else begin
      start_rest = 22'(f1_bias);
    end
  end

  logic        f2_valid;
  logic        f2_first;
  logic [13:0] f2_root;
  logic [21:0] f2_rest;
  logic [8:0]  f2_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_first <= 1'b0;
      f2_root  <= '0;
      f2_rest  <= '0;
      f2_tag   <= '0;
    end else begin
      f2_valid <= f1_valid;
      f2_first <= f1_first;
      f2_root  <= f1_root;
      f2_rest  <= f1_first ? start_rest : stepped_rest;
      f2_tag   <= {f1_entry, f1_high, f1_element, f1_focal};
    end
  end

  // search for j
  logic        found_valid;
  logic [13:0] found_root;
  logic [21:0] found_rest;
  logic [8:0]  found_tag;
  logic [1:0]  found_focal;
  logic [4:0]  found_element;
  logic        found_high;
  logic        found_entry;
  logic        found_last_focal;

  root_search #(
    .TAG_BITS (9)
  ) u_search (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (f2_valid),
    .in_first  (f2_first),
    .in_root   (f2_root),
    .in_rest   (f2_rest),
    .in_tag    (f2_tag),
    .out_valid (found_valid),
    .out_root  (found_root),
    .out_rest  (found_rest),
    .out_tag   (found_tag)
  );

  assign found_focal      = found_tag[1:0];
  assign found_element    = found_tag[6:2];
  assign found_high       = found_tag[7];
  assign found_entry      = found_tag[8];
  assign found_last_focal = found_valid & (found_focal == 2'd3);

  // state write-back in the next write slot of this lane
  logic [14:0] found_error;
  logic        write_pending;
  logic [7:0]  write_addr_q;
  logic [28:0] write_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_addr_q  <= '0;
      write_state   <= '0;
      write_en      <= 1'b0;
    end else begin
      if (found_last_focal) begin
        write_addr_q <= {found_element, line_of(found_high)};
        write_state  <= {found_error, found_root};
      end
      write_en      <= (phase == 2'd3) & (write_pending | found_last_focal);
      write_pending <= (phase != 2'd3) & (write_pending | found_last_focal);
    end
  end

  // e saturates, as it stays below 2R in every valid configuration
  assign found_error = (found_rest[21:15] != '0) ? '1 : found_rest[14:0];
  assign write_addr  = write_addr_q;
  assign write_data  = {3'b000, write_state};

  // sample index t = (T + R + 1) >> 1
  logic [13:0] transmit;
  logic [14:0] time_sum;

  assign transmit = cmd_tx[found_entry][found_high][14 * found_focal +: 14];
  assign time_sum = 15'(transmit) + 15'(found_root) + 15'd1;

  logic        t1_valid;
  logic [13:0] t1_time;
  logic [1:0]  t1_focal;
  logic [4:0]  t1_element;
  logic        t1_high;
  logic        t1_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid   <= 1'b0;
      t1_time    <= '0;
      t1_focal   <= '0;
      t1_element <= '0;
      t1_high    <= 1'b0;
      t1_entry   <= 1'b0;
    end else begin
      t1_valid   <= found_valid;
      t1_time    <= 14'(time_sum >> 1);
      t1_focal   <= found_focal;
      t1_element <= found_element;
      t1_high    <= found_high;
      t1_entry   <= found_entry;
    end
  end

  // t div 6 mod 32 and t mod 6, through u = t >> 1 and u mod 3
  logic [12:0] half_time;
  logic [4:0]  digit_sum;
  logic [1:0]  half_mod3;
  logic [4:0]  exact_multiple;
  logic [4:0]  time_div;
  logic [2:0]  time_mod;

  assign half_time = t1_time[13:1];

  always_comb begin
    digit_sum = 5'(half_time[12]);
    for (int digit = 0; digit < 6; digit++) begin
      digit_sum = digit_sum + 5'(half_time[2*digit +: 2]);
    end
  end

  // 11 is the inverse of 3 mod 32
  assign half_mod3      = 2'(digit_sum % 5'd3);
  assign exact_multiple = half_time[4:0] - 5'(half_mod3);
  assign time_div       = 5'(exact_multiple * 5'd11);
  assign time_mod       = {half_mod3, t1_time[0]};

  // Age of the read in periods, from the periods since its interval's strobe. Ages from -64 to
  // 190 give the read's position over two histories for the crossbar's check at the grant, any
  // other age is an overrun already. A read is granted within 64 periods of this stage, so its
  // position is never taken for another.
  logic signed [14:0] read_age;
  logic               age_known;
  logic signed [10:0] position_difference;
  logic [8:0]         read_position;
  logic               read_epoch;

  assign read_age            = signed'({1'b0, cmd_periods[t1_entry]}) - signed'({1'b0, t1_time});
  assign age_known           = (read_age >= -15'sd64) & (read_age <= 15'sd190);
  assign position_difference = signed'({2'b00, period_position}) - 11'(read_age);
  assign read_epoch          = read_position >= 9'd192;

  always_comb begin
    if (position_difference < 0) begin
      read_position = 9'(position_difference + 11'sd384);
    end else if (position_difference >= 11'sd384) begin
      read_position = 9'(position_difference - 11'sd384);
    end else begin
      read_position = 9'(position_difference);
    end
  end

  logic        t2_valid;
  logic        t2_stale;
  logic        t2_epoch;
  logic [4:0]  t2_div;
  logic [2:0]  t2_mod;
  logic [1:0]  t2_focal;
  logic [4:0]  t2_element;
  logic        t2_high;
  logic        t2_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_valid   <= 1'b0;
      t2_stale   <= 1'b0;
      t2_epoch   <= 1'b0;
      t2_div     <= '0;
      t2_mod     <= '0;
      t2_focal   <= '0;
      t2_element <= '0;
      t2_high    <= 1'b0;
      t2_entry   <= 1'b0;
    end else begin
      t2_valid   <= t1_valid;
      t2_stale   <= t1_valid & ~age_known;
      t2_epoch   <= read_epoch;
      t2_div     <= time_div;
      t2_mod     <= time_mod;
      t2_focal   <= t1_focal;
      t2_element <= t1_element;
      t2_high    <= t1_high;
      t2_entry   <= t1_entry;
    end
  end

  // history period h = (b + t) mod 192 and its bank
  logic [7:0] base;
  logic [3:0] mod_sum;
  logic       mod_carry;
  logic [2:0] history_mod;
  logic [4:0] history_div;
  logic [3:0] bank_sum;
  logic [2:0] bank_index;
  logic       last_request;

  assign base        = cmd_base[t2_entry];
  assign mod_sum     = 4'(t2_mod) + 4'(base[2:0]);
  assign mod_carry   = mod_sum >= 4'd6;
  assign history_mod = mod_carry ? 3'(mod_sum - 4'd6) : mod_sum[2:0];
  assign history_div = t2_div + base[7:3] + 5'(mod_carry);
  assign bank_sum    = 4'(history_mod) + 4'(t2_element[4:2]);

  always_comb begin
    if (bank_sum >= 4'd12) begin
      bank_index = 3'(bank_sum - 4'd12);
    end else if (bank_sum >= 4'd6) begin
      bank_index = 3'(bank_sum - 4'd6);
    end else begin
      bank_index = bank_sum[2:0];
    end
  end

  assign last_request = (t2_element == 5'd31) & t2_high & (t2_focal == 2'd3);

  // request {h div 192 mod 2, h div 6 mod 32, bank}, the rest follows from the issue count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid   <= 1'b0;
      push_request <= '0;
      push_stale   <= 1'b0;
      done_valid   <= 1'b0;
      done_entry   <= 1'b0;
    end else begin
      push_valid   <= t2_valid;
      push_request <= {t2_epoch, history_div, bank_index};
      push_stale   <= t2_stale;
      done_valid   <= t2_valid & last_request;
      done_entry   <= t2_entry;
    end
  end

endmodule
