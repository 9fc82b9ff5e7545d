module malatyar_bf
  import bf_pkg::*;
(
  input  logic [95:0] adc0_data,
  input  logic [95:0] adc1_data,
  input  logic [95:0] adc2_data,
  input  logic [95:0] adc3_data,
  input  logic        adc0_valid,
  input  logic        adc1_valid,
  input  logic        adc2_valid,
  input  logic        adc3_valid,
  input  logic        tx_strobe,
  output logic [31:0] bf_data,
  output logic        bf_valid,
  input  logic        clk,
  input  logic        rst_n,
  output logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,
  output logic [1:0]  test_phase,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // clocks and resets
  logic                  core_clk;
  logic [PARTITIONS-1:0] partition_clk;
  logic                  axi_clk;
  logic                  axi_enable;
  logic                  core_rst_n;
  logic                  register_rst_n;
  logic                  axi_rst_n;

  // sample buses
  logic [PARTITIONS-1:0][95:0] smp_data;
  logic [PARTITIONS-1:0]       smp_valid;
  logic [PARTITIONS-1:0]       smp_strobe;
  logic                        beat_valid;
  logic                        beat_strobe;

  // commands
  logic                         cmd_valid;
  logic [2:0]                   cmd_line;
  logic                         cmd_first;
  logic [6:0]                   cmd_group;
  logic [7:0]                   cmd_base;
  logic [1:0]                   cmd_interval;
  logic [13:0]                  cmd_depth;
  logic [3:0]                   cmd_step;
  logic [11:0]                  cmd_dir_x;
  logic [11:0]                  cmd_dir_y;
  logic [55:0]                  cmd_tx;
  logic [PARTITIONS-1:0]        cmd_free;

  // transmit engines
  logic                            engine_start;
  logic                            engine_go;
  logic [9:0]                      engine_source;
  logic [3:0]                      engine_step;
  logic [13:0]                     engine_depth;
  logic [1:0][LANES-1:0][15:0]     engine_dir_z;
  logic [1:0]                      point_valid;
  logic [1:0][1:0]                 point_line;
  logic [1:0][1:0]                 point_focal;
  logic [1:0][DIST_BITS-1:0]       point_distance;
  logic [1:0]                      group_done;

  // partial sums
  logic [PARTITIONS-1:0]                psum_valid;
  logic [PARTITIONS-1:0][2:0]           psum_line;
  logic [PARTITIONS-1:0][8:0]           psum_focal;
  logic [PARTITIONS-1:0][PSUM_BITS-1:0] psum_data;
  logic [PARTITIONS-1:0]                psum_credit;

  // registers
  logic                        request;
  logic                        request_write;
  logic [9:0]                  request_address;
  logic [31:0]                 request_data;
  logic [3:0]                  request_strobe;
  logic                        response_valid;
  logic                        response_error;
  logic [31:0]                 response_data;
  logic                        enable;
  logic [6:0]                  groups;
  logic [13:0]                 first_depth;
  logic [3:0]                  focal_step;
  logic [9:0]                  source;
  logic [8:0]                  aperture;
  logic [LINES-1:0][11:0]      dir_x;
  logic [LINES-1:0][11:0]      dir_y;
  logic [LINES-1:0][15:0]      dir_z;
  logic [PARTITIONS-1:0]       cfg_valid;
  logic [4:0]                  cfg_element;
  logic [27:0]                 cfg_data;
  logic [PARTITIONS-1:0]       stat_overrun;
  logic [PARTITIONS-1:0]       stat_busy;
  logic [PARTITIONS-1:0]       stat_clear;
  logic                        sequencer_busy;
  logic                        adder_busy;
  logic                        seq_overrun;
  logic                        strobe_error;
  logic                        strobe_seen;
  logic                        busy;
  logic                        register_bist_start;

  // memory test
  logic                        bist_en;
  logic                        bist_men;
  logic                        bist_wen;
  logic                        bist_ren;
  logic [7:0]                  bist_addr;
  logic                        bist_bg;
  logic                        bist_cmp;
  logic                        bist_clear;
  logic [PARTITIONS-1:0][6:0]  stat_bist_fail;
  logic [27:0]                 bist_result;

  // scan
  logic [PARTITIONS-1:0][7:0]  partition_scan_out;

  clock_reset_unit u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .partition_clk  (partition_clk),
    .axi_clk        (axi_clk),
    .axi_aclk       (axi_aclk),
    .axi_enable     (axi_enable),
    .core_rst_n     (core_rst_n),
    .register_rst_n (register_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_phase     (test_phase)
  );

  sample_input u_sample_input (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .adc_data    ({adc3_data, adc2_data, adc1_data, adc0_data}),
    .adc_valid   ({adc3_valid, adc2_valid, adc1_valid, adc0_valid}),
    .tx_strobe   (tx_strobe),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_strobe  (smp_strobe),
    .beat_valid  (beat_valid),
    .beat_strobe (beat_strobe)
  );

  line_sequencer u_line_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_strobe    (beat_strobe),
    .enable         (enable),
    .groups         (groups),
    .first_depth    (first_depth),
    .focal_step     (focal_step),
    .source         (source),
    .aperture       (aperture),
    .dir_x          (dir_x),
    .dir_y          (dir_y),
    .dir_z          (dir_z),
    .engine_start   (engine_start),
    .engine_go      (engine_go),
    .engine_source  (engine_source),
    .engine_step    (engine_step),
    .engine_depth   (engine_depth),
    .engine_dir_z   (engine_dir_z),
    .point_valid    (point_valid),
    .point_line     (point_line),
    .point_focal    (point_focal),
    .point_distance (point_distance),
    .group_done     (group_done),
    .cmd_valid      (cmd_valid),
    .cmd_line       (cmd_line),
    .cmd_first      (cmd_first),
    .cmd_group      (cmd_group),
    .cmd_base       (cmd_base),
    .cmd_interval   (cmd_interval),
    .cmd_depth      (cmd_depth),
    .cmd_step       (cmd_step),
    .cmd_dir_x      (cmd_dir_x),
    .cmd_dir_y      (cmd_dir_y),
    .cmd_tx         (cmd_tx),
    .cmd_free       (cmd_free),
    .busy           (sequencer_busy),
    .seq_overrun    (seq_overrun),
    .strobe_error   (strobe_error),
    .strobe_seen    (strobe_seen)
  );

  tx_delay_engine u_tx_engine0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (engine_start),
    .go             (engine_go),
    .source         (engine_source),
    .step           (engine_step),
    .depth          (engine_depth),
    .dir_z          (engine_dir_z[0]),
    .point_valid    (point_valid[0]),
    .point_line     (point_line[0]),
    .point_focal    (point_focal[0]),
    .point_distance (point_distance[0]),
    .group_done     (group_done[0])
  );

  tx_delay_engine u_tx_engine1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (engine_start),
    .go             (engine_go),
    .source         (engine_source),
    .step           (engine_step),
    .depth          (engine_depth),
    .dir_z          (engine_dir_z[1]),
    .point_valid    (point_valid[1]),
    .point_line     (point_line[1]),
    .point_focal    (point_focal[1]),
    .point_distance (point_distance[1]),
    .group_done     (group_done[1])
  );

  psum_adder u_psum_adder (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .psum_valid  (psum_valid),
    .psum_line   (psum_line[0]),
    .psum_focal  (psum_focal[0]),
    .psum_data   (psum_data),
    .psum_credit (psum_credit),
    .bf_valid    (bf_valid),
    .bf_data     (bf_data),
    .busy        (adder_busy)
  );

  axi_lite_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_ready      (register_rst_n)
  );

  register_file u_register_file (
    .clk             (core_clk),
    .register_rst_n  (register_rst_n),
    .axi_enable      (axi_enable),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .enable          (enable),
    .groups          (groups),
    .first_depth     (first_depth),
    .focal_step      (focal_step),
    .source          (source),
    .aperture        (aperture),
    .dir_x           (dir_x),
    .dir_y           (dir_y),
    .dir_z           (dir_z),
    .cfg_valid       (cfg_valid),
    .cfg_element     (cfg_element),
    .cfg_data        (cfg_data),
    .stat_overrun    (stat_overrun),
    .stat_busy       (stat_busy),
    .stat_clear      (stat_clear),
    .sequencer_busy  (sequencer_busy),
    .adder_busy      (adder_busy),
    .seq_overrun     (seq_overrun),
    .strobe_error    (strobe_error),
    .strobe_seen     (strobe_seen),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_result     (bist_result),
    .busy            (busy),
    .bist_start      (register_bist_start)
  );

  mbist_controller u_mbist_controller (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bist_start_pin (bist_start),
    .start_request  (register_bist_start),
    .idle           (!enable && !busy),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .stat_bist_fail (stat_bist_fail),
    .done           (bist_done),
    .fail           (bist_fail),
    .result         (bist_result)
  );

  // partitions
  bf_partition u_part0 (
    .clk            (partition_clk[0]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[0]),
    .smp_strobe     (smp_strobe[0]),
    .smp_data       (smp_data[0]),
    .cmd_valid      (cmd_valid),
    .cmd_line       (cmd_line),
    .cmd_first      (cmd_first),
    .cmd_group      (cmd_group),
    .cmd_base       (cmd_base),
    .cmd_interval   (cmd_interval),
    .cmd_depth      (cmd_depth),
    .cmd_step       (cmd_step),
    .cmd_dir_x      (cmd_dir_x),
    .cmd_dir_y      (cmd_dir_y),
    .cmd_tx         (cmd_tx),
    .cmd_free       (cmd_free[0]),
    .psum_valid     (psum_valid[0]),
    .psum_line      (psum_line[0]),
    .psum_focal     (psum_focal[0]),
    .psum_data      (psum_data[0]),
    .psum_credit    (psum_credit[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_element    (cfg_element),
    .cfg_data       (cfg_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .stat_overrun   (stat_overrun[0]),
    .stat_clear     (stat_clear[0]),
    .stat_busy      (stat_busy[0]),
    .stat_bist_fail (stat_bist_fail[0]),
    .scan_in        (scan_in[7:0]),
    .scan_out       (partition_scan_out[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  bf_partition u_part1 (
    .clk            (partition_clk[1]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[1]),
    .smp_strobe     (smp_strobe[1]),
    .smp_data       (smp_data[1]),
    .cmd_valid      (cmd_valid),
    .cmd_line       (cmd_line),
    .cmd_first      (cmd_first),
    .cmd_group      (cmd_group),
    .cmd_base       (cmd_base),
    .cmd_interval   (cmd_interval),
    .cmd_depth      (cmd_depth),
    .cmd_step       (cmd_step),
    .cmd_dir_x      (cmd_dir_x),
    .cmd_dir_y      (cmd_dir_y),
    .cmd_tx         (cmd_tx),
    .cmd_free       (cmd_free[1]),
    .psum_valid     (psum_valid[1]),
    .psum_line      (psum_line[1]),
    .psum_focal     (psum_focal[1]),
    .psum_data      (psum_data[1]),
    .psum_credit    (psum_credit[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_element    (cfg_element),
    .cfg_data       (cfg_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .stat_overrun   (stat_overrun[1]),
    .stat_clear     (stat_clear[1]),
    .stat_busy      (stat_busy[1]),
    .stat_bist_fail (stat_bist_fail[1]),
    .scan_in        (scan_in[15:8]),
    .scan_out       (partition_scan_out[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  bf_partition u_part2 (
    .clk            (partition_clk[2]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[2]),
    .smp_strobe     (smp_strobe[2]),
    .smp_data       (smp_data[2]),
    .cmd_valid      (cmd_valid),
    .cmd_line       (cmd_line),
    .cmd_first      (cmd_first),
    .cmd_group      (cmd_group),
    .cmd_base       (cmd_base),
    .cmd_interval   (cmd_interval),
    .cmd_depth      (cmd_depth),
    .cmd_step       (cmd_step),
    .cmd_dir_x      (cmd_dir_x),
    .cmd_dir_y      (cmd_dir_y),
    .cmd_tx         (cmd_tx),
    .cmd_free       (cmd_free[2]),
    .psum_valid     (psum_valid[2]),
    .psum_line      (psum_line[2]),
    .psum_focal     (psum_focal[2]),
    .psum_data      (psum_data[2]),
    .psum_credit    (psum_credit[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_element    (cfg_element),
    .cfg_data       (cfg_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .stat_overrun   (stat_overrun[2]),
    .stat_clear     (stat_clear[2]),
    .stat_busy      (stat_busy[2]),
    .stat_bist_fail (stat_bist_fail[2]),
    .scan_in        (scan_in[23:16]),
    .scan_out       (partition_scan_out[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  bf_partition u_part3 (
    .clk            (partition_clk[3]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[3]),
    .smp_strobe     (smp_strobe[3]),
    .smp_data       (smp_data[3]),
    .cmd_valid      (cmd_valid),
    .cmd_line       (cmd_line),
    .cmd_first      (cmd_first),
    .cmd_group      (cmd_group),
    .cmd_base       (cmd_base),
    .cmd_interval   (cmd_interval),
    .cmd_depth      (cmd_depth),
    .cmd_step       (cmd_step),
    .cmd_dir_x      (cmd_dir_x),
    .cmd_dir_y      (cmd_dir_y),
    .cmd_tx         (cmd_tx),
    .cmd_free       (cmd_free[3]),
    .psum_valid     (psum_valid[3]),
    .psum_line      (psum_line[3]),
    .psum_focal     (psum_focal[3]),
    .psum_data      (psum_data[3]),
    .psum_credit    (psum_credit[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_element    (cfg_element),
    .cfg_data       (cfg_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .stat_overrun   (stat_overrun[3]),
    .stat_clear     (stat_clear[3]),
    .stat_busy      (stat_busy[3]),
    .stat_bist_fail (stat_bist_fail[3]),
    .scan_in        (scan_in[31:24]),
    .scan_out       (partition_scan_out[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // scan outputs, top chains stitched after synthesis
  assign scan_out = {4'd0, partition_scan_out} & {36{test_mode}};

endmodule
