module mutant_8 (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_first,
  input logic [13:0] in_root,
  input logic [21:0] in_rest,
  input logic [8:0]  in_tag
);

  logic        original_valid;
  logic [13:0] original_root;
  logic [21:0] original_rest;
  logic [8:0]  original_tag;
  logic        mutant_valid;
  logic [13:0] mutant_root;
  logic [21:0] mutant_rest;
  logic [8:0]  mutant_tag;

  root_search #(
    .TAG_BITS (9)
  ) original (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_root   (in_root),
    .in_rest   (in_rest),
    .in_tag    (in_tag),
    .out_valid (original_valid),
    .out_root  (original_root),
    .out_rest  (original_rest),
    .out_tag   (original_tag)
  );

  root_search_mutant #(
    .TAG_BITS (9)
  ) mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_root   (in_root),
    .in_rest   (in_rest),
    .in_tag    (in_tag),
    .out_valid (mutant_valid),
    .out_root  (mutant_root),
    .out_rest  (mutant_rest),
    .out_tag   (mutant_tag)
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

  // The searched j is in range, below J = 2^9 in group 0 and 2^6 in the others, so the rest is
  // below (2 R + J) J. The root R + J also stays within its 14 bits.
  logic [14:0] search_range;
  logic [24:0] rest_limit;

  assign search_range = in_first ? 15'd512 : 15'd64;
  assign rest_limit   = in_first ? (25'({in_root, 1'b0}) + 25'd512) << 9 : (25'({in_root, 1'b0}) + 25'd64) << 6;

`ifndef UNBOUNDED_REST
  always_comb begin
    if (in_valid) begin
      assume (15'(in_root) + search_range <= 15'd16384);
      assume (25'(in_rest) < rest_limit);
    end
  end
`endif

  // Results of valid beats, the only ones that the engine reads. Each stage holds a function of
  // one input beat alone, so a bounded run that takes a free beat through all five stages after
  // reset covers every beat. The induction did not finish within minutes on either solver.
  always_comb begin
    assert (mutant_valid == original_valid);
    if (original_valid) begin
      assert (mutant_root == original_root);
      assert (mutant_rest == original_rest);
      assert (mutant_tag == original_tag);
    end
  end

endmodule
