module clock_reset_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_clk,
  output logic [3:0] partition_clk,
  output logic       axi_clk,
  output logic       axi_aclk,
  output logic       axi_enable,
  output logic       core_rst_n,
  output logic       register_rst_n,
  output logic       axi_rst_n,
  output logic [1:0] test_phase
);

  logic       test_rst_n;
  logic [1:0] phase_count;
  logic [3:0] phase_enable;
  logic [3:0] shift_clk;
  logic       core_rst_n_delay;
  logic       core_release;

  // phase counter
  reset_sync u_test_reset_sync (
    .clk       (test_clk),
    .rst_n     (rst_n),
    .bypass    (test_mode),
    .rst_n_out (test_rst_n)
  );

  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  assign test_phase = phase_count & {2{test_mode}};

  // phase gates
  assign phase_enable[0] = !scan_en || (phase_count == 2'd0);
  assign phase_enable[1] = !scan_en || (phase_count == 2'd1);
  assign phase_enable[2] = !scan_en || (phase_count == 2'd2);
  assign phase_enable[3] = !scan_en || (phase_count == 2'd3);

  phase_gate u_phase_gate0 (
    .clk       (test_clk),
    .enable    (phase_enable[0]),
    .gated_clk (shift_clk[0])
  );

  phase_gate u_phase_gate1 (
    .clk       (test_clk),
    .enable    (phase_enable[1]),
    .gated_clk (shift_clk[1])
  );

  phase_gate u_phase_gate2 (
    .clk       (test_clk),
    .enable    (phase_enable[2]),
    .gated_clk (shift_clk[2])
  );

  phase_gate u_phase_gate3 (
    .clk       (test_clk),
    .enable    (phase_enable[3]),
    .gated_clk (shift_clk[3])
  );

  // clock muxes
  clock_mux u_core_clock_mux (
    .func_clk    (clk),
    .test_clk    (shift_clk[0]),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  clock_mux u_partition_clock_mux0 (
    .func_clk    (clk),
    .test_clk    (shift_clk[0]),
    .select_test (test_mode),
    .clk_out     (partition_clk[0])
  );

  clock_mux u_partition_clock_mux1 (
    .func_clk    (clk),
    .test_clk    (shift_clk[1]),
    .select_test (test_mode),
    .clk_out     (partition_clk[1])
  );

  clock_mux u_partition_clock_mux2 (
    .func_clk    (clk),
    .test_clk    (shift_clk[2]),
    .select_test (test_mode),
    .clk_out     (partition_clk[2])
  );

  clock_mux u_partition_clock_mux3 (
    .func_clk    (clk),
    .test_clk    (shift_clk[3]),
    .select_test (test_mode),
    .clk_out     (partition_clk[3])
  );

  // core resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .bypass    (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The register file's clear is synchronous and follows the core reset by two cycles, so the
  // first strobe that the core takes reaches the register file after it. A synchronous clear
  // needs no test bypass.
  register_reset_sync u_register_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_n_out (register_rst_n)
  );

  // axi clock gate
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_rst_n_delay <= 1'b0;
    end else begin
      core_rst_n_delay <= 1'b1;
    end
  end

  assign core_release = core_rst_n && !core_rst_n_delay;

  // the enable has no reset, so it keeps toggling through both resets, and
  // the clear at core release only ever stretches one axi_clk low phase
  always_ff @(posedge core_clk) begin
    if (core_release) begin
      axi_enable <= 1'b0;
    end else begin
      axi_enable <= !axi_enable;
    end
  end

  clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (axi_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  assign axi_aclk = axi_clk && !test_mode;

  // axi reset
  reset_sync_full u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_aresetn),
    .bypass    (test_mode),
    .rst_n_out (axi_rst_n)
  );

endmodule
