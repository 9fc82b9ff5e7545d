module model_selftest;
  import bf_model_pkg::*;

  int failures;
  int checks;

  function automatic bit root_ok(longint n, longint r);
    longint unsigned square;
    longint unsigned next;
    if (n <= 0) begin
      return r == 0;
    end
    if (r < 0 || r > 64'd3037000499) begin
      return 0;
    end
    square = longint'(r) * longint'(r);
    next = longint'(r + 1) * longint'(r + 1);
    return square <= longint'(n) && next > longint'(n);
  endfunction

  function automatic int search_step(longint base, longint budget, int width);
    longint j;
    longint trial;
    j = 0;
    for (int b = width - 1; b >= 0; b--) begin
      trial = j + (longint'(1) << b);
      if (2 * trial * base + trial * trial <= budget) begin
        j = trial;
      end
    end
    return int'(j);
  endfunction

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 10) begin
        $display("model_selftest mismatch: %s", what);
      end
    end
  endtask

  // isqrt against its definition
  task automatic check_isqrt();
    longint n;
    longint k;
    longint unsigned z;
    int offset;
    check(isqrt(0) == 0, "isqrt(0)");
    check(isqrt(1) == 1, "isqrt(1)");
    check(isqrt(3) == 1, "isqrt(3)");
    check(isqrt(4) == 2, "isqrt(4)");
    check(isqrt(64'h7FFF_FFFF_FFFF_FFFF) == 64'd3037000499, "isqrt(2^63 - 1)");
    for (int i = 0; i < 4000; i++) begin
      offset = i % 7;
      k = longint'(i) * longint'(759250) + longint'(offset);
      if (k > 64'd3037000499) begin
        k = 64'd3037000499;
      end
      for (int m = -1; m <= 1; m++) begin
        n = k * k + longint'(m);
        check(root_ok(n, isqrt(n)), $sformatf("isqrt(%0d) = %0d", n, isqrt(n)));
      end
    end
    z = 64'h0123_4567_89AB_CDEF;
    for (int i = 0; i < 20000; i++) begin
      z = z ^ (z << 13);
      z = z ^ (z >> 7);
      z = z ^ (z << 17);
      n = longint'(z >> (i % 63 + 1));
      check(root_ok(n, isqrt(n)), $sformatf("isqrt(%0d) = %0d", n, isqrt(n)));
    end
  endtask

  // incremental search against the direct receive distance
  task automatic check_engine(bf_config_t c, string name);
    longint root;
    longint residue;
    longint budget;
    longint d;
    longint a;
    longint s;
    longint direct;
    longint previous;
    int j;
    int jlast;
    int width;
    int k;
    s = longint'(c.step);
    for (int e = 0; e < ARRAY_ELEMENTS; e++) begin
      for (int l = 0; l < 2 * c.lanes; l++) begin
        a = longint'(projection(c, e, l));
        root = 0;
        residue = 0;
        previous = 0;
        for (int g = 0; g < c.groups; g++) begin
          budget = residue;
          width = (g == 0) ? 14 : 6;
          jlast = 0;
          for (int i = 1; i <= 4; i++) begin
            k = 4 * g + i - 1;
            if (g == 0) begin
              budget = rx_square(c, e, l, k);
            end else begin
              d = longint'(depth(c, k - 1));
              budget = budget + 2 * s * (d - a) + s * s;
            end
            j = search_step(root, budget, width);
            direct = longint'(rx_distance(c, e, l, k));
            check(root + longint'(j) == direct,
                  $sformatf("%s e %0d l %0d k %0d: search %0d, isqrt %0d", name, e, l, k, root + longint'(j), direct));
            check(rx_square(c, e, l, k) < (longint'(1) << 27), $sformatf("%s D width at e %0d l %0d k %0d", name, e, l, k));
            if (k > 0) begin
              check(direct >= previous && direct - previous <= s,
                    $sformatf("%s R step at e %0d l %0d k %0d", name, e, l, k));
            end
            check(sample_index(c, e, l, k) < (1 << 14), $sformatf("%s t width at e %0d l %0d k %0d", name, e, l, k));
            previous = direct;
            jlast = j;
          end
          residue = budget - 2 * longint'(jlast) * root - longint'(jlast) * longint'(jlast);
          root = root + longint'(jlast);
          check(residue >= 0 && residue <= 2 * root && residue < (1 << 15),
                $sformatf("%s state e %0d l %0d g %0d: R %0d e %0d", name, e, l, g, root, residue));
        end
      end
    end
  endtask

  // every sample of a group written two periods before its release
  task automatic check_release(bf_config_t c, string name);
    int released;
    int k;
    int d;
    for (int g = 0; g < c.groups; g++) begin
      released = release_period(c, g);
      d = depth(c, 4 * g + 3);
      for (int e = 0; e < ARRAY_ELEMENTS; e++) begin
        for (int l = 0; l < 2 * c.lanes; l++) begin
          check(rx_distance(c, e, l, 4 * g + 3) <= d + release_margin(c, g),
                $sformatf("%s margin at e %0d l %0d g %0d", name, e, l, g));
          for (int i = 0; i < 4; i++) begin
            k = 4 * g + i;
            check(sample_index(c, e, l, k) + 2 <= released,
                  $sformatf("%s release of g %0d at %0d before t %0d of e %0d l %0d", name, g, released, sample_index(c, e, l, k), e, l));
          end
        end
      end
    end
  endtask

  task automatic check_geometry(bf_config_t c, string name, int step);
    logic [31:0] word;
    check(c.step == step && c.groups == 80 && c.vsource == 325, $sformatf("%s fields", name));
    check(c.first_depth >= 128, $sformatf("%s first depth %0d", name, c.first_depth));
    check(last_sample_index(c) == LAST_INDEX, $sformatf("%s last index %0d", name, last_sample_index(c)));
    check(c.first_depth + (4 * c.groups - 1) * c.step <= 8191, $sformatf("%s depth range", name));
    for (int e = 0; e < ARRAY_ELEMENTS; e++) begin
      check(int'(isqrt(c.x[e] * c.x[e] + c.y[e] * c.y[e])) + 1 <= c.aperture, $sformatf("%s aperture at %0d", name, e));
      check(c.w[e] >= 0 && c.w[e] < 1024, $sformatf("%s weight at %0d", name, e));
      word = element_word(c, e);
      check(int'($signed(word[8:0])) == c.x[e] && int'($signed(word[17:9])) == c.y[e] && int'(word[27:18]) == c.w[e],
            $sformatf("%s element word %0d", name, e));
    end
    for (int l = 0; l < 2 * c.lanes; l++) begin
      check(c.ux[l] >= -2047 && c.ux[l] <= 2047 && c.uy[l] >= -2047 && c.uy[l] <= 2047, $sformatf("%s direction %0d", name, l));
      word = line_xy_word(c, l);
      check(int'($signed(word[11:0])) == c.ux[l] && int'($signed(word[27:16])) == c.uy[l], $sformatf("%s line word %0d", name, l));
    end
  endtask

  task automatic check_source();
    int low;
    int high;
    int value;
    low = 0;
    high = 0;
    for (int e = 0; e < ARRAY_ELEMENTS; e++) begin
      for (int n = 0; n < 200; n++) begin
        value = int'(adc_sample(32'd7, e, longint'(n)));
        low = (value < low) ? value : low;
        high = (value > high) ? value : high;
        check(adc_sample(32'd7, e, longint'(n)) == adc_sample(32'd7, e, longint'(n)), "source repeats");
      end
    end
    check(low == -2048 && high == 2047, $sformatf("source range %0d to %0d", low, high));
  endtask

  initial begin
    bf_config_t workload;
    bf_config_t tight;
    failures = 0;
    checks = 0;
    workload = workload_config(4);
    tight = tight_config(4);

    check_isqrt();
    check_source();
    check_geometry(workload, "workload", 15);
    check_geometry(tight, "tight", 12);
    check_engine(workload, "workload");
    check_engine(tight, "tight");
    check_release(workload, "workload");
    check_release(tight, "tight");

    if (failures == 0) begin
      $display("model_selftest PASS (%0d checks)", checks);
    end else begin
      $display("model_selftest FAIL (%0d of %0d checks)", failures, checks);
      $fatal(1, "model_selftest failed");
    end
    $finish;
  end

endmodule
