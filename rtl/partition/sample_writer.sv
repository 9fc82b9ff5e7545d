module sample_writer
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   smp_valid,
  input  logic                   smp_strobe,
  input  logic [95:0]            smp_data,
  input  logic [BANKS-1:0]       write_lost,
  output logic [BANKS-1:0]       write_new,
  output logic [BANKS-1:0]       write_wait,
  output logic [BANKS-1:0][7:0]  write_addr,
  output logic [BANKS-1:0][47:0] write_data,
  output logic [8:0]             period_position,
  output logic [3:0][13:0]       interval_periods
);

  // periods are {h div 6, h mod 6}
  function automatic logic [7:0] period_increment(input logic [7:0] period);
    if (period[2:0] == 3'd5) begin
      period_increment = {period[7:3] + 5'd1, 3'd0};
    end else begin
      period_increment = {period[7:3], period[2:0] + 3'd1};
    end
  endfunction

  function automatic logic [BANKS-1:0] bank_select(input logic [2:0] period_mod, input logic [2:0] group);
    logic [3:0] sum;
    logic [3:0] bank;
    sum = {1'b0, period_mod} + {1'b0, group};
    if (sum >= 4'd12) begin
      bank = sum - 4'd12;
    end else if (sum >= 4'd6) begin
      bank = sum - 4'd6;
    end else begin
      bank = sum;
    end
    bank_select = BANKS'(1) << bank;
  endfunction

  logic        valid_q;
  logic        strobe_q;
  logic [95:0] data_q;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      strobe_q <= 1'b0;
      data_q   <= '0;
    end else begin
      valid_q  <= smp_valid;
      strobe_q <= smp_strobe;
      data_q   <= smp_data;
    end
  end

  logic             started;
  logic [1:0]       beat;
  logic [7:0]       period;
  logic [1:0]       follow_beat;
  logic [7:0]       follow_period;
  logic [7:0]       restart_period;
  logic [BANKS-1:0] follow_even;
  logic [BANKS-1:0] follow_odd;
  logic [BANKS-1:0] restart_even;
  logic [BANKS-1:0] restart_odd;

  // current beat
  logic             counted;
  logic             accepted;
  logic [1:0]       current_beat;
  logic [7:0]       current_period;
  logic [BANKS-1:0] even_mask;
  logic [BANKS-1:0] odd_mask;
  logic [7:0]       even_addr;
  logic [7:0]       odd_addr;

  // a strobe restarts beat counting even without a valid beat
  assign counted        = strobe_q | (valid_q & started);
  assign accepted       = valid_q & (strobe_q | started);
  assign current_beat   = strobe_q ? 2'd0 : follow_beat;
  assign current_period = strobe_q ? restart_period : follow_period;
  assign even_mask      = accepted ? (strobe_q ? restart_even : follow_even) : '0;
  assign odd_mask       = accepted ? (strobe_q ? restart_odd : follow_odd) : '0;
  assign even_addr      = {current_period[7:3], current_beat, 1'b0};
  assign odd_addr       = {current_period[7:3], current_beat, 1'b1};

  // next beat, prepared a cycle ahead so that bank use is known from registers
  logic       next_started;
  logic [1:0] next_beat;
  logic [7:0] next_period;
  logic [7:0] next_period_inc;
  logic [1:0] next_follow_beat;
  logic [7:0] next_follow_period;
  logic [7:0] next_restart_period;

  assign next_started        = started | strobe_q;
  assign next_beat           = counted ? current_beat : beat;
  assign next_period         = counted ? current_period : period;
  assign next_period_inc     = period_increment(next_period);
  assign next_follow_beat    = next_beat + 2'd1;
  assign next_follow_period  = (next_beat == 2'd3) ? next_period_inc : next_period;
  assign next_restart_period = next_started ? next_period_inc : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 1'b0;
      beat           <= '0;
      period         <= '0;
      follow_beat    <= '0;
      follow_period  <= '0;
      restart_period <= '0;
      follow_even    <= '0;
      follow_odd     <= '0;
      restart_even   <= '0;
      restart_odd    <= '0;
    end else begin
      started        <= next_started;
      beat           <= next_beat;
      period         <= next_period;
      follow_beat    <= next_follow_beat;
      follow_period  <= next_follow_period;
      restart_period <= next_restart_period;
      follow_even    <= bank_select(next_follow_period[2:0], {next_follow_beat, 1'b0});
      follow_odd     <= bank_select(next_follow_period[2:0], {next_follow_beat, 1'b1});
      restart_even   <= bank_select(next_restart_period[2:0], 3'd0);
      restart_odd    <= bank_select(next_restart_period[2:0], 3'd1);
    end
  end

  // Read ages are judged over two histories, and over the periods since each of the last four
  // strobes, so that a read more than a history old is seen whatever held it back.
  logic       advance;
  logic [1:0] interval_index;

  assign advance = counted & (current_period != period);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_position  <= '0;
      interval_index   <= '0;
      interval_periods <= '0;
    end else begin
      if (advance) begin
        period_position <= (period_position == 9'd383) ? '0 : period_position + 9'd1;
      end
      if (strobe_q) begin
        interval_index <= interval_index + 2'd1;
      end
      for (int interval = 0; interval < 4; interval++) begin
        if (strobe_q & (interval_index == 2'(interval))) begin
          interval_periods[interval] <= '0;
        end else if (advance & (interval_periods[interval] != '1)) begin
          interval_periods[interval] <= interval_periods[interval] + 14'd1;
        end
      end
    end
  end

  // write wait slots, each held for one cycle only
  logic             wait_even_valid;
  logic [BANKS-1:0] wait_even_bank;
  logic [7:0]       wait_even_addr;
  logic [47:0]      wait_even_data;
  logic             wait_odd_valid;
  logic [BANKS-1:0] wait_odd_bank;
  logic [7:0]       wait_odd_addr;
  logic [47:0]      wait_odd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_even_valid <= 1'b0;
      wait_even_bank  <= '0;
      wait_even_addr  <= '0;
      wait_even_data  <= '0;
      wait_odd_valid  <= 1'b0;
      wait_odd_bank   <= '0;
      wait_odd_addr   <= '0;
      wait_odd_data   <= '0;
    end else begin
      wait_even_valid <= |(even_mask & write_lost);
      wait_even_bank  <= even_mask;
      wait_even_addr  <= even_addr;
      wait_even_data  <= data_q[47:0];
      wait_odd_valid  <= |(odd_mask & write_lost);
      wait_odd_bank   <= odd_mask;
      wait_odd_addr   <= odd_addr;
      wait_odd_data   <= data_q[95:48];
    end
  end

  // per-bank write request, address and data
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_new[bank]  = even_mask[bank] | odd_mask[bank];
      write_wait[bank] = (wait_even_valid & wait_even_bank[bank]) | (wait_odd_valid & wait_odd_bank[bank]);
      if (wait_even_valid & wait_even_bank[bank]) begin
        write_addr[bank] = wait_even_addr;
        write_data[bank] = wait_even_data;
      end else if (wait_odd_valid & wait_odd_bank[bank]) begin
        write_addr[bank] = wait_odd_addr;
        write_data[bank] = wait_odd_data;
      end else if (even_mask[bank]) begin
        write_addr[bank] = even_addr;
        write_data[bank] = data_q[47:0];
      end else begin
        write_addr[bank] = odd_addr;
        write_data[bank] = data_q[95:48];
      end
    end
  end

endmodule
