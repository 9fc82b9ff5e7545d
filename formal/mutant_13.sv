module mutant_13
  import bf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      beat_valid,
  input  logic                      beat_strobe,
  input  logic                      enable,
  input  logic [6:0]                groups,
  input  logic [13:0]               first_depth,
  input  logic [3:0]                focal_step,
  input  logic [9:0]                source,
  input  logic [8:0]                aperture,
  input  logic [LINES-1:0][11:0]    dir_x,
  input  logic [LINES-1:0][11:0]    dir_y,
  input  logic [LINES-1:0][15:0]    dir_z,
  input  logic [1:0]                point_valid,
  input  logic [1:0][1:0]           point_line,
  input  logic [1:0][1:0]           point_focal,
  input  logic [1:0][DIST_BITS-1:0] point_distance,
  input  logic [1:0]                group_done,
  input  logic [PARTITIONS-1:0]     cmd_free
);
  logic                        original_engine_start;
  logic                        original_engine_go;
  logic [9:0]                  original_engine_source;
  logic [3:0]                  original_engine_step;
  logic [13:0]                 original_engine_depth;
  logic [1:0][LANES-1:0][15:0] original_engine_dir_z;
  logic                        original_cmd_valid;
  logic [2:0]                  original_cmd_line;
  logic                        original_cmd_first;
  logic [6:0]                  original_cmd_group;
  logic [7:0]                  original_cmd_base;
  logic [1:0]                  original_cmd_interval;
  logic [13:0]                 original_cmd_depth;
  logic [3:0]                  original_cmd_step;
  logic [11:0]                 original_cmd_dir_x;
  logic [11:0]                 original_cmd_dir_y;
  logic [4*DIST_BITS-1:0]      original_cmd_tx;
  logic                        original_busy;
  logic                        original_seq_overrun;
  logic                        original_strobe_error;
  logic                        original_strobe_seen;
  logic                        mutant_engine_start;
  logic                        mutant_engine_go;
  logic [9:0]                  mutant_engine_source;
  logic [3:0]                  mutant_engine_step;
  logic [13:0]                 mutant_engine_depth;
  logic [1:0][LANES-1:0][15:0] mutant_engine_dir_z;
  logic                        mutant_cmd_valid;
  logic [2:0]                  mutant_cmd_line;
  logic                        mutant_cmd_first;
  logic [6:0]                  mutant_cmd_group;
  logic [7:0]                  mutant_cmd_base;
  logic [1:0]                  mutant_cmd_interval;
  logic [13:0]                 mutant_cmd_depth;
  logic [3:0]                  mutant_cmd_step;
  logic [11:0]                 mutant_cmd_dir_x;
  logic [11:0]                 mutant_cmd_dir_y;
  logic [4*DIST_BITS-1:0]      mutant_cmd_tx;
  logic                        mutant_busy;
  logic                        mutant_seq_overrun;
  logic                        mutant_strobe_error;
  logic                        mutant_strobe_seen;

  line_sequencer original (
    .*,
    .engine_start  (original_engine_start),
    .engine_go     (original_engine_go),
    .engine_source (original_engine_source),
    .engine_step   (original_engine_step),
    .engine_depth  (original_engine_depth),
    .engine_dir_z  (original_engine_dir_z),
    .cmd_valid     (original_cmd_valid),
    .cmd_line      (original_cmd_line),
    .cmd_first     (original_cmd_first),
    .cmd_group     (original_cmd_group),
    .cmd_base      (original_cmd_base),
    .cmd_interval  (original_cmd_interval),
    .cmd_depth     (original_cmd_depth),
    .cmd_step      (original_cmd_step),
    .cmd_dir_x     (original_cmd_dir_x),
    .cmd_dir_y     (original_cmd_dir_y),
    .cmd_tx        (original_cmd_tx),
    .busy          (original_busy),
    .seq_overrun   (original_seq_overrun),
    .strobe_error  (original_strobe_error),
    .strobe_seen   (original_strobe_seen)
  );

  line_sequencer_mutant mutant (
    .*,
    .engine_start  (mutant_engine_start),
    .engine_go     (mutant_engine_go),
    .engine_source (mutant_engine_source),
    .engine_step   (mutant_engine_step),
    .engine_depth  (mutant_engine_depth),
    .engine_dir_z  (mutant_engine_dir_z),
    .cmd_valid     (mutant_cmd_valid),
    .cmd_line      (mutant_cmd_line),
    .cmd_first     (mutant_cmd_first),
    .cmd_group     (mutant_cmd_group),
    .cmd_base      (mutant_cmd_base),
    .cmd_interval  (mutant_cmd_interval),
    .cmd_depth     (mutant_cmd_depth),
    .cmd_step      (mutant_cmd_step),
    .cmd_dir_x     (mutant_cmd_dir_x),
    .cmd_dir_y     (mutant_cmd_dir_y),
    .cmd_tx        (mutant_cmd_tx),
    .busy          (mutant_busy),
    .seq_overrun   (mutant_seq_overrun),
    .strobe_error  (mutant_strobe_error),
    .strobe_seen   (mutant_strobe_seen)
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

`ifdef VISIBLE_MUTANT
  // One interval of one group on fixed inputs, so that the bounded run reaches a send within its
  // depth. The two copies then differ only where the design does, and the run stays fast.
  logic [7:0] cycle;

  always_ff @(posedge clk) begin
    if (first) begin
      cycle <= '0;
    end else if (cycle != '1) begin
      cycle <= cycle + 8'd1;
    end
  end

  always_comb begin
    assume (beat_strobe == (!first && cycle == 8'd2));
    assume (beat_valid && enable && groups == 7'd1 && first_depth == '0 && focal_step == 4'd1);
    assume (source == '0 && aperture == '0 && dir_x == (72'd1 << 66) && dir_y == '0 && dir_z == '0);
    assume (point_valid == '0 && group_done == 2'b11 && cmd_free == '0);
  end
`endif

  // ports
  always_comb begin
    assert (mutant_engine_start == original_engine_start);
    assert (mutant_engine_go == original_engine_go);
    assert (mutant_engine_source == original_engine_source);
    assert (mutant_engine_step == original_engine_step);
    assert (mutant_engine_depth == original_engine_depth);
    assert (mutant_engine_dir_z == original_engine_dir_z);
    assert (mutant_cmd_valid == original_cmd_valid);
    assert (mutant_cmd_line == original_cmd_line);
    assert (mutant_cmd_first == original_cmd_first);
    assert (mutant_cmd_group == original_cmd_group);
    assert (mutant_cmd_base == original_cmd_base);
    assert (mutant_cmd_interval == original_cmd_interval);
    assert (mutant_cmd_depth == original_cmd_depth);
    assert (mutant_cmd_step == original_cmd_step);
    assert (mutant_cmd_dir_x == original_cmd_dir_x);
    assert (mutant_cmd_dir_y == original_cmd_dir_y);
    assert (mutant_cmd_tx == original_cmd_tx);
    assert (mutant_busy == original_busy);
    assert (mutant_seq_overrun == original_seq_overrun);
    assert (mutant_strobe_error == original_strobe_error);
    assert (mutant_strobe_seen == original_strobe_seen);
  end

`ifndef VISIBLE_MUTANT
  // State, which the induction needs. The mutant's bit toggles in every cycle after the load,
  // so it differs from the original's in the odd beats of a send and is read in beat 5.
  always_comb begin
    assert (mutant.active_aperture == original.active_aperture);
    assert (mutant.active_base == original.active_base);
    assert (mutant.active_interval == original.active_interval);
    assert (mutant.active_depth == original.active_depth);
    assert (mutant.active_dir_x == original.active_dir_x);
    assert (mutant.active_dir_y == original.active_dir_y);
    assert (mutant.active_dir_z == original.active_dir_z);
    assert (mutant.active_groups == original.active_groups);
    assert (mutant.active_periods == original.active_periods);
    assert (mutant.active_source == original.active_source);
    assert (mutant.active_step == original.active_step);
    assert (mutant.active_valid == original.active_valid);
    assert (mutant.aperture_square == original.aperture_square);
    assert (mutant.beat == original.beat);
    assert (mutant.beat_line == original.beat_line);
    assert (mutant.credit == original.credit);
    assert (mutant.distance == original.distance);
    assert (mutant.distance_max == original.distance_max);
    assert (mutant.divide_busy == original.divide_busy);
    assert (mutant.divide_count == original.divide_count);
    assert (mutant.divide_depth == original.divide_depth);
    assert (mutant.divide_dividend == original.divide_dividend);
    assert (mutant.divide_divisor == original.divide_divisor);
    assert (mutant.divide_quotient == original.divide_quotient);
    assert (mutant.divide_remainder == original.divide_remainder);
    assert (mutant.engine_finished == original.engine_finished);
    assert (mutant.free_pulse == original.free_pulse);
    assert (mutant.go_request == original.go_request);
    assert (mutant.group == original.group);
    assert (mutant.group_depth == original.group_depth);
    assert (mutant.history_high == original.history_high);
    assert (mutant.history_low == original.history_low);
    assert (mutant.last_depth == original.last_depth);
    assert (mutant.last_distance_max == original.last_distance_max);
    assert (mutant.line_span_reg == original.line_span_reg);
    assert (mutant.margin_a == original.margin_a);
    assert (mutant.margin_b == original.margin_b);
    assert (mutant.margin_depth == original.margin_depth);
    assert (mutant.margin_done == original.margin_done);
    assert (mutant.pending_aperture == original.pending_aperture);
    assert (mutant.pending_base == original.pending_base);
    assert (mutant.pending_interval == original.pending_interval);
    assert (mutant.pending_depth == original.pending_depth);
    assert (mutant.pending_dir_x == original.pending_dir_x);
    assert (mutant.pending_dir_y == original.pending_dir_y);
    assert (mutant.pending_dir_z == original.pending_dir_z);
    assert (mutant.pending_enabled == original.pending_enabled);
    assert (mutant.pending_groups == original.pending_groups);
    assert (mutant.pending_periods == original.pending_periods);
    assert (mutant.pending_seen == original.pending_seen);
    assert (mutant.pending_source == original.pending_source);
    assert (mutant.pending_step == original.pending_step);
    assert (mutant.ready_delay == original.ready_delay);
    assert (mutant.send_base == original.send_base);
    assert (mutant.send_interval == original.send_interval);
    assert (mutant.send_depth == original.send_depth);
    assert (mutant.send_dir_y == original.send_dir_y);
    assert (mutant.send_first == original.send_first);
    assert (mutant.send_group == original.send_group);
    assert (mutant.send_step == original.send_step);
    assert (mutant.sending == original.sending);
    assert (mutant.span_reg == original.span_reg);
    assert (mutant.start_request == original.start_request);
    assert (mutant.started == original.started);
    assert (mutant.strobe_count == original.strobe_count);
    assert (mutant.threshold == original.threshold);
    assert (mutant.threshold_valid == original.threshold_valid);
    assert (((mutant.send_dir_x ^ original.send_dir_x) & ~(72'd1 << 66)) == '0);
    if (original.sending) begin
      assert (original.beat_line <= 3'd5);
      assert ((mutant.send_dir_x[5][6] ^ original.send_dir_x[5][6]) == original.beat_line[0]);
    end
  end
`endif

endmodule
