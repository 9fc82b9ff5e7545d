module mutant_91
  import bf_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   smp_valid,
  input logic                   smp_strobe,
  input logic [95:0]            smp_data,
  input logic [BANKS-1:0]       write_lost
);

  logic [BANKS-1:0]       original_write_new;
  logic [BANKS-1:0]       original_write_wait;
  logic [BANKS-1:0][7:0]  original_write_addr;
  logic [BANKS-1:0][47:0] original_write_data;
  logic [8:0]             original_period_position;
  logic [3:0][13:0]       original_interval_periods;
  logic [BANKS-1:0]       mutant_write_new;
  logic [BANKS-1:0]       mutant_write_wait;
  logic [BANKS-1:0][7:0]  mutant_write_addr;
  logic [BANKS-1:0][47:0] mutant_write_data;
  logic [8:0]             mutant_period_position;
  logic [3:0][13:0]       mutant_interval_periods;

  sample_writer original (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_strobe       (smp_strobe),
    .smp_data         (smp_data),
    .write_lost       (write_lost),
    .write_new        (original_write_new),
    .write_wait       (original_write_wait),
    .write_addr       (original_write_addr),
    .write_data       (original_write_data),
    .period_position  (original_period_position),
    .interval_periods (original_interval_periods)
  );

  sample_writer_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_strobe       (smp_strobe),
    .smp_data         (smp_data),
    .write_lost       (write_lost),
    .write_new        (mutant_write_new),
    .write_wait       (mutant_write_wait),
    .write_addr       (mutant_write_addr),
    .write_data       (mutant_write_data),
    .period_position  (mutant_period_position),
    .interval_periods (mutant_interval_periods)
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

  // ports
  always_comb begin
    assert (mutant_write_new == original_write_new);
    assert (mutant_write_wait == original_write_wait);
    assert (mutant_write_addr == original_write_addr);
    assert (mutant_write_data == original_write_data);
    assert (mutant_period_position == original_period_position);
    assert (mutant_interval_periods == original_interval_periods);
  end

  // state, which the induction needs
`ifndef VISIBLE_MUTANT
  always_comb begin
    assert (mutant.valid_q == original.valid_q);
    assert (mutant.strobe_q == original.strobe_q);
    assert (mutant.data_q == original.data_q);
    assert (mutant.started == original.started);
    assert (mutant.beat == original.beat);
    assert (mutant.period == original.period);
    assert (mutant.period_position == original.period_position);
    assert (mutant.interval_index == original.interval_index);
    assert (mutant.interval_periods == original.interval_periods);
    assert (mutant.follow_beat == original.follow_beat);
    assert (mutant.follow_period == original.follow_period);
    assert (mutant.restart_period == original.restart_period);
    assert (mutant.follow_even == original.follow_even);
    assert (mutant.follow_odd == original.follow_odd);
    assert (mutant.restart_even == original.restart_even);
    assert (mutant.restart_odd == original.restart_odd);
    assert (mutant.wait_even_bank == original.wait_even_bank);
    assert (mutant.wait_even_addr == original.wait_even_addr);
    assert (mutant.wait_even_data == original.wait_even_data);
    assert (mutant.wait_odd_valid == original.wait_odd_valid);
    assert (mutant.wait_odd_bank == original.wait_odd_bank);
    assert (mutant.wait_odd_addr == original.wait_odd_addr);
    assert (mutant.wait_odd_data == original.wait_odd_data);
    assert ((mutant.wait_even_valid && mutant.wait_even_bank != '0)
            == (original.wait_even_valid && original.wait_even_bank != '0));
  end
`endif

endmodule
