module root_search #(
  parameter int TAG_BITS = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic [13:0]         in_root,
  input  logic [21:0]         in_rest,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [13:0]         out_root,
  output logic [21:0]         out_rest,
  output logic [TAG_BITS-1:0] out_tag
);

  // j from bit 8 down to bit 0, two bits a stage. Bits above 5 are searched
  // in group 0 only.
  localparam int STAGES = 5;

  // accept bit n of j when (2 (R + j) + 2^n) 2^n still fits in the rest
  function automatic logic [35:0] search_step(
    input logic [13:0] root,
    input logic [21:0] rest,
    input int          position,
    input logic        enable
  );
    logic [23:0] trial;
    logic [24:0] difference;
    logic        accept;
    trial      = (24'({root, 1'b0}) + (24'd1 << position)) << position;
    difference = 25'(rest) - 25'(trial);
    accept     = enable & ~difference[24];
    if (accept) begin
      search_step = {root + (14'd1 << position), 22'(difference)};
    end else begin
      search_step = {root, rest};
    end
  endfunction

  logic                valid_pipe [STAGES+1];
  logic                first_pipe [STAGES+1];
  logic [13:0]         root_pipe  [STAGES+1];
  logic [21:0]         rest_pipe  [STAGES+1];
  logic [TAG_BITS-1:0] tag_pipe   [STAGES+1];

  assign valid_pipe[0] = in_valid;
  assign first_pipe[0] = in_first;
  assign root_pipe[0]  = in_root;
  assign rest_pipe[0]  = in_rest;
  assign tag_pipe[0]   = in_tag;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int HIGH = 8 - 2 * stage;
    localparam int LOW  = HIGH - 1;

    logic [35:0] high_result;
    logic [35:0] low_result;

    assign high_result = search_step(root_pipe[stage], rest_pipe[stage], HIGH, first_pipe[stage] | (HIGH <= 5));

    if (LOW >= 0) begin : g_low
      assign low_result = search_step(high_result[35:22], high_result[21:0], LOW, first_pipe[stage] | (LOW <= 5));
    end else begin : g_last
      assign low_result = high_result;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_pipe[stage+1] <= 1'b0;
        first_pipe[stage+1] <= 1'b0;
        root_pipe[stage+1]  <= '0;
        rest_pipe[stage+1]  <= '0;
        tag_pipe[stage+1]   <= '0;
      end else begin
        valid_pipe[stage+1] <= valid_pipe[stage];
        first_pipe[stage+1] <= first_pipe[stage];
        root_pipe[stage+1]  <= low_result[35:22];
        rest_pipe[stage+1]  <= low_result[21:0];
        tag_pipe[stage+1]   <= tag_pipe[stage];
      end
    end
  end

  assign out_valid = valid_pipe[STAGES];
  assign out_root  = root_pipe[STAGES];
  assign out_rest  = rest_pipe[STAGES];
  assign out_tag   = tag_pipe[STAGES];

endmodule
