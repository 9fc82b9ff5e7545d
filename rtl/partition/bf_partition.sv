module bf_partition
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_strobe,
  input  logic [95:0] smp_data,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_line,
  input  logic        cmd_first,
  input  logic [6:0]  cmd_group,
  input  logic [7:0]  cmd_base,
  input  logic [1:0]  cmd_interval,
  input  logic [13:0] cmd_depth,
  input  logic [3:0]  cmd_step,
  input  logic [11:0] cmd_dir_x,
  input  logic [11:0] cmd_dir_y,
  input  logic [55:0] cmd_tx,
  output logic        cmd_free,
  output logic        psum_valid,
  output logic [2:0]  psum_line,
  output logic [8:0]  psum_focal,
  output logic [26:0] psum_data,
  input  logic        psum_credit,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_element,
  input  logic [27:0] cfg_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic        stat_overrun,
  input  logic        stat_clear,
  output logic        stat_busy,
  output logic [6:0]  stat_bist_fail,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // 32 stored requests and the head cover the engine's latency of about 20
  // cycles at one request a cycle, with room left for bank stalls
  localparam int QUEUE_STORE_BITS = 5;
  localparam int QUEUE_DEPTH      = (1 << QUEUE_STORE_BITS) + 1;

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};
  assign scan_out    = '0;

  // sample history
  logic [BANKS-1:0]       write_new;
  logic [BANKS-1:0]       write_wait;
  logic [BANKS-1:0][7:0]  write_addr;
  logic [BANKS-1:0][47:0] write_data;
  logic [BANKS-1:0]       write_lost;
  logic [8:0]             period_position;
  logic [3:0][13:0]       interval_periods;
  logic [BANKS-1:0]       bank_men;
  logic [BANKS-1:0]       bank_wen;
  logic [BANKS-1:0]       bank_ren;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][47:0] bank_data;
  logic                   macro_bist_en;
  logic                   macro_bist_men;
  logic                   macro_bist_wen;
  logic                   macro_bist_ren;
  logic [7:0]             macro_bist_addr;
  logic                   macro_bist_bg;

  sample_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_strobe       (smp_strobe),
    .smp_data         (smp_data),
    .write_lost       (write_lost),
    .write_new        (write_new),
    .write_wait       (write_wait),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .period_position  (period_position),
    .interval_periods (interval_periods)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sample_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (bank_men[bank]),
      .wen       (bank_wen[bank]),
      .ren       (bank_ren[bank]),
      .addr      (bank_addr[bank]),
      .din       (write_data[bank]),
      .dout      (bank_data[bank]),
      .bist_en   (macro_bist_en),
      .bist_men  (macro_bist_men),
      .bist_wen  (macro_bist_wen),
      .bist_ren  (macro_bist_ren),
      .bist_addr (macro_bist_addr),
      .bist_bg   (macro_bist_bg)
    );
  end

  // commands and status
  logic [1:0]                  slot;
  logic [1:0]                  entry_run;
  logic [1:0][LANES-1:0]       entry_done;
  logic [1:0]                  entry_first;
  logic [1:0][7:0]             entry_base;
  logic [1:0][13:0]            entry_depth;
  logic [1:0][3:0]             entry_step;
  logic [1:0][LINES-1:0][11:0] entry_dir_x;
  logic [1:0][LINES-1:0][11:0] entry_dir_y;
  logic [1:0][LINES-1:0][55:0] entry_tx;
  logic [1:0][6:0]             set_group;
  logic [LANES-1:0]            lane_done;
  logic [LANES-1:0]            lane_done_entry;
  logic                        set_sent;
  logic                        set_sent_index;
  logic [1:0][1:0]             entry_interval;
  logic [1:0][13:0]            entry_periods;
  logic                        read_overrun;
  logic                        overrun;

  partition_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_line        (cmd_line),
    .cmd_first       (cmd_first),
    .cmd_group       (cmd_group),
    .cmd_base        (cmd_base),
    .cmd_interval    (cmd_interval),
    .cmd_depth       (cmd_depth),
    .cmd_step        (cmd_step),
    .cmd_dir_x       (cmd_dir_x),
    .cmd_dir_y       (cmd_dir_y),
    .cmd_tx          (cmd_tx),
    .cmd_free        (cmd_free),
    .stat_clear      (stat_clear),
    .stat_overrun    (stat_overrun),
    .stat_busy       (stat_busy),
    .overrun         (overrun),
    .slot            (slot),
    .entry_run       (entry_run),
    .entry_done      (entry_done),
    .entry_first     (entry_first),
    .entry_base      (entry_base),
    .entry_interval  (entry_interval),
    .entry_depth     (entry_depth),
    .entry_step      (entry_step),
    .entry_dir_x     (entry_dir_x),
    .entry_dir_y     (entry_dir_y),
    .entry_tx        (entry_tx),
    .set_group       (set_group),
    .lane_done       (lane_done),
    .lane_done_entry (lane_done_entry),
    .set_sent        (set_sent),
    .set_sent_index  (set_sent_index)
  );

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_periods
    assign entry_periods[entry] = interval_periods[entry_interval[entry]];
  end

  // element table
  logic [4:0] position_element;
  logic [8:0] position_x;
  logic [8:0] position_y;
  logic [4:0] weight_element;
  logic [9:0] weight;

  element_table u_elements (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_element      (cfg_element),
    .cfg_data         (cfg_data),
    .position_element (position_element),
    .position_x       (position_x),
    .position_y       (position_y),
    .weight_element   (weight_element),
    .weight           (weight)
  );

  // delay engines, their shared pair geometry, state memory and request queues
  logic [LANES-1:0]       window_valid;
  logic [LANES-1:0][4:0]  window_element;
  logic [LANES-1:0]       window_high;
  logic [LANES-1:0]       window_entry;
  logic [LANES-1:0]       state_read_en;
  logic [LANES-1:0][7:0]  state_read_addr;
  logic [31:0]            state_read_data;
  logic [LANES-1:0]       state_write_en;
  logic [LANES-1:0][7:0]  state_write_addr;
  logic [LANES-1:0][31:0] state_write_data;
  logic                   pair_valid;
  logic [1:0]             pair_lane;
  logic [4:0]             pair_element;
  logic                   pair_high;
  logic                   pair_entry;
  logic signed [19:0]     pair_step_offset;
  logic [13:0]            pair_offset;
  logic signed [18:0]     pair_bias;
  logic [13:0]            pair_root;
  logic [14:0]            pair_error;
  logic [LANES-1:0]       push_valid;
  logic [LANES-1:0][8:0]  push_request;
  logic [LANES-1:0]       push_stale;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][8:0]  head_request;
  logic                   pop;

  pair_geometry u_geometry (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .window_valid     (window_valid),
    .window_element   (window_element),
    .window_high      (window_high),
    .window_entry     (window_entry),
    .position_element (position_element),
    .position_x       (position_x),
    .position_y       (position_y),
    .entry_depth      (entry_depth),
    .entry_step       (entry_step),
    .entry_dir_x      (entry_dir_x),
    .entry_dir_y      (entry_dir_y),
    .state_data       (state_read_data[28:0]),
    .pair_valid       (pair_valid),
    .pair_lane        (pair_lane),
    .pair_element     (pair_element),
    .pair_high        (pair_high),
    .pair_entry       (pair_entry),
    .pair_step_offset (pair_step_offset),
    .pair_offset      (pair_offset),
    .pair_bias        (pair_bias),
    .pair_root        (pair_root),
    .pair_error       (pair_error)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][1:0][55:0] lane_tx;
    logic [1:0]            lane_done_mask;

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      assign lane_tx[entry][0]     = entry_tx[entry][lane];
      assign lane_tx[entry][1]     = entry_tx[entry][lane + LANES];
      assign lane_done_mask[entry] = entry_done[entry][lane];
    end

    delay_engine #(
      .LANE        (lane),
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .slot             (slot),
      .cmd_run          (entry_run),
      .cmd_done         (lane_done_mask),
      .cmd_first        (entry_first),
      .cmd_base         (entry_base),
      .cmd_periods      (entry_periods),
      .period_position  (period_position),
      .cmd_step         (entry_step),
      .cmd_tx           (lane_tx),
      .done_valid       (lane_done[lane]),
      .done_entry       (lane_done_entry[lane]),
      .window_valid     (window_valid[lane]),
      .window_element   (window_element[lane]),
      .window_high      (window_high[lane]),
      .window_entry     (window_entry[lane]),
      .read_en          (state_read_en[lane]),
      .read_addr        (state_read_addr[lane]),
      .pair_valid       (pair_valid),
      .pair_lane        (pair_lane),
      .pair_element     (pair_element),
      .pair_high        (pair_high),
      .pair_entry       (pair_entry),
      .pair_step_offset (pair_step_offset),
      .pair_offset      (pair_offset),
      .pair_bias        (pair_bias),
      .pair_root        (pair_root),
      .pair_error       (pair_error),
      .write_en         (state_write_en[lane]),
      .write_addr       (state_write_addr[lane]),
      .write_data       (state_write_data[lane]),
      .push_valid       (push_valid[lane]),
      .push_request     (push_request[lane]),
      .push_stale       (push_stale[lane]),
      .pop              (pop)
    );

    request_queue #(
      .WIDTH      (9),
      .STORE_BITS (QUEUE_STORE_BITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_valid (push_valid[lane]),
      .push_data  (push_request[lane]),
      .pop        (pop),
      .head_valid (head_valid[lane]),
      .head       (head_request[lane])
    );
  end

  delay_state_ram u_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (state_read_en),
    .read_addr  (state_read_addr),
    .read_data  (state_read_data),
    .write_en   (state_write_en),
    .write_addr (state_write_addr),
    .write_data (state_write_data),
    .bist_en    (macro_bist_en),
    .bist_men   (macro_bist_men),
    .bist_wen   (macro_bist_wen),
    .bist_ren   (macro_bist_ren),
    .bist_addr  (macro_bist_addr),
    .bist_bg    (macro_bist_bg)
  );

  // gather, weight and accumulate
  logic [LANES-1:0]       sample_valid;
  logic [LANES-1:0][11:0] sample;
  logic [LANES-1:0][9:0]  sample_weight;
  logic [LANES-1:0]       sample_set;
  logic [LANES-1:0]       sample_first;
  logic                   group_done;
  logic                   group_done_set;

  gather_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_request    (head_request),
    .pop             (pop),
    .write_new       (write_new),
    .write_wait      (write_wait),
    .write_addr      (write_addr),
    .write_lost      (write_lost),
    .period_position (period_position),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_ren        (bank_ren),
    .bank_addr       (bank_addr),
    .bank_data       (bank_data),
    .weight_element  (weight_element),
    .weight          (weight),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_weight   (sample_weight),
    .sample_set      (sample_set),
    .sample_first    (sample_first),
    .group_done      (group_done),
    .group_done_set  (group_done_set),
    .overrun         (read_overrun)
  );

  assign overrun = read_overrun | (|push_stale);

  logic [LANES-1:0]       product_valid;
  logic [LANES-1:0][21:0] product;
  logic [LANES-1:0]       product_set;
  logic [LANES-1:0]       product_first;
  logic                   product_done;
  logic                   product_done_set;

  apodizer u_apodizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_valid     (sample_valid),
    .sample           (sample),
    .sample_weight    (sample_weight),
    .sample_set       (sample_set),
    .sample_first     (sample_first),
    .group_done       (group_done),
    .group_done_set   (group_done_set),
    .product_valid    (product_valid),
    .product          (product),
    .product_set      (product_set),
    .product_first    (product_first),
    .product_done     (product_done),
    .product_done_set (product_done_set)
  );

  logic                 group_full;
  logic                 group_full_set;
  logic                 read_shift;
  logic                 read_set;
  logic [1:0]           read_lane;
  logic [PSUM_BITS-1:0] read_data;

  line_accumulator u_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .product_valid    (product_valid),
    .product          (product),
    .product_set      (product_set),
    .product_first    (product_first),
    .product_done     (product_done),
    .product_done_set (product_done_set),
    .group_full       (group_full),
    .group_full_set   (group_full_set),
    .read_shift       (read_shift),
    .read_set         (read_set),
    .read_lane        (read_lane),
    .read_data        (read_data)
  );

  psum_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .group_full     (group_full),
    .group_full_set (group_full_set),
    .set_group      (set_group),
    .read_shift     (read_shift),
    .read_set       (read_set),
    .read_lane      (read_lane),
    .read_data      (read_data),
    .set_sent       (set_sent),
    .set_sent_index (set_sent_index),
    .psum_valid     (psum_valid),
    .psum_line      (psum_line),
    .psum_focal     (psum_focal),
    .psum_data      (psum_data),
    .psum_credit    (psum_credit)
  );

  // memory test
  bist_collar u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_bg   (macro_bist_bg),
    .bank_data       (bank_data),
    .state_data      (state_read_data),
    .stat_bist_fail  (stat_bist_fail)
  );

endmodule
