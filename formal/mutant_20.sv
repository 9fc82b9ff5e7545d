module mutant_20
  import bf_pkg::*;
(
  input logic                                     clk,
  input logic                                     rst_n,
  input logic                                     test_mode,
  input logic [PARTITIONS-1:0][8*SAMPLE_BITS-1:0] adc_data,
  input logic [PARTITIONS-1:0]                    adc_valid,
  input logic                                     tx_strobe
);

  logic                                     core_rst_n;
  logic [PARTITIONS-1:0][8*SAMPLE_BITS-1:0] original_smp_data;
  logic [PARTITIONS-1:0]                    original_smp_valid;
  logic [PARTITIONS-1:0]                    original_smp_strobe;
  logic                                     original_beat_valid;
  logic                                     original_beat_strobe;
  logic [PARTITIONS-1:0][8*SAMPLE_BITS-1:0] mutant_smp_data;
  logic [PARTITIONS-1:0]                    mutant_smp_valid;
  logic [PARTITIONS-1:0]                    mutant_smp_strobe;
  logic                                     mutant_beat_valid;
  logic                                     mutant_beat_strobe;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .bypass    (test_mode),
    .rst_n_out (core_rst_n)
  );

  sample_input original (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .tx_strobe   (tx_strobe),
    .smp_data    (original_smp_data),
    .smp_valid   (original_smp_valid),
    .smp_strobe  (original_smp_strobe),
    .beat_valid  (original_beat_valid),
    .beat_strobe (original_beat_strobe)
  );

  sample_input_mutant mutant (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .tx_strobe   (tx_strobe),
    .smp_data    (mutant_smp_data),
    .smp_valid   (mutant_smp_valid),
    .smp_strobe  (mutant_smp_strobe),
    .beat_valid  (mutant_beat_valid),
    .beat_strobe (mutant_beat_strobe)
  );

  // first step
  (* gclk *) logic step_clock;
  logic first = 1'b1;

  always_ff @(posedge step_clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Test mode bypasses the synchronizer, and a reset with no clock edge then shows the mutant.
`ifndef ANY_TEST_MODE
  always_comb begin
    assume (!test_mode);
  end
`endif

  // ports, beat_strobe whenever its reader is out of reset
  always_comb begin
    assert (mutant_smp_data == original_smp_data);
    assert (mutant_smp_valid == original_smp_valid);
    assert (mutant_smp_strobe == original_smp_strobe);
    assert (mutant_beat_valid == original_beat_valid);
    if (core_rst_n) begin
      assert (mutant_beat_strobe == original_beat_strobe);
    end
  end

  // state, which the induction needs
`ifndef ANY_TEST_MODE
  always_comb begin
    assert (mutant.input_data == original.input_data);
    assert (mutant.input_valid == original.input_valid);
    assert (mutant.input_strobe == original.input_strobe);
  end
`endif

endmodule
