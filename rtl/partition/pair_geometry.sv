module pair_geometry
  import bf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   slot,
  input  logic [LANES-1:0]             window_valid,
  input  logic [LANES-1:0][4:0]        window_element,
  input  logic [LANES-1:0]             window_high,
  input  logic [LANES-1:0]             window_entry,
  output logic [4:0]                   position_element,
  input  logic [8:0]                   position_x,
  input  logic [8:0]                   position_y,
  input  logic [1:0][13:0]             entry_depth,
  input  logic [1:0][3:0]              entry_step,
  input  logic [1:0][LINES-1:0][11:0]  entry_dir_x,
  input  logic [1:0][LINES-1:0][11:0]  entry_dir_y,
  input  logic [28:0]                  state_data,
  output logic                         pair_valid,
  output logic [1:0]                   pair_lane,
  output logic [4:0]                   pair_element,
  output logic                         pair_high,
  output logic                         pair_entry,
  output logic signed [19:0]           pair_step_offset,
  output logic [13:0]                  pair_offset,
  output logic signed [18:0]           pair_bias,
  output logic [13:0]                  pair_root,
  output logic [14:0]                  pair_error
);

  // stage k serves the lane whose read slot was k cycles ago, so one pipeline
  // computes the pair values of every lane
  logic       select_valid;
  logic [4:0] select_element;
  logic       select_high;
  logic       select_entry;
  logic [2:0] select_line;

  always_comb begin
    select_valid   = 1'b0;
    select_element = '0;
    select_high    = 1'b0;
    select_entry   = 1'b0;
    select_line    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot == 2'(lane)) begin
        select_valid   = window_valid[lane];
        select_element = window_element[lane];
        select_high    = window_high[lane];
        select_entry   = window_entry[lane];
        select_line    = window_high[lane] ? 3'(lane + LANES) : 3'(lane);
      end
    end
  end

  assign position_element = select_element;

  // element position and line direction
  logic               s1_valid;
  logic [1:0]         s1_lane;
  logic [4:0]         s1_element;
  logic               s1_high;
  logic               s1_entry;
  logic signed [8:0]  s1_x;
  logic signed [8:0]  s1_y;
  logic signed [11:0] s1_dir_x;
  logic signed [11:0] s1_dir_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_lane    <= '0;
      s1_element <= '0;
      s1_high    <= 1'b0;
      s1_entry   <= 1'b0;
      s1_x       <= '0;
      s1_y       <= '0;
      s1_dir_x   <= '0;
      s1_dir_y   <= '0;
    end else begin
      s1_valid   <= select_valid;
      s1_lane    <= slot;
      s1_element <= select_element;
      s1_high    <= select_high;
      s1_entry   <= select_entry;
      s1_x       <= position_x;
      s1_y       <= position_y;
      s1_dir_x   <= entry_dir_x[select_entry][select_line];
      s1_dir_y   <= entry_dir_y[select_entry][select_line];
    end
  end

  // projection products and squares
  logic [8:0]  x_magnitude;
  logic [8:0]  y_magnitude;
  logic [16:0] x_square;
  logic [16:0] y_square;

  assign x_magnitude = s1_x[8] ? 9'(-s1_x) : s1_x;
  assign y_magnitude = s1_y[8] ? 9'(-s1_y) : s1_y;
  assign x_square    = x_magnitude * x_magnitude;
  assign y_square    = y_magnitude * y_magnitude;

  logic               s2_valid;
  logic [1:0]         s2_lane;
  logic [4:0]         s2_element;
  logic               s2_high;
  logic               s2_entry;
  logic signed [20:0] s2_product_x;
  logic signed [20:0] s2_product_y;
  logic [16:0]        s2_square_x;
  logic [16:0]        s2_square_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_lane      <= '0;
      s2_element   <= '0;
      s2_high      <= 1'b0;
      s2_entry     <= 1'b0;
      s2_product_x <= '0;
      s2_product_y <= '0;
      s2_square_x  <= '0;
      s2_square_y  <= '0;
    end else begin
      s2_valid     <= s1_valid;
      s2_lane      <= s1_lane;
      s2_element   <= s1_element;
      s2_high      <= s1_high;
      s2_entry     <= s1_entry;
      s2_product_x <= s1_dir_x * s1_x;
      s2_product_y <= s1_dir_y * s1_y;
      s2_square_x  <= x_square;
      s2_square_y  <= y_square;
    end
  end

  // a, b and the stored state of the pair
  logic signed [21:0] projection_sum;

  assign projection_sum = 22'(s2_product_x) + 22'(s2_product_y) + 22'sd8192;

  logic              s3_valid;
  logic [1:0]        s3_lane;
  logic [4:0]        s3_element;
  logic              s3_high;
  logic              s3_entry;
  logic signed [7:0] s3_projection;
  logic [17:0]       s3_radius;
  logic [13:0]       s3_root;
  logic [14:0]       s3_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_lane       <= '0;
      s3_element    <= '0;
      s3_high       <= 1'b0;
      s3_entry      <= 1'b0;
      s3_projection <= '0;
      s3_radius     <= '0;
      s3_root       <= '0;
      s3_error      <= '0;
    end else begin
      s3_valid      <= s2_valid;
      s3_lane       <= s2_lane;
      s3_element    <= s2_element;
      s3_high       <= s2_high;
      s3_entry      <= s2_entry;
      s3_projection <= 8'(projection_sum >>> 14);
      s3_radius     <= 18'(s2_square_x) + 18'(s2_square_y);
      s3_root       <= state_data[13:0];
      s3_error      <= state_data[28:14];
    end
  end

  // d - a and a^2
  logic signed [15:0] projection_wide;
  logic [6:0]         projection_magnitude;
  logic [12:0]        projection_square;

  assign projection_wide      = 16'(s3_projection);
  assign projection_magnitude = 7'(s3_projection[7] ? -s3_projection : s3_projection);
  assign projection_square    = projection_magnitude * projection_magnitude;

  logic               s4_valid;
  logic [1:0]         s4_lane;
  logic [4:0]         s4_element;
  logic               s4_high;
  logic               s4_entry;
  logic signed [15:0] s4_offset;
  logic [12:0]        s4_projection_square;
  logic [17:0]        s4_radius;
  logic [13:0]        s4_root;
  logic [14:0]        s4_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid             <= 1'b0;
      s4_lane              <= '0;
      s4_element           <= '0;
      s4_high              <= 1'b0;
      s4_entry             <= 1'b0;
      s4_offset            <= '0;
      s4_projection_square <= '0;
      s4_radius            <= '0;
      s4_root              <= '0;
      s4_error             <= '0;
    end else begin
      s4_valid             <= s3_valid;
      s4_lane              <= s3_lane;
      s4_element           <= s3_element;
      s4_high              <= s3_high;
      s4_entry             <= s3_entry;
      s4_offset            <= signed'({2'b00, entry_depth[s3_entry]}) - projection_wide;
      s4_projection_square <= projection_square;
      s4_radius            <= s3_radius;
      s4_root              <= s3_root;
      s4_error             <= s3_error;
    end
  end

  // S (d - a) and b - a^2, taken into the window registers of the lane's engine
  assign pair_valid       = s4_valid;
  assign pair_lane        = s4_lane;
  assign pair_element     = s4_element;
  assign pair_high        = s4_high;
  assign pair_entry       = s4_entry;
  assign pair_step_offset = signed'({1'b0, entry_step[s4_entry]}) * s4_offset;
  assign pair_offset      = 14'(s4_offset);
  assign pair_bias        = 19'(s4_radius) - 19'(s4_projection_square);
  assign pair_root        = s4_root;
  assign pair_error       = s4_error;

endmodule
