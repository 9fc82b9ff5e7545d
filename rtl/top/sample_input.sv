module sample_input
  import bf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [PARTITIONS-1:0][8*SAMPLE_BITS-1:0]    adc_data,
  input  logic [PARTITIONS-1:0]                       adc_valid,
  input  logic                                        tx_strobe,
  output logic [PARTITIONS-1:0][8*SAMPLE_BITS-1:0]    smp_data,
  output logic [PARTITIONS-1:0]                       smp_valid,
  output logic [PARTITIONS-1:0]                       smp_strobe,
  output logic                                        beat_valid,
  output logic                                        beat_strobe
);

  logic [PARTITIONS-1:0][8*SAMPLE_BITS-1:0] input_data;
  logic [PARTITIONS-1:0]                    input_valid;
  logic                                     input_strobe;

  // west input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data   <= '0;
      input_valid  <= '0;
      input_strobe <= 1'b0;
    end else begin
      input_data   <= adc_data;
      input_valid  <= adc_valid;
      input_strobe <= tx_strobe;
    end
  end

  // spine stage, one copy of the strobe per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data   <= '0;
      smp_valid  <= '0;
      smp_strobe <= '0;
    end else begin
      smp_data   <= input_data;
      smp_valid  <= input_valid;
      smp_strobe <= {PARTITIONS{input_strobe}};
    end
  end

  // sequencer copy, at the same depth as the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_strobe <= 1'b0;
    end else begin
      beat_valid  <= input_valid[0];
      beat_strobe <= input_strobe;
    end
  end

endmodule
