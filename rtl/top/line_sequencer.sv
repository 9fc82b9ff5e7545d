module line_sequencer
  import bf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  beat_valid,
  input  logic                                  beat_strobe,
  input  logic                                  enable,
  input  logic [6:0]                            groups,
  input  logic [13:0]                           first_depth,
  input  logic [3:0]                            focal_step,
  input  logic [9:0]                            source,
  input  logic [8:0]                            aperture,
  input  logic [LINES-1:0][11:0]                dir_x,
  input  logic [LINES-1:0][11:0]                dir_y,
  input  logic [LINES-1:0][15:0]                dir_z,
  output logic                                  engine_start,
  output logic                                  engine_go,
  output logic [9:0]                            engine_source,
  output logic [3:0]                            engine_step,
  output logic [13:0]                           engine_depth,
  output logic [1:0][LANES-1:0][15:0]           engine_dir_z,
  input  logic [1:0]                            point_valid,
  input  logic [1:0][1:0]                       point_line,
  input  logic [1:0][1:0]                       point_focal,
  input  logic [1:0][DIST_BITS-1:0]             point_distance,
  input  logic [1:0]                            group_done,
  output logic                                  cmd_valid,
  output logic [2:0]                            cmd_line,
  output logic                                  cmd_first,
  output logic [6:0]                            cmd_group,
  output logic [7:0]                            cmd_base,
  output logic [1:0]                            cmd_interval,
  output logic [13:0]                           cmd_depth,
  output logic [3:0]                            cmd_step,
  output logic [11:0]                           cmd_dir_x,
  output logic [11:0]                           cmd_dir_y,
  output logic [4*DIST_BITS-1:0]                cmd_tx,
  input  logic [PARTITIONS-1:0]                 cmd_free,
  output logic                                  busy,
  output logic                                  seq_overrun,
  output logic                                  strobe_error,
  output logic                                  strobe_seen
);

  localparam int PERIOD_BITS = 15;
  localparam logic [PERIOD_BITS-1:0] PERIOD_MAX = '1;

  // history position and beat count, both of the last beat counted
  logic       started;
  logic [1:0] beat;
  logic [4:0] history_high;
  logic [2:0] history_low;
  logic       counted;
  logic [1:0] current_beat;
  logic [7:0] history_next;
  logic [7:0] current_history;
  logic       period_tick;
  logic [7:0] strobe_base;

  // intervals are numbered by strobe, as in every partition
  logic [1:0] strobe_count;

  // pending interval
  logic                   pending_seen;
  logic                   pending_enabled;
  logic [6:0]             pending_groups;
  logic [13:0]            pending_depth;
  logic [3:0]             pending_step;
  logic [9:0]             pending_source;
  logic [8:0]             pending_aperture;
  logic [LINES-1:0][11:0] pending_dir_x;
  logic [LINES-1:0][11:0] pending_dir_y;
  logic [LINES-1:0][15:0] pending_dir_z;
  logic [7:0]             pending_base;
  logic [1:0]             pending_interval;
  logic [PERIOD_BITS-1:0] pending_periods;

  // active interval
  logic                   active_valid;
  logic [6:0]             active_groups;
  logic [13:0]            active_depth;
  logic [3:0]             active_step;
  logic [9:0]             active_source;
  logic [8:0]             active_aperture;
  logic [LINES-1:0][11:0] active_dir_x;
  logic [LINES-1:0][11:0] active_dir_y;
  logic [LINES-1:0][15:0] active_dir_z;
  logic [7:0]             active_base;
  logic [1:0]             active_interval;
  logic [PERIOD_BITS-1:0] active_periods;

  // group state
  logic [6:0]  group;
  logic [13:0] group_depth;
  logic        start_request;
  logic        go_request;
  logic [1:0]  engine_finished;
  logic        distances_ready;
  logic [1:0]  ready_delay;
  logic        threshold_valid;
  logic [1:0][DIST_BITS-1:0] last_distance_max;
  logic [DIST_BITS-1:0]      distance_max;
  logic [14:0]               last_depth;
  logic [PERIOD_BITS-1:0]    threshold;
  logic [19:0]               threshold_sum;

  // release margin
  logic [LINES-1:0][12:0] line_span;
  logic [LINES-1:0][12:0] line_span_reg;
  logic [12:0]            span_max;
  logic [12:0]            span_reg;
  logic [7:0]             margin_a;
  logic [17:0]            aperture_square;
  logic [4:0]             divide_count;
  logic                   divide_busy;
  logic [17:0]            divide_dividend;
  logic [15:0]            divide_divisor;
  logic [16:0]            divide_remainder;
  logic [16:0]            divide_trial;
  logic [17:0]            divide_quotient;
  logic [14:0]            divide_depth;
  logic [14:0]            margin_depth;
  logic [18:0]            margin_b;
  logic                   margin_done;
  logic                   margin_ok;
  logic [LINES-1:0][4*DIST_BITS-1:0] distance;

  // command credits
  logic [PARTITIONS-1:0][1:0] credit;
  logic [PARTITIONS-1:0]      free_pulse;
  logic                       credit_available;

  // command beats
  logic                   sending;
  logic [2:0]             beat_line;
  logic [6:0]             send_group;
  logic                   send_first;
  logic [7:0]             send_base;
  logic [1:0]             send_interval;
  logic [13:0]            send_depth;
  logic [3:0]             send_step;
  logic [LINES-1:0][11:0] send_dir_x;
  logic [LINES-1:0][11:0] send_dir_y;

  logic strobe_now;
  logic drop;
  logic promote;
  logic release_group;
  logic last_group;
  logic engine_issue;

  // every strobe opens a new period as beat 0, also one without a valid
  // beat or one that cuts a period short
  assign strobe_now   = beat_strobe;
  assign counted      = strobe_now || (beat_valid && started);
  assign current_beat = strobe_now ? 2'd0 : beat + 2'd1;
  assign history_next = (history_low == 3'd5) ? {history_high + 5'd1, 3'd0} : {history_high, history_low + 3'd1};

  always_comb begin
    if (strobe_now) begin
      current_history = started ? history_next : 8'd0;
    end else if (beat == 2'd3) begin
      current_history = history_next;
    end else begin
      current_history = {history_high, history_low};
    end
  end

  assign strobe_base = current_history;
  assign period_tick = (counted && !strobe_now && current_beat == 2'd3) || (strobe_now && started && beat != 2'd3);

  assign drop    = strobe_now && active_valid && pending_seen;
  assign promote = pending_seen && (!active_valid || drop);

  always_comb begin
    credit_available = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (credit[p] == 2'd0) begin
        credit_available = 1'b0;
      end
    end
  end

  assign distances_ready = (engine_finished == 2'b11) && !start_request && !go_request;
  assign last_group      = (group == active_groups - 7'd1);
  assign release_group   = active_valid && !promote && threshold_valid && (active_periods >= threshold)
                         && credit_available && !sending;
  assign engine_issue    = engine_start || engine_go;

  // beat counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      beat         <= 2'd0;
      history_high <= 5'd0;
      history_low  <= 3'd0;
    end else if (counted) begin
      started      <= 1'b1;
      beat         <= current_beat;
      history_high <= current_history[7:3];
      history_low  <= current_history[2:0];
    end
  end

  // strobe events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen  <= 1'b0;
      strobe_error <= 1'b0;
      seq_overrun  <= 1'b0;
    end else begin
      strobe_seen  <= strobe_now;
      strobe_error <= strobe_now && (!beat_valid || (started && beat != 2'd3));
      seq_overrun  <= drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
    end else if (strobe_now) begin
      strobe_count <= strobe_count + 1'b1;
    end
  end

  // shadow copy at the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_seen     <= 1'b0;
      pending_enabled  <= 1'b0;
      pending_groups   <= '0;
      pending_depth    <= '0;
      pending_step     <= '0;
      pending_source   <= '0;
      pending_aperture <= '0;
      pending_dir_x    <= '0;
      pending_dir_y    <= '0;
      pending_dir_z    <= '0;
      pending_base     <= '0;
      pending_interval <= '0;
      pending_periods  <= '0;
    end else begin
      if (strobe_now) begin
        pending_seen     <= 1'b1;
        pending_enabled  <= enable;
        pending_groups   <= groups;
        pending_depth    <= first_depth;
        pending_step     <= focal_step;
        pending_source   <= source;
        pending_aperture <= aperture;
        pending_dir_x    <= dir_x;
        pending_dir_y    <= dir_y;
        pending_dir_z    <= dir_z;
        pending_base     <= strobe_base;
        pending_interval <= strobe_count;
      end else if (promote) begin
        pending_seen <= 1'b0;
      end

      if (strobe_now) begin
        pending_periods <= '0;
      end else if (period_tick && pending_periods != PERIOD_MAX) begin
        pending_periods <= pending_periods + 1'b1;
      end
    end
  end

  // active interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid    <= 1'b0;
      active_groups   <= '0;
      active_depth    <= '0;
      active_step     <= '0;
      active_source   <= '0;
      active_aperture <= '0;
      active_dir_x    <= '0;
      active_dir_y    <= '0;
      active_dir_z    <= '0;
      active_base     <= '0;
      active_interval <= '0;
      active_periods  <= '0;
    end else begin
      if (promote) begin
        active_valid    <= pending_enabled;
        active_groups   <= pending_groups;
        active_depth    <= pending_depth;
        active_step     <= pending_step;
        active_source   <= pending_source;
        active_aperture <= pending_aperture;
        active_dir_x    <= pending_dir_x;
        active_dir_y    <= pending_dir_y;
        active_dir_z    <= pending_dir_z;
        active_base     <= pending_base;
        active_interval <= pending_interval;
      end else if (release_group && last_group) begin
        active_valid <= 1'b0;
      end

      if (promote) begin
        if (period_tick && pending_periods != PERIOD_MAX) begin
          active_periods <= pending_periods + 1'b1;
        end else begin
          active_periods <= pending_periods;
        end
      end else if (period_tick && active_periods != PERIOD_MAX) begin
        active_periods <= active_periods + 1'b1;
      end
    end
  end

  // transmit engines
  assign engine_source = active_source;
  assign engine_step   = active_step;
  assign engine_depth  = active_depth;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < LANES; j++) begin
        engine_dir_z[m][j] = active_dir_z[2 * j + m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group         <= '0;
      group_depth   <= '0;
      start_request <= 1'b0;
      go_request    <= 1'b0;
      engine_start  <= 1'b0;
      engine_go     <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      engine_go    <= 1'b0;
      if (promote) begin
        group         <= '0;
        group_depth   <= pending_depth;
        start_request <= pending_enabled;
        go_request    <= 1'b0;
      end else if (release_group) begin
        group       <= group + 7'd1;
        group_depth <= group_depth + {8'd0, active_step, 2'd0};
        go_request  <= !last_group;
      end else if (!sending && start_request) begin
        engine_start  <= 1'b1;
        start_request <= 1'b0;
      end else if (!sending && go_request) begin
        engine_go  <= 1'b1;
        go_request <= 1'b0;
      end
    end
  end

  // results that the engines give in the cycle of a start or go belong to
  // the group before and are ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_finished   <= '0;
      last_distance_max <= '0;
      distance          <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (promote || release_group || engine_issue) begin
          engine_finished[m] <= 1'b0;
        end else if (group_done[m]) begin
          engine_finished[m] <= 1'b1;
        end

        if (engine_issue) begin
          last_distance_max[m] <= '0;
        end else if (point_valid[m] && point_focal[m] == 2'd3
                     && point_distance[m] > last_distance_max[m]) begin
          last_distance_max[m] <= point_distance[m];
        end

        // one decoded write per focal slot: a part-select at a variable offset
        // comes out of the mutant flow's netlist as a negative start, which
        // its simulator reads wrongly
        for (int focal = 0; focal < 4; focal++) begin
          if (point_valid[m] && !engine_issue && point_focal[m] == 2'(focal)) begin
            distance[2 * point_line[m] + m][focal * DIST_BITS +: DIST_BITS] <= point_distance[m];
          end
        end
      end
    end
  end

  // release margin: a bounds the projection, b = ceil(rmax^2 / 2d) the rest
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      line_span[l] = 13'(12'(active_dir_x[l][11] ? -active_dir_x[l] : active_dir_x[l]))
                   + 13'(12'(active_dir_y[l][11] ? -active_dir_y[l] : active_dir_y[l]));
    end
    span_max = '0;
    for (int l = 0; l < LINES; l++) begin
      if (line_span_reg[l] > span_max) begin
        span_max = line_span_reg[l];
      end
    end
  end

  assign divide_trial = {divide_remainder[15:0], divide_dividend[17]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_span_reg    <= '0;
      span_reg         <= '0;
      margin_a         <= '0;
      aperture_square  <= '0;
      divide_count     <= '0;
      divide_busy      <= 1'b0;
      divide_dividend  <= '0;
      divide_divisor   <= '0;
      divide_remainder <= '0;
      divide_quotient  <= '0;
      divide_depth     <= '0;
      margin_depth     <= '0;
      margin_b         <= '0;
      margin_done      <= 1'b0;
    end else begin
      line_span_reg   <= line_span;
      span_reg        <= span_max;
      margin_a        <= 8'((22'(span_reg) * 22'(active_aperture) + 22'd16383) >> 14);
      aperture_square <= 18'(active_aperture) * 18'(active_aperture);

      // restarts whenever it is idle, so the result follows the current depth
      if (!divide_busy) begin
        divide_busy      <= 1'b1;
        divide_count     <= 5'd17;
        divide_dividend  <= aperture_square;
        divide_divisor   <= {last_depth, 1'b0};
        divide_remainder <= '0;
        divide_quotient  <= '0;
        divide_depth     <= last_depth;
      end else begin
        divide_dividend <= {divide_dividend[16:0], 1'b0};
        if (divide_trial >= {1'b0, divide_divisor}) begin
          divide_remainder <= divide_trial - {1'b0, divide_divisor};
          divide_quotient  <= {divide_quotient[16:0], 1'b1};
        end else begin
          divide_remainder <= divide_trial;
          divide_quotient  <= {divide_quotient[16:0], 1'b0};
        end
        divide_count <= divide_count - 5'd1;
        if (divide_count == 5'd0) begin
          divide_busy <= 1'b0;
        end
      end

      if (divide_busy && divide_count == 5'd0) begin
        margin_done  <= 1'b1;
        margin_depth <= divide_depth;
        if (divide_trial >= {1'b0, divide_divisor}) begin
          margin_b <= {1'b0, divide_quotient[16:0], 1'b1} + 19'(divide_trial != {1'b0, divide_divisor});
        end else begin
          margin_b <= {1'b0, divide_quotient[16:0], 1'b0} + 19'(divide_trial != '0);
        end
      end
    end
  end

  assign margin_ok = margin_done && (margin_depth == last_depth);

  // release threshold
  assign threshold_sum = 20'(distance_max) + 20'(last_depth) + 20'(margin_a) + 20'(margin_b) + 20'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay     <= '0;
      threshold_valid <= 1'b0;
      distance_max    <= '0;
      last_depth      <= '0;
      threshold       <= '0;
    end else begin
      ready_delay[0]  <= distances_ready && !release_group && !promote;
      ready_delay[1]  <= ready_delay[0] && distances_ready && !release_group && !promote;
      threshold_valid <= ready_delay[1] && distances_ready && margin_ok && !release_group && !promote;
      if (last_distance_max[0] > last_distance_max[1]) begin
        distance_max <= last_distance_max[0];
      end else begin
        distance_max <= last_distance_max[1];
      end
      last_depth <= {1'b0, group_depth} + {9'd0, active_step, 1'b0} + {11'd0, active_step};
      if (threshold_sum[19:PERIOD_BITS+1] != '0) begin
        threshold <= PERIOD_MAX;
      end else begin
        threshold <= threshold_sum[PERIOD_BITS:1];
      end
    end
  end

  // command credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pulse <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        credit[p] <= 2'(CMD_CREDITS);
      end
    end else begin
      free_pulse <= cmd_free;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (release_group && !free_pulse[p]) begin
          credit[p] <= credit[p] - 2'd1;
        end else if (!release_group && free_pulse[p]) begin
          credit[p] <= credit[p] + 2'd1;
        end
      end
    end
  end

  // beat sender
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending       <= 1'b0;
      beat_line     <= '0;
      send_group    <= '0;
      send_first    <= 1'b0;
      send_base     <= '0;
      send_interval <= '0;
      send_depth    <= '0;
      send_step     <= '0;
      send_dir_x    <= '0;
      send_dir_y    <= '0;
    end else if (release_group) begin
      sending       <= 1'b1;
      beat_line     <= '0;
      send_group    <= group;
      send_first    <= (group == 7'd0);
      send_base     <= active_base;
      send_interval <= active_interval;
      send_depth    <= group_depth;
      send_step     <= active_step;
      send_dir_x    <= active_dir_x;
      send_dir_y    <= active_dir_y;
    end else if (sending) begin
      beat_line <= beat_line + 3'd1;
      if (beat_line == 3'(LINES - 1)) begin
        sending <= 1'b0;
      end
    end
  end

  // Command port registers, one set for all partitions. A group is released only when every
  // partition has a credit, so all four take each beat in the same cycle from one bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid    <= 1'b0;
      cmd_line     <= '0;
      cmd_first    <= 1'b0;
      cmd_group    <= '0;
      cmd_base     <= '0;
      cmd_interval <= '0;
      cmd_depth    <= '0;
      cmd_step     <= '0;
      cmd_dir_x    <= '0;
      cmd_dir_y    <= '0;
      cmd_tx       <= '0;
    end else begin
      cmd_valid <= sending;
      if (sending) begin
        cmd_line     <= beat_line;
        cmd_first    <= send_first;
        cmd_group    <= send_group;
        cmd_base     <= send_base;
        cmd_interval <= send_interval;
        cmd_depth    <= send_depth;
        cmd_step     <= send_step;
        cmd_dir_x    <= send_dir_x[beat_line];
        cmd_dir_y    <= send_dir_y[beat_line];
        cmd_tx       <= distance[beat_line];
      end
    end
  end

  // busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= active_valid || (pending_seen && pending_enabled) || sending
           || (credit != {PARTITIONS{2'(CMD_CREDITS)}});
    end
  end

endmodule
