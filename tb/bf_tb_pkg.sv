`timescale 1ns/1ps

package bf_tb_pkg;

  import bf_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h00C;
  localparam logic [11:0] ADDR_GROUPS = 12'h010;
  localparam logic [11:0] ADDR_FIRST_DEPTH = 12'h014;
  localparam logic [11:0] ADDR_FOCAL_STEP = 12'h018;
  localparam logic [11:0] ADDR_VSOURCE = 12'h01C;
  localparam logic [11:0] ADDR_APERTURE = 12'h020;
  localparam logic [11:0] ADDR_INTERVALS = 12'h024;
  localparam logic [11:0] ADDR_LINE = 12'h040;
  localparam logic [11:0] ADDR_ELEMENT = 12'h200;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // status bits
  localparam int STATUS_SEQ_OVERRUN = 4;
  localparam int STATUS_STROBE_ERR = 5;
  localparam int STATUS_BIST_DONE = 8;
  localparam int STATUS_BIST_FAIL = 9;
  localparam int STATUS_BUSY = 16;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_BIST_START = 32'h2;

  function automatic logic [11:0] line_xy_address(int l);
    return ADDR_LINE + 12'(8 * l);
  endfunction

  function automatic logic [11:0] line_z_address(int l);
    return ADDR_LINE + 12'(8 * l + 4);
  endfunction

  function automatic logic [11:0] element_address(int e);
    return ADDR_ELEMENT + 12'(4 * e);
  endfunction

  // valid patterns: bit s is slot s of the six-cycle period
  function automatic logic [5:0] pattern_from_index(int index);
    logic [5:0] list [15];
    int n;
    n = 0;
    for (int p = 0; p < 64; p++) begin
      if ($countones(6'(p)) == 4) begin
        list[n] = 6'(p);
        n++;
      end
    end
    return list[index % 15];
  endfunction

  function automatic logic [5:0] pattern_from_text(string text);
    logic [5:0] pattern;
    pattern = '0;
    for (int s = 0; s < 6 && s < text.len(); s++) begin
      pattern[s] = (text[s] == "1");
    end
    return pattern;
  endfunction

  function automatic string pattern_text(logic [5:0] pattern);
    string text;
    text = "";
    for (int s = 0; s < 6; s++) begin
      text = {text, pattern[s] ? "1" : "0"};
    end
    return text;
  endfunction

  // geometries
  function automatic bf_config_t short_config(bf_config_t base, int groups, int first_depth);
    bf_config_t c;
    c = base;
    c.groups = groups;
    c.first_depth = first_depth;
    return c;
  endfunction

  function automatic int z_component(int ux, int uy);
    real norm;
    int uz;
    norm = 1.0 - (ux / 16384.0) ** 2 - (uy / 16384.0) ** 2;
    uz = int'($floor(65536.0 * $sqrt(norm) + 0.5));
    return (uz > 65535) ? 65535 : uz;
  endfunction

  function automatic void set_line(ref bf_config_t c, input int l, input int ux, input int uy);
    c.ux[l] = ux;
    c.uy[l] = uy;
    c.uz[l] = z_component(ux, uy);
  endfunction

  // spread in x on the first lines of every lane, in y on the second
  function automatic bf_config_t spread_config(bf_config_t base, int groups);
    bf_config_t c;
    int span;
    c = short_config(base, groups, 300);
    span = 3000 / (c.lanes - 1);
    for (int j = 0; j < c.lanes; j++) begin
      set_line(c, j, -1500 + j * span, 300);
      set_line(c, j + c.lanes, 200, -1500 + j * span);
    end
    return c;
  endfunction

  // spread first lines, identical second lines, so that half the issues merge
  function automatic bf_config_t merge_spread_config(bf_config_t base, int groups);
    bf_config_t c;
    int span;
    c = short_config(base, groups, 300);
    span = 2400 / (c.lanes - 1);
    for (int j = 0; j < c.lanes; j++) begin
      set_line(c, j, -1200 + j * span, 0);
      set_line(c, j + c.lanes, 0, 0);
    end
    return c;
  endfunction

  // lanes in two pairs far apart in x, then in y, so that outer elements of one issue meet in one bank
  function automatic bf_config_t pair_config(bf_config_t base, int groups);
    bf_config_t c;
    c = short_config(base, groups, 300);
    for (int j = 0; j < c.lanes; j++) begin
      set_line(c, j, (j % 2 == 1) ? 750 : -750, 0);
      set_line(c, j + c.lanes, 0, (j % 2 == 1) ? 750 : -750);
    end
    return c;
  endfunction

  // every lane on one direction, so that every issue merges
  function automatic bf_config_t merge_config(bf_config_t base, int groups);
    bf_config_t c;
    c = short_config(base, groups, 300);
    for (int l = 0; l < 2 * c.lanes; l++) begin
      set_line(c, l, 100, -100);
    end
    return c;
  endfunction

  // elements in the four corners of the position range, the steepest line directions with neighbouring
  // lines on neighbouring lanes, and a virtual source far behind the array or at it. At the lowest first
  // depth that this aperture allows, the release margin alone nearly fills the history and the groups
  // overrun, so the first depth is 400, where group 0 still needs 8 bits of the root search.
  function automatic bf_config_t extreme_config(int lanes, int groups, int vsource);
    bf_config_t c;
    int corner;
    int offset_x;
    int offset_y;
    int radius;
    int largest;
    int directions [8][2];
    int direction;
    directions = '{'{2047, 2047}, '{2047, 1847}, '{1847, 2047}, '{2047, 1647},
                   '{-2047, -2047}, '{-2047, -1847}, '{-1847, -2047}, '{-2047, -1647}};
    c.lanes = lanes;
    largest = 0;
    for (int e = 0; e < 128; e++) begin
      corner = e % 4;
      offset_x = (e / 4) % 6;
      offset_y = (e / 4) / 6;
      c.x[e] = (corner == 0 || corner == 3) ? 255 - offset_x : -256 + offset_x;
      c.y[e] = (corner == 0 || corner == 2) ? 255 - offset_y : -256 + offset_y;
      c.w[e] = (e * 389 + 77) % 1024;
      radius = int'(isqrt(c.x[e] * c.x[e] + c.y[e] * c.y[e]));
      if (radius > largest) begin
        largest = radius;
      end
    end
    for (int l = 0; l < MAX_LINES; l++) begin
      if (l < 2 * lanes) begin
        direction = (l < lanes) ? l : 4 + l - lanes;
        set_line(c, l, directions[direction][0], directions[direction][1]);
        if (vsource == 0 && l % 2 == 1) begin
          c.uz[l] = 0;
        end
      end else begin
        c.ux[l] = 0;
        c.uy[l] = 0;
        c.uz[l] = 65535;
      end
    end
    c.aperture = largest + 1;
    c.first_depth = 400;
    c.step = 15;
    c.groups = groups;
    c.vsource = vsource;
    return c;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // elements on a sunflower spiral of the given radius, lines on the axis, aperture one above the
  // outermost element
  function automatic bf_config_t sunflower_config(int lanes, real radius);
    bf_config_t c;
    real distance;
    real angle;
    int largest;
    c.lanes = lanes;
    largest = 0;
    for (int e = 0; e < 128; e++) begin
      distance = radius * $sqrt((e + 0.5) / 128.0);
      angle = 2.39996 * e;
      c.x[e] = round_real(distance * $cos(angle));
      c.y[e] = round_real(distance * $sin(angle));
      c.w[e] = (e * 389 + 77) % 1024;
      largest = max_int(largest, int'(isqrt(c.x[e] * c.x[e] + c.y[e] * c.y[e])));
    end
    for (int l = 0; l < MAX_LINES; l++) begin
      c.ux[l] = 0;
      c.uy[l] = 0;
      c.uz[l] = 65535;
    end
    c.aperture = largest + 1;
    c.first_depth = 256;
    c.step = 15;
    c.groups = 1;
    c.vsource = 0;
    return c;
  endfunction

  // the sunflower spiral dealt from the outside in, one element to each partition in turn, so that
  // every partition starts its groups on one of the outermost elements
  function automatic bf_config_t outside_in_config(int lanes, real radius);
    bf_config_t spiral;
    bf_config_t c;
    int source;
    spiral = sunflower_config(lanes, radius);
    c = spiral;
    for (int e = 0; e < 128; e++) begin
      source = 127 - 4 * (e % 32) - e / 32;
      c.x[e] = spiral.x[source];
      c.y[e] = spiral.y[source];
    end
    return c;
  endfunction

  // the rules of a valid configuration
  function automatic bit valid_config(bf_config_t c);
    int largest;
    bit valid;
    largest = 0;
    for (int e = 0; e < 128; e++) begin
      largest = max_int(largest, int'(isqrt(c.x[e] * c.x[e] + c.y[e] * c.y[e])));
    end
    valid = c.first_depth >= 128 && c.first_depth + (4 * c.groups - 1) * c.step <= 8191;
    valid = valid && c.aperture >= largest + 1 && c.aperture <= largest + 8;
    valid = valid && c.aperture * c.aperture <= 1022 * (c.first_depth - 64);
    for (int l = 0; l < 2 * c.lanes; l++) begin
      valid = valid && c.ux[l] >= -2047 && c.ux[l] <= 2047 && c.uy[l] >= -2047 && c.uy[l] <= 2047;
    end
    return valid;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bf_config_t random_config(int lanes);
    bf_config_t c;
    int radius;
    int largest;
    c.lanes = lanes;
    largest = 0;
    for (int e = 0; e < 128; e++) begin
      c.x[e] = random_range(-110, 110);
      c.y[e] = random_range(-110, 110);
      c.w[e] = random_range(0, 1023);
      radius = int'(isqrt(c.x[e] * c.x[e] + c.y[e] * c.y[e]));
      if (radius > largest) begin
        largest = radius;
      end
    end
    for (int l = 0; l < MAX_LINES; l++) begin
      if (l < 2 * lanes) begin
        set_line(c, l, random_range(-300, 300), random_range(-300, 300));
      end else begin
        c.ux[l] = 0;
        c.uy[l] = 0;
        c.uz[l] = 65535;
      end
    end
    c.groups = random_range(3, 6);
    c.step = random_range(12, 15);
    c.first_depth = random_range(256, 1500);
    c.vsource = random_range(0, 1023);
    c.aperture = largest + 1 + random_range(0, 12);
    return c;
  endfunction

endpackage
