package bf_model_pkg;

  localparam int MAX_LINES = 8;
  localparam int ARRAY_ELEMENTS = 128;
  localparam int PARTITION_ELEMENTS = 32;
  localparam int LAST_INDEX = 4999;

  typedef struct {
    int lanes;
    int x[128];
    int y[128];
    int w[128];
    int ux[8];
    int uy[8];
    int uz[8];
    int first_depth;
    int step;
    int groups;
    int vsource;
    int aperture;
  } bf_config_t;

  // arithmetic
  function automatic longint isqrt(longint n);
    longint unsigned rest;
    longint unsigned root;
    longint unsigned bit_value;
    if (n <= 0) begin
      return 0;
    end
    rest = n;
    root = 0;
    bit_value = 64'h4000_0000_0000_0000;
    while (bit_value > rest) begin
      bit_value = bit_value >> 2;
    end
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest = rest - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return longint'(root);
  endfunction

  function automatic int line_count(bf_config_t c);
    return 2 * c.lanes;
  endfunction

  function automatic int depth(bf_config_t c, int k);
    return c.first_depth + k * c.step;
  endfunction

  function automatic int projection(bf_config_t c, int e, int l);
    int sum;
    sum = c.ux[l] * c.x[e] + c.uy[l] * c.y[e] + 8192;
    return sum >>> 14;
  endfunction

  function automatic longint rx_square(bf_config_t c, int e, int l, int k);
    longint d;
    longint a;
    longint b;
    d = longint'(depth(c, k));
    a = longint'(projection(c, e, l));
    b = c.x[e] * c.x[e] + c.y[e] * c.y[e];
    return d * d - 2 * d * a + b;
  endfunction

  function automatic int rx_distance(bf_config_t c, int e, int l, int k);
    return int'(isqrt(rx_square(c, e, l, k)));
  endfunction

  function automatic int tx_distance(bf_config_t c, int l, int k);
    longint d;
    longint v;
    longint zv;
    longint q;
    d = longint'(depth(c, k));
    zv = longint'(c.vsource);
    v = (zv * c.uz[l] + 32768) >> 16;
    q = d * d + 2 * d * v + zv * zv;
    return int'(isqrt(q) - zv);
  endfunction

  function automatic int sample_index(bf_config_t c, int e, int l, int k);
    return (tx_distance(c, l, k) + rx_distance(c, e, l, k) + 1) >> 1;
  endfunction

  function automatic int projection_bound(bf_config_t c);
    int slope;
    int largest;
    largest = 0;
    for (int l = 0; l < line_count(c); l++) begin
      slope = ((c.ux[l] < 0) ? -c.ux[l] : c.ux[l]) + ((c.uy[l] < 0) ? -c.uy[l] : c.uy[l]);
      if (slope > largest) begin
        largest = slope;
      end
    end
    return (largest * c.aperture + 16383) >> 14;
  endfunction

  function automatic int release_margin(bf_config_t c, int g);
    int d;
    d = depth(c, 4 * g + 3);
    return projection_bound(c) + (c.aperture * c.aperture + 2 * d - 1) / (2 * d);
  endfunction

  function automatic int release_period(bf_config_t c, int g);
    int k;
    int tmax;
    int t;
    k = 4 * g + 3;
    tmax = 0;
    for (int l = 0; l < line_count(c); l++) begin
      t = tx_distance(c, l, k);
      if (t > tmax) begin
        tmax = t;
      end
    end
    return ((tmax + depth(c, k) + release_margin(c, g) + 1) >> 1) + 2;
  endfunction

  function automatic int last_sample_index(bf_config_t c);
    int tmax;
    int t;
    int k;
    tmax = 0;
    for (int i = 0; i < 4; i++) begin
      k = 4 * (c.groups - 1) + i;
      for (int l = 0; l < line_count(c); l++) begin
        for (int e = 0; e < ARRAY_ELEMENTS; e++) begin
          t = sample_index(c, e, l, k);
          if (t > tmax) begin
            tmax = t;
          end
        end
      end
    end
    return tmax;
  endfunction

  // adc source
  function automatic logic signed [11:0] adc_sample(int unsigned seed, int e, longint n);
    longint unsigned z;
    z = longint'(seed) * 64'h1656_67B1_9E37_79F9 + longint'(n) * 64'h9E37_79B9_7F4A_7C15;
    z = z ^ (longint'(e) * 64'hC2B2_AE3D_27D4_EB4F);
    z = z ^ (z >> 30);
    z = z * 64'hBF58_476D_1CE4_E5B9;
    z = z ^ (z >> 27);
    z = z * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[11:0];
  endfunction

  // sums
  function automatic longint partial_sum(bf_config_t c, int unsigned seed, int p, int l, int k, longint n0);
    longint sum;
    int e;
    int t;
    sum = 0;
    for (int i = 0; i < PARTITION_ELEMENTS; i++) begin
      e = PARTITION_ELEMENTS * p + i;
      t = sample_index(c, e, l, k);
      sum = sum + longint'(c.w[e]) * longint'(adc_sample(seed, e, n0 + longint'(t)));
    end
    return sum;
  endfunction

  function automatic logic [31:0] east_word(bf_config_t c, int unsigned seed, int l, int k, longint n0);
    longint y;
    longint sample;
    logic [31:0] word;
    y = 0;
    for (int p = 0; p < 4; p++) begin
      y = y + partial_sum(c, seed, p, l, k, n0);
    end
    sample = (y + 256) >>> 9;
    word[31:29] = l[2:0];
    word[28:20] = k[8:0];
    word[19:0] = sample[19:0];
    return word;
  endfunction

  // geometries
  function automatic int round_real(real value);
    return int'($floor(value + 0.5));
  endfunction

  // largest first depth whose last group ends at or before the last index
  function automatic int last_depth_search(bf_config_t c);
    int low;
    int high;
    int middle;
    low = 1;
    high = 8191 - (4 * c.groups - 1) * c.step;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      c.first_depth = middle;
      if (last_sample_index(c) <= LAST_INDEX) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  function automatic bf_config_t spiral_config(int lanes, int step);
    bf_config_t c;
    real pi;
    real golden;
    real radius;
    real angle;
    real sx;
    real sy;
    real norm;
    int l;
    int r;
    pi = 3.14159265358979323846;
    golden = pi * (3.0 - $sqrt(5.0));
    c.lanes = lanes;
    c.aperture = 0;
    for (int n = 0; n < ARRAY_ELEMENTS; n++) begin
      radius = 162.0 * $sqrt((n + 0.5) / 128.0);
      angle = n * golden;
      c.x[n] = round_real(radius * $cos(angle));
      c.y[n] = round_real(radius * $sin(angle));
      r = int'(isqrt(c.x[n] * c.x[n] + c.y[n] * c.y[n]));
      if (r + 1 > c.aperture) begin
        c.aperture = r + 1;
      end
    end

    // density taper on radius, edge at the aperture bound
    for (int n = 0; n < ARRAY_ELEMENTS; n++) begin
      radius = $sqrt(real'(c.x[n] * c.x[n] + c.y[n] * c.y[n]));
      c.w[n] = round_real(1023.0 * (0.54 + 0.46 * $cos(pi * radius / c.aperture)));
    end

    // lines
    for (int i = 0; i < MAX_LINES; i++) begin
      c.ux[i] = 0;
      c.uy[i] = 0;
      c.uz[i] = 65535;
    end
    for (int iy = 0; iy < 2; iy++) begin
      for (int ix = 0; ix < lanes; ix++) begin
        l = ix + lanes * iy;
        sx = $sin((ix - (lanes - 1) / 2.0) * pi / 180.0);
        sy = $sin((iy - 0.5) * pi / 180.0);
        c.ux[l] = round_real(16384.0 * sx);
        c.uy[l] = round_real(16384.0 * sy);
        norm = 1.0 - (c.ux[l] / 16384.0) ** 2 - (c.uy[l] / 16384.0) ** 2;
        c.uz[l] = round_real(65536.0 * $sqrt(norm));
        if (c.uz[l] > 65535) begin
          c.uz[l] = 65535;
        end
      end
    end

    c.step = step;
    c.groups = 80;
    c.vsource = 325;
    c.first_depth = last_depth_search(c);
    return c;
  endfunction

  function automatic bf_config_t workload_config(int lanes);
    return spiral_config(lanes, 15);
  endfunction

  function automatic bf_config_t tight_config(int lanes);
    return spiral_config(lanes, 12);
  endfunction

  // register images
  function automatic logic [31:0] element_word(bf_config_t c, int e);
    logic [31:0] word;
    word = '0;
    word[8:0] = c.x[e][8:0];
    word[17:9] = c.y[e][8:0];
    word[27:18] = c.w[e][9:0];
    return word;
  endfunction

  function automatic logic [31:0] line_xy_word(bf_config_t c, int l);
    logic [31:0] word;
    word = '0;
    word[11:0] = c.ux[l][11:0];
    word[27:16] = c.uy[l][11:0];
    return word;
  endfunction

endpackage
