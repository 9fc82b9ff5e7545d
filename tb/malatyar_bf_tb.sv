`timescale 1ns/1ps

module malatyar_bf_tb;

  import bf_model_pkg::*;
  import bf_tb_pkg::*;

  // run settings
  real period_ns = 6.667;
  string test_name = "workload";
  int unsigned seed = 1;
  string valid_text = "";
  longint watchdog_cycles = 200000;
  int error_limit = 25;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  wire [1:0] test_phase;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;
  logic [95:0] adc0_data = '0;
  logic [95:0] adc1_data = '0;
  logic [95:0] adc2_data = '0;
  logic [95:0] adc3_data = '0;
  logic adc_valid = 1'b0;
  logic tx_strobe = 1'b0;
  wire [31:0] bf_data;
  wire bf_valid;
  wire axi_aclk;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  malatyar_bf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_phase    (test_phase),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .adc0_data     (adc0_data),
    .adc1_data     (adc1_data),
    .adc2_data     (adc2_data),
    .adc3_data     (adc3_data),
    .adc0_valid    (adc_valid),
    .adc1_valid    (adc_valid),
    .adc2_valid    (adc_valid),
    .adc3_valid    (adc_valid),
    .tx_strobe     (tx_strobe),
    .bf_data       (bf_data),
    .bf_valid      (bf_valid)
  );

  // in capture mode clk follows test_clk, so that the bench keeps time with the core
  bit clock_from_test = 1'b0;
  // in shift mode clk stands low, as on the tester
  bit clock_held = 1'b0;

  // results
  int checks = 0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void error(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 25 || errors <= error_limit) begin
      $display("error at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      error(text);
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      report_phases();
      $display("%0d checks, %0d errors, %0d words checked", checks, errors, words_checked);
      if (errors == 0 && checks > 0) begin
        $display("BENCH PASS");
      end else if (errors == 0) begin
        $display("BENCH FAIL no check ran");
      end else begin
        $display("BENCH FAIL %s", first_error);
      end
      $finish(0);
    end
  endtask

  // counters
  longint cycle = 0;
  longint axi_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge axi_aclk) begin
    axi_cycle <= axi_cycle + 1;
  end

  // register mirror
  int lanes = 4;
  int lines = 8;
  logic [31:0] mirror [1024];
  bit core_in_reset = 1'b1;
  bit seen_core_reset = 1'b0;

  function automatic int word_index(logic [11:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic bit mapped(logic [11:0] address);
    int index;
    index = word_index(address);
    return index <= 9 || (index >= 16 && index < 16 + 2 * lines) || (index >= 128 && index < 256);
  endfunction

  function automatic bit read_only(logic [11:0] address);
    int index;
    index = word_index(address);
    return index == 0 || index == 3 || index == 9;
  endfunction

  function automatic logic [31:0] write_mask(logic [11:0] address);
    int index;
    index = word_index(address);
    if (index == 1) return 32'h0000_0001;
    if (index == 4) return 32'h0000_007F;
    if (index == 5) return 32'h0000_3FFF;
    if (index == 6) return 32'h0000_000F;
    if (index == 7) return 32'h0000_03FF;
    if (index == 8) return 32'h0000_01FF;
    if (index >= 16 && index < 16 + 2 * lines) begin
      return (index % 2 == 0) ? 32'h0FFF_0FFF : 32'h0000_FFFF;
    end
    if (index >= 128 && index < 256) return 32'h0FFF_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h4D42, 8'h01, 4'h0, 4'(lanes)};
  endfunction

  function automatic void mirror_reset();
    for (int i = 0; i < 1024; i++) begin
      mirror[i] = '0;
    end
    mirror[4] = 32'd80;
    mirror[5] = 32'd256;
    mirror[6] = 32'd15;
    mirror[8] = 32'd255;
    for (int l = 0; l < MAX_LINES; l++) begin
      mirror[16 + 2 * l + 1] = 32'h0000_FFFF;
    end
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobe_bits);
    return {{8{strobe_bits[3]}}, {8{strobe_bits[2]}}, {8{strobe_bits[1]}}, {8{strobe_bits[0]}}};
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe_bits);
    logic [31:0] mask;
    int index;
    index = word_index(address);
    mask = write_mask(address) & byte_mask(strobe_bits);
    mirror[index] = (mirror[index] & ~mask) | (data & mask);
  endfunction

  // the value a read must return, for every register whose content the bench knows
  function automatic logic [31:0] expected_read(logic [11:0] address);
    int index;
    index = word_index(address);
    if (!mapped(address)) return 32'h0;
    if (index == 0) return id_value();
    if (index == 3) return 32'h0;
    if (index == 9) return 32'(strobes_since_reset);
    if (index >= 128) return 32'h0;
    return mirror[index] & write_mask(address);
  endfunction

  function automatic bit mirror_enable();
    return mirror[1][0];
  endfunction

  function automatic bf_config_t snapshot();
    bf_config_t c;
    logic [31:0] word;
    c.lanes = lanes;
    for (int e = 0; e < 128; e++) begin
      word = mirror[128 + e];
      c.x[e] = $signed(word[8:0]);
      c.y[e] = $signed(word[17:9]);
      c.w[e] = int'(word[27:18]);
    end
    for (int l = 0; l < MAX_LINES; l++) begin
      if (l < lines) begin
        word = mirror[16 + 2 * l];
        c.ux[l] = $signed(word[11:0]);
        c.uy[l] = $signed(word[27:16]);
        c.uz[l] = int'(mirror[16 + 2 * l + 1][15:0]);
      end else begin
        c.ux[l] = 0;
        c.uy[l] = 0;
        c.uz[l] = 65535;
      end
    end
    c.groups = int'(mirror[4][6:0]);
    c.first_depth = int'(mirror[5][13:0]);
    c.step = int'(mirror[6][3:0]);
    c.vsource = int'(mirror[7][9:0]);
    c.aperture = int'(mirror[8][8:0]);
    return c;
  endfunction

  function automatic bit same_config(bf_config_t a, bf_config_t b);
    bit same;
    same = a.groups == b.groups && a.first_depth == b.first_depth && a.step == b.step &&
           a.vsource == b.vsource && a.aperture == b.aperture;
    for (int e = 0; e < 128; e++) begin
      same = same && a.x[e] == b.x[e] && a.y[e] == b.y[e] && a.w[e] == b.w[e];
    end
    for (int l = 0; l < 2 * a.lanes; l++) begin
      same = same && a.ux[l] == b.ux[l] && a.uy[l] == b.uy[l] && a.uz[l] == b.uz[l];
    end
    return same;
  endfunction

  // west source
  logic [5:0] pattern = 6'b001111;
  bit random_patterns = 1'b0;
  longint sample_period = -1;
  longint source_origin = 0;
  int slot = 5;
  int beat = 0;
  longint next_strobe = -1;
  longint strobe_spacing = 0;
  int bad_strobe = 0;
  // the clk edge, counted as in cycle, that takes a strobe with no valid
  longint idle_strobe_cycle = -1;
  int strobe_total = 0;
  int strobes_since_reset = 0;
  longint last_strobe_cycle = -1000000;
  // the first strobe after a core reset starts the history position h from 0
  longint history_origin = 0;
  longint strobe_periods [$];
  real strobe_times [$];
  longint words_at_strobe [$];

  function automatic logic [5:0] period_pattern(longint n);
    logic [63:0] mix;
    mix = (64'(n) + 64'(seed) * 64'h9E37_79B9) * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 29);
    return pattern_from_index(int'(mix[35:32]) + int'(mix[43:40]));
  endfunction

  function automatic logic [95:0] bus_word(int bus, int beat_index, longint n, int unsigned salt);
    logic [95:0] word;
    logic signed [11:0] value;
    for (int i = 0; i < 8; i++) begin
      value = adc_sample(seed ^ salt, 32 * bus + 8 * beat_index + i, n - source_origin);
      word[12 * i +: 12] = value;
    end
    return word;
  endfunction

  task automatic drive_west();
    slot = (slot == 5) ? 0 : slot + 1;
    if (slot == 0) begin
      sample_period++;
      beat = 0;
      if (random_patterns) begin
        pattern = period_pattern(sample_period);
      end
    end
    tx_strobe = 1'b0;
    adc_valid = pattern[slot];
    if (pattern[slot]) begin
      adc0_data = bus_word(0, beat, sample_period, 0);
      adc1_data = bus_word(1, beat, sample_period, 0);
      adc2_data = bus_word(2, beat, sample_period, 0);
      adc3_data = bus_word(3, beat, sample_period, 0);
      if (beat == 0 && sample_period == next_strobe) begin
        tx_strobe = 1'b1;
        strobe_event();
      end else if (bad_strobe == 1 && beat == 2) begin
        tx_strobe = 1'b1;
        bad_strobe = 0;
        stray_strobe();
      end
      beat++;
    end else begin
      adc0_data = bus_word(0, 3, sample_period, 32'h5A5A_0001);
      adc1_data = bus_word(1, 3, sample_period, 32'h5A5A_0001);
      adc2_data = bus_word(2, 3, sample_period, 32'h5A5A_0001);
      adc3_data = bus_word(3, 3, sample_period, 32'h5A5A_0001);
      if (bad_strobe == 2 || cycle + 1 == idle_strobe_cycle) begin
        tx_strobe = 1'b1;
        bad_strobe = 0;
        stray_strobe();
      end
    end
  endtask

  // east checker
  typedef struct {
    bf_config_t setup;
    longint base;
    longint origin;
    longint strobe_cycle;
    int strobe;
    int group;
    int position;
    int words;
    int bad_words;
    bit valid;
  } interval_t;

  interval_t pending [$];

  // east words stamped with the rising edges since their interval's strobe
  typedef struct {
    longint stamp;
    logic [31:0] word;
  } stamped_t;

  bit stamping = 1'b0;
  stamped_t stamped [$];

  bit allow_drop = 1'b0;
  bit overrun_allowed = 1'b0;
  int late_words = 0;
  // an invalid configuration gives wrong sums, so while this is set its words are held to their tags
  bit tags_only = 1'b0;
  int wrong_sums = 0;
  longint group_cycles [$];
  longint words_total = 0;
  longint words_checked = 0;
  int intervals_formed = 0;
  int intervals_done = 0;
  int intervals_dropped = 0;
  int intervals_flushed = 0;
  logic [31:0] last_bf_data = '0;
  // the age of the oldest sample of any exact word, in periods, while track_age is set
  bit track_age = 1'b0;
  longint oldest_age = 0;

  function automatic void strobe_event();
    interval_t interval;
    strobe_total++;
    strobe_periods.push_back(sample_period);
    strobe_times.push_back($realtime);
    words_at_strobe.push_back(words_total);
    last_strobe_cycle = cycle;
    if (!core_in_reset) begin
      strobes_since_reset++;
      if (strobes_since_reset == 1) begin
        history_origin = sample_period;
      end
      if (mirror_enable()) begin
        interval.setup = snapshot();
        interval.base = sample_period;
        interval.origin = source_origin;
        interval.strobe_cycle = cycle;
        interval.strobe = strobe_total - 1;
        interval.group = 0;
        interval.position = 0;
        interval.words = 0;
        interval.bad_words = 0;
        interval.valid = valid_config(interval.setup);
        pending.push_back(interval);
        intervals_formed++;
      end
    end
    next_strobe = (strobe_spacing > 0) ? sample_period + strobe_spacing : -1;
  endfunction

  // a strobe off beat 0 or with no valid: INTERVALS counts it, and the bench forms no interval from it
  function automatic void stray_strobe();
    last_strobe_cycle = cycle;
    if (!core_in_reset) begin
      strobes_since_reset++;
    end
  endfunction

  function automatic bit drop_allowed(interval_t interval);
    return allow_drop && (strobe_total - 1 - interval.strobe >= 2);
  endfunction

  function automatic void take_word(logic [31:0] word);
    logic [31:0] expected;
    int l;
    int k;
    bit done;
    words_total++;
    done = 1'b0;
    while (!done) begin
      if (pending.size() == 0) begin
        error($sformatf("extra east word %h: no interval is pending", word));
        done = 1'b1;
      end else begin
        l = pending[0].position / 4;
        k = 4 * pending[0].group + pending[0].position % 4;
        expected = east_word(pending[0].setup, seed, l, k, pending[0].base - pending[0].origin);
        if (word == expected) begin
          words_checked++;
          checks++;
          if (track_age && oldest_sample(pending[0], l, k) > oldest_age) begin
            oldest_age = oldest_sample(pending[0], l, k);
          end
          advance_word(word);
          done = 1'b1;
        end else if (word[31:20] == expected[31:20] && oldest_sample(pending[0], l, k) >= 191) begin
          if (late_words < 3) begin
            note($sformatf("late word %h, model %h (line %0d focal %0d): a sample may have been overwritten",
                           word, expected, l, k));
          end
          words_checked++;
          checks++;
          late_words++;
          pending[0].bad_words++;
          advance_word(word);
          done = 1'b1;
        end else if (tags_only && !pending[0].valid && word[31:20] == expected[31:20]) begin
          words_checked++;
          checks++;
          wrong_sums++;
          advance_word(word);
          done = 1'b1;
        end else if (pending[0].position == 0 && drop_allowed(pending[0])) begin
          note($sformatf("interval of strobe %0d dropped after %0d of %0d groups",
                         pending[0].strobe, pending[0].group, pending[0].setup.groups));
          intervals_dropped++;
          void'(pending.pop_front());
        end else begin
          error($sformatf("east word %h, expected %h (line %0d focal %0d of the interval of strobe %0d, oldest sample %0d periods old)",
                          word, expected, l, k, pending[0].strobe, oldest_sample(pending[0], l, k)));
          advance_word(word);
          done = 1'b1;
        end
      end
    end
  endfunction

  // age of the oldest sample of a word when the word leaves: below 191 no read can have met an overwritten sample
  function automatic longint oldest_sample(interval_t interval, int l, int k);
    longint oldest;
    longint age;
    oldest = 0;
    for (int e = 0; e < 128; e++) begin
      age = sample_period - (interval.base + longint'(sample_index(interval.setup, e, l, k)));
      if (age > oldest) begin
        oldest = age;
      end
    end
    return oldest;
  endfunction

  function automatic void advance_word(logic [31:0] word);
    if (stamping) begin
      stamped.push_back('{cycle - pending[0].strobe_cycle, word});
    end
    pending[0].words++;
    pending[0].position++;
    if (pending[0].position == 4 * lines) begin
      pending[0].position = 0;
      pending[0].group++;
      group_cycles.push_back(cycle);
      if (pending[0].group == pending[0].setup.groups) begin
        if (pending[0].bad_words > 0) begin
          note($sformatf("interval of strobe %0d: %0d of %0d words late", pending[0].strobe, pending[0].bad_words,
                         pending[0].words));
        end
        intervals_done++;
        void'(pending.pop_front());
      end
    end
  endfunction

  logic previous_rst_n = 1'b0;

  task automatic watch_east();
    if (!rst_n) begin
      if (seen_core_reset && !previous_rst_n) begin
        check(!bf_valid, "bf_valid high while rst_n is low");
      end
    end else if (seen_core_reset) begin
      if (bf_valid) begin
        take_word(bf_data);
      end else if (bf_data !== last_bf_data) begin
        error($sformatf("bf_data changed from %h to %h while bf_valid was low", last_bf_data, bf_data));
      end
    end
    last_bf_data = bf_data;
    previous_rst_n = rst_n;
  endtask

  // static outputs
  bit bist_expected_low = 1'b1;

  task automatic watch_static();
    if (seen_core_reset && rst_n) begin
      if (scan_out !== 36'h0 || test_phase !== 2'b00) begin
        error($sformatf("scan_out %h test_phase %b while test_mode is low", scan_out, test_phase));
      end
      if (bist_expected_low && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
        error($sformatf("bist_done %b bist_fail %b with no BIST run", bist_done, bist_fail));
      end
    end
  endtask

  always @(negedge clk) begin
    if (!test_mode || clock_from_test) begin
      watch_east();
    end
    if (!test_mode) begin
      watch_static();
    end
    drive_west();
  end

  // axi monitor
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit axi_seen_reset = 1'b0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  logic previous_awready = 1'b0;
  logic previous_arready = 1'b0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;

  always @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      axi_low_edges <= axi_low_edges + 1;
      axi_high_edges <= 0;
    end else begin
      axi_high_edges <= axi_high_edges + 1;
      axi_low_edges <= 0;
    end
  end

  always @(negedge axi_aclk) begin
    if (!axi_aresetn) begin
      if (axi_low_edges >= 3) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
          error("AXI outputs not at their reset values three cycles into the AXI reset");
        end
        axi_seen_reset = 1'b1;
      end
      write_open = 1'b0;
      read_open = 1'b0;
    end else if (axi_seen_reset && axi_high_edges <= 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        error("AXI slave active before its reset synchronizer released");
      end
    end else if (axi_seen_reset) begin
      if (s_axi_awready !== s_axi_wready) begin
        error("s_axi_awready and s_axi_wready differ");
      end
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
        error("write address or data taken without both valids");
      end
      if (previous_awready && s_axi_awready) begin
        error("s_axi_awready high for two cycles");
      end
      if (previous_arready && s_axi_arready) begin
        error("s_axi_arready high for two cycles");
      end
      if ((write_open || read_open) && (s_axi_awready || s_axi_arready)) begin
        error("a transfer was taken before the previous response handshake");
      end
      if (s_axi_bvalid && !write_open) begin
        error("s_axi_bvalid with no write outstanding");
      end
      if (s_axi_rvalid && !read_open) begin
        error("s_axi_rvalid with no read outstanding");
      end
      if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp !== previous_bresp)) begin
        error("write response changed before its handshake");
      end
      if (previous_rvalid && !previous_rready &&
          (!s_axi_rvalid || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata)) begin
        error("read response changed before its handshake");
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_open = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_open = 1'b0;
      end
      if (s_axi_awready && s_axi_awvalid && s_axi_wvalid) begin
        write_open = 1'b1;
      end
      if (s_axi_arready && s_axi_arvalid) begin
        read_open = 1'b1;
      end
    end
    previous_awready = s_axi_awready;
    previous_arready = s_axi_arready;
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;
  end

  // axi master
  int ready_delay_max = 0;
  longint write_taken_cycle = 0;
  longint write_taken_clk = 0;
  longint write_response_cycle = 0;
  longint read_taken_cycle = 0;
  longint read_taken_clk = 0;
  bit master_blind = 1'b0;

  function automatic void drop_write();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endfunction

  function automatic void drop_read();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // called at a falling edge of axi_aclk
  task automatic write_phases(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                              output logic [1:0] response, output bit completed);
    int waited;
    int delay;
    completed = 1'b0;
    response = 2'b11;
    if (!axi_aresetn && !master_blind) begin
      return;
    end
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom);
    s_axi_wdata = data;
    s_axi_wstrb = strobe_bits;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!(s_axi_awready && s_axi_wready)) begin
      @(negedge axi_aclk);
      if (!axi_aresetn) begin
        drop_write();
        return;
      end
      waited++;
      if (waited > 100) begin
        error($sformatf("write of %h not taken", address));
        drop_write();
        return;
      end
    end
    write_taken_cycle = axi_cycle + 1;
    // axi_aclk falls with clk, and its next rising edge is the second clk edge from here
    write_taken_clk = cycle + 2;
    delay = (ready_delay_max > 0) ? $urandom_range(ready_delay_max, 0) : 0;
    @(negedge axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    if (delay == 0) begin
      s_axi_bready = 1'b1;
    end
    waited = 0;
    while (!s_axi_bvalid) begin
      @(negedge axi_aclk);
      if (!axi_aresetn) begin
        drop_write();
        return;
      end
      waited++;
      if (waited > 100) begin
        error($sformatf("no write response for %h", address));
        drop_write();
        return;
      end
    end
    if (waited > 4) begin
      error($sformatf("write response %0d cycles after the handshake", waited));
    end
    repeat (delay) begin
      @(negedge axi_aclk);
      if (!axi_aresetn) begin
        drop_write();
        return;
      end
    end
    s_axi_bready = 1'b1;
    response = s_axi_bresp;
    write_response_cycle = axi_cycle + 1;
    @(negedge axi_aclk);
    s_axi_bready = 1'b0;
    completed = 1'b1;
  endtask

  task automatic read_phases(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit completed);
    int waited;
    int delay;
    completed = 1'b0;
    response = 2'b11;
    data = 32'hDEAD_BEEF;
    if (!axi_aresetn && !master_blind) begin
      return;
    end
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom);
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (!s_axi_arready) begin
      @(negedge axi_aclk);
      if (!axi_aresetn) begin
        drop_read();
        return;
      end
      waited++;
      if (waited > 100) begin
        error($sformatf("read of %h not taken", address));
        drop_read();
        return;
      end
    end
    read_taken_cycle = axi_cycle + 1;
    delay = (ready_delay_max > 0) ? $urandom_range(ready_delay_max, 0) : 0;
    @(negedge axi_aclk);
    // taken from the edge itself, since the low phase after a core reset can be stretched
    read_taken_clk = cycle;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    if (delay == 0) begin
      s_axi_rready = 1'b1;
    end
    waited = 0;
    while (!s_axi_rvalid) begin
      @(negedge axi_aclk);
      if (!axi_aresetn) begin
        drop_read();
        return;
      end
      waited++;
      if (waited > 100) begin
        error($sformatf("no read response for %h", address));
        drop_read();
        return;
      end
    end
    if (waited > 4) begin
      error($sformatf("read response %0d cycles after the handshake", waited));
    end
    repeat (delay) begin
      @(negedge axi_aclk);
      if (!axi_aresetn) begin
        drop_read();
        return;
      end
    end
    s_axi_rready = 1'b1;
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_aclk);
    s_axi_rready = 1'b0;
    completed = 1'b1;
  endtask

  // transfers of the test sequence run in one server process, so that its tasks are expanded once
  localparam int KIND_WRITE = 0;
  localparam int KIND_CHECK = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_RAW_WRITE = 3;
  localparam int KIND_RAW_READ = 4;

  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe_bits;
    logic [1:0] expected;
  } axi_request_t;

  axi_request_t axi_queue [$];
  int axi_requested = 0;
  int axi_answered = 0;
  logic [1:0] axi_response = '0;
  logic [31:0] axi_data = '0;
  bit axi_completed = 1'b0;

  initial begin : axi_server
    axi_request_t request;
    forever begin
      wait (axi_queue.size() > 0);
      request = axi_queue.pop_front();
      serve(request);
      axi_answered++;
    end
  end

  task automatic serve(axi_request_t request);
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    if (request.kind == KIND_WRITE) begin
      guard_strobe(60);
    end
    @(negedge axi_aclk);
    data = request.data;
    if (request.kind == KIND_WRITE || request.kind == KIND_RAW_WRITE) begin
      write_phases(request.address, request.data, request.strobe_bits, response, completed);
    end else begin
      read_phases(request.address, data, response, completed);
    end
    axi_response = response;
    axi_data = data;
    axi_completed = completed;
    if (request.kind == KIND_WRITE) begin
      check(completed, $sformatf("write of %h did not complete", request.address));
      check(response == request.expected, $sformatf("write of %h to %h: response %b, expected %b", request.data,
                                                    request.address, response, request.expected));
      if (completed && response == RESP_OKAY && mapped(request.address) && !read_only(request.address)) begin
        mirror_write(request.address, request.data, request.strobe_bits);
      end
    end else if (request.kind == KIND_CHECK) begin
      check(completed, $sformatf("read of %h did not complete", request.address));
      check(response == (mapped(request.address) ? RESP_OKAY : RESP_SLVERR),
            $sformatf("read of %h: response %b", request.address, response));
      check(data == expected_read(request.address), $sformatf("read of %h returned %h, expected %h",
                                                              request.address, data,
                                                              expected_read(request.address)));
    end else if (request.kind == KIND_READ) begin
      check(completed && response == RESP_OKAY, $sformatf("read of %h: response %b", request.address, response));
    end
  endtask

  task automatic axi_transfer(input int kind, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe_bits, input logic [1:0] expected);
    axi_request_t request;
    int ticket;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe_bits = strobe_bits;
    request.expected = expected;
    axi_queue.push_back(request);
    axi_requested++;
    ticket = axi_requested;
    wait (axi_answered >= ticket);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                           output logic [1:0] response, output bit completed);
    axi_transfer(KIND_RAW_WRITE, address, data, strobe_bits, RESP_OKAY);
    response = axi_response;
    completed = axi_completed;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    axi_transfer(KIND_RAW_READ, address, 32'h0, 4'h0, RESP_OKAY);
    data = axi_data;
    response = axi_response;
    completed = axi_completed;
  endtask

  // strobe guard: configuration writes stay clear of the strobe cycle
  function automatic bit strobe_near(int margin);
    longint to_next;
    if (cycle - last_strobe_cycle < 16) begin
      return 1'b1;
    end
    if (next_strobe < 0) begin
      return 1'b0;
    end
    to_next = (next_strobe - sample_period) * 6 - slot;
    return to_next < margin;
  endfunction

  task automatic guard_strobe(int margin);
    while (strobe_near(margin)) begin
      @(posedge clk);
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits = 4'hF,
                           input logic [1:0] expected = RESP_OKAY);
    axi_transfer(KIND_WRITE, address, data, strobe_bits, expected);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    axi_transfer(KIND_READ, address, 32'h0, 4'h0, RESP_OKAY);
    data = axi_data;
  endtask

  task automatic reg_check(input logic [11:0] address);
    axi_transfer(KIND_CHECK, address, 32'h0, 4'h0, RESP_OKAY);
  endtask

  task automatic check_all_registers_body();
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_BIST_RESULT);
    for (int index = 4; index <= 9; index++) begin
      reg_check(12'(4 * index));
    end
    for (int index = 16; index < 16 + 2 * lines; index++) begin
      reg_check(12'(4 * index));
    end
    reg_check(element_address(0));
    reg_check(element_address(127));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string text);
    logic [31:0] status;
    read_status(status);
    check((status & mask) == value, $sformatf("%s: STATUS %h, expected %h under mask %h", text, status,
                                              value, mask));
  endtask

  // common steps
  task automatic note_core_reset();
    core_in_reset = 1'b1;
    intervals_flushed += pending.size();
    pending.delete();
    mirror_reset();
    strobes_since_reset = 0;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    note_core_reset();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    seen_core_reset = 1'b1;
    core_in_reset = 1'b0;
    repeat (12) @(negedge clk);
    read_lanes();
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    lanes = int'(id[3:0]);
    lines = 2 * lanes;
    check(id[31:8] == 24'h4D4201 && id[7:4] == 4'h0, $sformatf("ID %h", id));
    check(lanes >= 2 && lanes <= 4, $sformatf("ID gives %0d lanes", lanes));
    if (lanes < 2 || lanes > 4) begin
      lanes = 4;
      lines = 8;
    end
  endtask

  task automatic configure_body(bf_config_t c, bit elements);
    bf_config_t image;
    if (elements) begin
      for (int e = 0; e < 128; e++) begin
        reg_write(element_address(e), element_word(c, e));
      end
    end
    for (int l = 0; l < lines; l++) begin
      reg_write(line_xy_address(l), line_xy_word(c, l));
      reg_write(line_z_address(l), 32'(c.uz[l]));
    end
    reg_write(ADDR_GROUPS, 32'(c.groups));
    reg_write(ADDR_FIRST_DEPTH, 32'(c.first_depth));
    reg_write(ADDR_FOCAL_STEP, 32'(c.step));
    reg_write(ADDR_VSOURCE, 32'(c.vsource));
    reg_write(ADDR_APERTURE, 32'(c.aperture));
    image = snapshot();
    if (elements) begin
      check(same_config(image, c), "register images of the model do not decode to its configuration");
    end
  endtask

  task automatic set_enable(bit enable);
    reg_write(ADDR_CTRL, {31'h0, enable});
  endtask

  task automatic strobe_after(longint periods);
    int count;
    count = strobe_total;
    strobe_spacing = 0;
    next_strobe = sample_period + ((periods < 2) ? 2 : periods);
    wait (strobe_total > count);
  endtask

  // the next strobe a span after the last one, or soon if that has passed
  task automatic strobe_following(longint span);
    strobe_after(strobe_periods[strobe_total - 1] + span - sample_period);
  endtask

  // periods from a strobe to the release of the configuration's last group, with margin
  function automatic longint interval_span(bf_config_t c);
    return longint'(release_period(c, c.groups - 1)) + 40;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_words_started();
    wait (pending.size() > 0 && pending[0].words > 0);
  endtask

  // waits until every pending interval is out, or judges what is left once the block is idle
  task automatic drain_body();
    longint limit_cycles;
    longint start;
    longint ready_period;
    logic [31:0] status;
    limit_cycles = 400000;
    start = cycle;
    ready_period = 0;
    foreach (pending[i]) begin
      if (!drop_allowed(pending[i]) && pending[i].base + interval_span(pending[i].setup) > ready_period) begin
        ready_period = pending[i].base + interval_span(pending[i].setup);
      end
    end
    wait (sample_period >= ready_period || pending.size() == 0);
    while (pending.size() > 0 && cycle - start < limit_cycles) begin
      wait_cycles(200);
      read_status(status);
      if (!status[STATUS_BUSY] && pending.size() > 0) begin
        wait_cycles(60);
        break;
      end
    end
    while (pending.size() > 0) begin
      if (drop_allowed(pending[0])) begin
        note($sformatf("interval of strobe %0d ended after %0d of %0d groups", pending[0].strobe,
                       pending[0].group, pending[0].setup.groups));
        check(pending[0].position == 0, "an interval stopped inside a group");
        intervals_dropped++;
      end else begin
        error($sformatf("missing east words: interval of strobe %0d stopped at group %0d word %0d of %0d groups",
                        pending[0].strobe, pending[0].group, pending[0].position, pending[0].setup.groups));
      end
      void'(pending.pop_front());
    end
    wait_cycles(20);
    expect_status(32'h1 << STATUS_BUSY, 32'h0, "idle after the last word");
  endtask

  task automatic final_checks_body();
    logic [31:0] status;
    read_status(status);
    check((status & 32'h0001_0030) == 32'h0, $sformatf("end of run: STATUS %h", status));
    if (late_words > 0) begin
      note($sformatf("%0d words read samples that may have been overwritten", late_words));
      check(status[3:0] != 4'h0, $sformatf("%0d late words but STATUS.OVERRUN is clear", late_words));
    end else if (!overrun_allowed) begin
      check(status[3:0] == 4'h0, $sformatf("STATUS.OVERRUN %b with no late group", status[3:0]));
    end
    reg_check(ADDR_BIST_RESULT);
    check(pending.size() == 0, "intervals still pending at the end");
    check(intervals_done + intervals_dropped + intervals_flushed == intervals_formed,
          $sformatf("%0d intervals formed, %0d complete, %0d cut short, %0d lost to resets", intervals_formed,
                    intervals_done, intervals_dropped, intervals_flushed));
  endtask

  // composite steps run in a helper process, for the same reason as the transfers
  localparam int STEP_CONFIGURE = 0;
  localparam int STEP_CONFIGURE_LINES = 1;
  localparam int STEP_DRAIN = 2;
  localparam int STEP_CHECK_REGISTERS = 3;
  localparam int STEP_FINAL = 4;

  int step_code = 0;
  bf_config_t step_setup;
  int steps_requested = 0;
  int steps_done = 0;

  initial begin : step_server
    forever begin
      wait (steps_requested > steps_done);
      case (step_code)
        STEP_CONFIGURE: configure_body(step_setup, 1'b1);
        STEP_CONFIGURE_LINES: configure_body(step_setup, 1'b0);
        STEP_DRAIN: drain_body();
        STEP_CHECK_REGISTERS: check_all_registers_body();
        default: final_checks_body();
      endcase
      steps_done++;
    end
  end

  task automatic run_step(int code);
    step_code = code;
    steps_requested++;
    wait (steps_done == steps_requested);
  endtask

  task automatic configure(bf_config_t c, bit elements = 1'b1);
    step_setup = c;
    run_step(elements ? STEP_CONFIGURE : STEP_CONFIGURE_LINES);
  endtask

  task automatic drain();
    run_step(STEP_DRAIN);
  endtask

  task automatic check_all_registers();
    run_step(STEP_CHECK_REGISTERS);
  endtask

  task automatic final_checks();
    run_step(STEP_FINAL);
  endtask

  // workload
  task automatic test_workload();
    bf_config_t c;
    int first;
    longint window [2];
    longint expected;
    power_on();
    c = workload_config(lanes);
    configure(c);
    set_enable(1'b1);
    first = strobe_total;
    strobe_spacing = 5000;
    next_strobe = sample_period + 10;
    wait (strobe_total == first + 3);
    wait_cycles(3000);
    set_enable(1'b0);
    wait (strobe_total == first + 4);
    strobe_spacing = 0;
    next_strobe = -1;
    drain();
    window[0] = words_at_strobe[first + 2] - words_at_strobe[first + 1];
    window[1] = words_at_strobe[first + 3] - words_at_strobe[first + 2];
    expected = 4 * lines * c.groups;
    note($sformatf("east words between strobes: %0d and %0d, %0d per interval formed", window[0], window[1],
                   expected));
    check(intervals_done == 3 && intervals_dropped == 0, "workload intervals incomplete");
    for (int i = 0; i < 2; i++) begin
      check(window[i] >= expected - 4 * lines && window[i] <= expected + 4 * lines,
            $sformatf("steady state gives %0d east words between strobes, expected %0d", window[i], expected));
    end
    final_checks();
    $display("FIGURE focal_points_per_interval %0d", window[1]);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE lane_issue_pct %0.2f", 100.0 * real'(window[1]) * 32.0 / (real'(lanes) * 30000.0));
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE steady_start_ns %0.1f", strobe_times[first + 1]);
    $display("FIGURE steady_end_ns %0.1f", strobe_times[first + 3]);
  endtask

  // tight geometry
  task automatic test_tight();
    bf_config_t c;
    int first;
    longint window;
    longint expected;
    overrun_allowed = 1'b1;
    power_on();
    c = tight_config(lanes);
    configure(c);
    set_enable(1'b1);
    first = strobe_total;
    strobe_spacing = 5000;
    next_strobe = sample_period + 10;
    wait (strobe_total == first + 2);
    wait_cycles(3000);
    set_enable(1'b0);
    wait (strobe_total == first + 3);
    strobe_spacing = 0;
    next_strobe = -1;
    drain();
    window = words_at_strobe[first + 2] - words_at_strobe[first + 1];
    expected = 4 * lines * c.groups;
    note($sformatf("tight geometry: %0d east words between strobes, %0d per interval, %0d late words", window,
                   expected, late_words));
    note($sformatf("groups 20 to 60 of the first interval took %0d cycles each on average",
                   (group_cycles[59] - group_cycles[19]) / 40));
    check(intervals_done == 2 && intervals_dropped == 0, "tight intervals incomplete");
    final_checks();
  endtask

  // bank collisions and merges
  task automatic test_collision();
    bf_config_t base;
    bf_config_t list [4];
    overrun_allowed = 1'b1;
    power_on();
    base = workload_config(lanes);
    list[0] = spread_config(base, 2);
    list[1] = merge_spread_config(base, 12);
    list[2] = pair_config(base, 2);
    list[3] = merge_config(base, 6);
    configure(list[0]);
    set_enable(1'b1);
    strobe_after(5);
    for (int i = 1; i < 4; i++) begin
      wait_words_started();
      configure(list[i], 1'b0);
      strobe_following(interval_span(list[i - 1]));
    end
    set_enable(1'b0);
    drain();
    note($sformatf("collision geometries: %0d late words", late_words));
    check(intervals_done == 4, $sformatf("%0d of 4 collision intervals complete", intervals_done));
    final_checks();
  endtask

  // overrun
  task automatic test_overrun();
    bf_config_t base;
    bf_config_t c;
    logic [31:0] status;
    power_on();
    base = workload_config(lanes);

    // strobes closer than the work
    allow_drop = 1'b1;
    configure(base);
    set_enable(1'b1);
    strobe_after(5);
    for (int i = 0; i < 3; i++) begin
      strobe_after(256);
    end
    reg_write(ADDR_GROUPS, 32'd1);
    strobe_after(256);
    strobe_after(256);
    set_enable(1'b0);
    drain();
    note($sformatf("%0d intervals dropped, %0d complete", intervals_dropped, intervals_done));
    check(intervals_dropped >= 4, "the long intervals were not all cut short");
    check(intervals_done == intervals_formed - intervals_dropped, "interval count");
    read_status(status);
    check(status[STATUS_SEQ_OVERRUN], $sformatf("STATUS.SEQ_OVERRUN not set, STATUS %h", status));
    check(status[3:0] == 4'h0, $sformatf("partition overrun with no late group, STATUS %h", status));
    reg_write(ADDR_STATUS, 32'h3F);
    expect_status(32'h3F, 32'h0, "STATUS after clearing");

    // lines whose x and y directions differ in sign
    release_signs();
    allow_drop = 1'b0;

    // groups released after some of their samples are overwritten
    late_reads();

    // groups released before some of their samples are written
    early_reads();
    early_read_window();

    // clean interval afterwards
    c = short_config(base, 6, 400);
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    check(intervals_done == intervals_formed - intervals_dropped, "interval count");
    final_checks();
  endtask

  // earliest and latest sample index of group g, on one line or, with line -1, on every line
  function automatic void group_samples(bf_config_t c, int g, int line, output int earliest, output int latest);
    int t;
    earliest = 1 << 20;
    latest = 0;
    for (int l = 0; l < lines; l++) begin
      if (line >= 0 && l != line) begin
        continue;
      end
      for (int k = 4 * g; k < 4 * g + 4; k++) begin
        for (int e = 0; e < 128; e++) begin
          t = sample_index(c, e, l, k);
          earliest = (t < earliest) ? t : earliest;
          latest = (t > latest) ? t : latest;
        end
      end
    end
  endfunction

  // every partition has read overwritten samples
  task automatic expect_late_reads(string name);
    logic [31:0] status;
    note($sformatf("%s: %0d words differ from the model", name, late_words));
    check(late_words > 0, $sformatf("%s: no word differs from the model", name));
    late_words = 0;
    read_status(status);
    check(status[3:0] == 4'hF, $sformatf("%s: STATUS.OVERRUN %b, expected 1111", name, status[3:0]));
    check(!status[STATUS_SEQ_OVERRUN], $sformatf("%s: STATUS.SEQ_OVERRUN set, STATUS %h", name, status));
    reg_write(ADDR_STATUS, 32'h3F);
    expect_status(32'h3F, 32'h0, $sformatf("%s: STATUS after clearing", name));
  endtask

  task automatic late_reads();
    bf_config_t deep;
    bf_config_t spread;
    bf_config_t steep;
    int earliest;
    int latest;
    int due;
    int done;
    int far_line;

    // A shallow interval behind a deep one waits for the deep one's last group, so its samples
    // are 200 to 300 periods old when it is released.
    deep = sunflower_config(lanes, 100.0);
    deep.aperture = 101;
    deep.first_depth = 210;
    deep.groups = 20;
    check(valid_config(deep), "deep geometry is not a valid configuration");
    due = release_period(deep, deep.groups - 1);
    deep.groups = 2;
    group_samples(deep, 0, -1, earliest, latest);
    note($sformatf("late interval: the first interval's last group is due at period %0d, when the second's group 0 samples are %0d to %0d periods old",
                   due, due - 914 - latest, due - 914 - earliest));
    deep.groups = 20;
    done = intervals_done;
    configure(deep);
    set_enable(1'b1);
    strobe_after(5);
    reg_write(ADDR_GROUPS, 32'd2);
    strobe_following(914);
    set_enable(1'b0);
    drain();
    check(intervals_done == done + 2, $sformatf("late interval: %0d of 2 intervals complete", intervals_done - done));
    expect_late_reads("late interval");

    // One line's transmit distance far below the others', so that its samples are far older than
    // the history when the release rule lets the group go.
    spread = sunflower_config(lanes, 5.0);
    spread.first_depth = 500;
    spread.groups = 2;
    spread.vsource = 1023;
    far_line = 1;
    spread.uz[far_line] = 0;
    check(valid_config(spread), "spread geometry is not a valid configuration");
    for (int g = 0; g < spread.groups; g++) begin
      group_samples(spread, g, far_line, earliest, latest);
      note($sformatf("spread: group %0d due at period %0d, line %0d samples %0d to %0d periods old", g,
                     release_period(spread, g), far_line, release_period(spread, g) - latest,
                     release_period(spread, g) - earliest));
    end
    done = intervals_done;
    configure(spread);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    check(intervals_done == done + 1, "spread: interval incomplete");
    expect_late_reads("spread");

    // The widest aperture at its least depth with the steepest lines: the margin for the one far
    // element holds the group until the samples of the central ones are older than the history.
    steep = sunflower_config(lanes, 2.0);
    steep.x[127] = -256;
    steep.y[127] = -256;
    steep.aperture = 363;
    steep.first_depth = 193;
    steep.groups = 1;
    steep.step = 13;
    for (int l = 0; l < MAX_LINES; l++) begin
      steep.ux[l] = 2047;
      steep.uy[l] = 2047;
      steep.uz[l] = 64505;
    end
    check(valid_config(steep), "steep geometry is not a valid configuration");
    group_samples(steep, 0, -1, earliest, latest);
    note($sformatf("steep: group 0 due at period %0d, samples %0d to %0d periods old", release_period(steep, 0),
                   release_period(steep, 0) - latest, release_period(steep, 0) - earliest));
    done = intervals_done;
    configure(steep);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    check(intervals_done == done + 1, "steep: interval incomplete");
    expect_late_reads("steep");

    // the spread geometry with every line alike reads no old sample and leaves STATUS.OVERRUN clear
    spread.uz[far_line] = 65535;
    done = intervals_done;
    configure(spread);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    check(intervals_done == done + 1, "spread with lines alike: interval incomplete");
    check(late_words == 0, $sformatf("%0d words of the spread geometry with lines alike differ from the model",
                                     late_words));
    expect_status(32'hF, 32'h0, "spread with lines alike");
  endtask

  // An aperture far below the outermost radius gives too small a release margin, so groups are
  // released before their outer samples are written. Every read is less than 64 periods ahead when
  // its request is formed, so only the check at the grant can see it.
  task automatic early_reads();
    bf_config_t c;
    int due;
    int newest;
    int lead;
    int most;
    int done;
    logic [31:0] status;
    c = outside_in_config(lanes, 150.0);
    c.aperture = 60;
    c.first_depth = 128;
    c.groups = 2;
    check(!valid_config(c), "early geometry is a valid configuration");
    most = 0;
    for (int g = 0; g < c.groups; g++) begin
      due = release_period(c, g);
      for (int p = 0; p < 4; p++) begin
        newest = 0;
        for (int l = 0; l < lines; l++) begin
          for (int k = 4 * g; k < 4 * g + 4; k++) begin
            for (int e = 32 * p; e < 32 * p + 32; e++) begin
              most = max_int(most, sample_index(c, e, l, k) - due);
            end
            newest = max_int(newest, sample_index(c, 32 * p, l, k));
          end
        end
        lead = newest - due;
        note($sformatf("early: group %0d due at period %0d, the last sample of partition %0d's first element %0d periods later",
                       g, due, p, lead));
        check(lead >= 8, $sformatf("early: group %0d of partition %0d reads only %0d periods ahead of its release", g, p,
                                   lead));
      end
    end
    check(most < 64, $sformatf("early: a read %0d periods ahead of its release", most));
    done = intervals_done;
    wrong_sums = 0;
    tags_only = 1'b1;
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    tags_only = 1'b0;
    check(intervals_done == done + 1, "early: interval incomplete");
    note($sformatf("early: %0d of %0d words differ from the model", wrong_sums, 4 * lines * c.groups));
    check(wrong_sums > 0, "early: every word equals the model, so no read came before its sample");
    check(late_words == 0, $sformatf("early: %0d words of old samples", late_words));
    read_status(status);
    check(status[3:0] == 4'hF, $sformatf("early: STATUS.OVERRUN %b, expected 1111", status[3:0]));
    check(!status[STATUS_SEQ_OVERRUN], $sformatf("early: STATUS.SEQ_OVERRUN set, STATUS %h", status));
    reg_write(ADDR_STATUS, 32'h3F);
    expect_status(32'h3F, 32'h0, "early: STATUS after clearing");
  endtask

  // One element of every partition, the first of element group 1, far outside a small aperture, so
  // that of the whole group only its deepest focal point reads ahead of the writer: 12 periods at
  // the release and a few at the grant. The strobe puts that read at h mod 6 = 5, which the
  // crossbar recovers from the bank and element group 1. Taken with element group 0, the position
  // would come out five periods earlier and the read would pass as written.
  task automatic early_read_window();
    bf_config_t c;
    int due;
    int far;
    int t;
    int behind;
    int wait_periods;
    int done;
    logic [31:0] status;
    c = sunflower_config(lanes, 5.0);
    c.aperture = 8;
    c.first_depth = 128;
    c.groups = 1;
    for (int p = 0; p < 4; p++) begin
      c.x[32 * p + 4] = 108;
      c.y[32 * p + 4] = 0;
    end
    check(!valid_config(c), "early window geometry is a valid configuration");
    due = release_period(c, 0);
    far = sample_index(c, 4, 0, 3);
    behind = -1000;
    for (int l = 0; l < lines; l++) begin
      for (int k = 0; k < 4; k++) begin
        for (int e = 0; e < 128; e++) begin
          t = sample_index(c, e, l, k);
          if (e % 32 != 4 || k != 3) begin
            behind = max_int(behind, t - due);
          end
        end
      end
    end
    note($sformatf("early window: group 0 due at period %0d, the far elements' last sample %0d periods later", due,
                   far - due));
    check(far - due == 12, $sformatf("early window: the far read lies %0d periods ahead of its release, not 12",
                                     far - due));
    check(behind < 0, $sformatf("early window: another read lies %0d periods ahead of its release", behind));
    done = intervals_done;
    wrong_sums = 0;
    tags_only = 1'b1;
    configure(c);
    set_enable(1'b1);
    wait_periods = 5;
    while ((sample_period + wait_periods - history_origin + far) % 6 != 5) begin
      wait_periods++;
    end
    strobe_after(wait_periods);
    check((strobe_periods[strobe_total - 1] - history_origin + far) % 6 == 5,
          "early window: the far read is not at h mod 6 = 5");
    set_enable(1'b0);
    drain();
    tags_only = 1'b0;
    check(intervals_done == done + 1, "early window: interval incomplete");
    note($sformatf("early window: %0d of %0d words differ from the model", wrong_sums, 4 * lines));
    check(wrong_sums > 0, "early window: every word equals the model, so the far read came after its sample");
    check(late_words == 0, $sformatf("early window: %0d words of old samples", late_words));
    read_status(status);
    check(status[3:0] == 4'hF, $sformatf("early window: STATUS.OVERRUN %b, expected 1111", status[3:0]));
    check(!status[STATUS_SEQ_OVERRUN], $sformatf("early window: STATUS.SEQ_OVERRUN set, STATUS %h", status));
    reg_write(ADDR_STATUS, 32'h3F);
    expect_status(32'h3F, 32'h0, "early window: STATUS after clearing");
  endtask

  // Lines whose x and y directions differ in sign. The strobe two intervals later comes two periods
  // after the first interval's last group is due, so that interval must be formed in full.
  task automatic release_pass(bf_config_t c, string name);
    int due;
    int done;
    int dropped;
    logic [31:0] status;
    due = release_period(c, c.groups - 1);
    note($sformatf("%s: A = %0d, last group due at period %0d", name, projection_bound(c), due));
    check(valid_config(c), $sformatf("%s: not a valid configuration", name));
    done = intervals_done;
    dropped = intervals_dropped;
    set_enable(1'b1);
    strobe_after(5);
    strobe_following(256);
    strobe_following(due + 2 - 256);
    set_enable(1'b0);
    drain();
    check(intervals_dropped == dropped,
          $sformatf("%s: an interval was cut short, although its last group was due 2 periods before the strobe two intervals later",
                    name));
    check(intervals_done == done + 3, $sformatf("%s: %0d of 3 intervals complete", name, intervals_done - done));
    check(late_words == 0, $sformatf("%s: %0d words differ from the model", name, late_words));
    read_status(status);
    check(!status[STATUS_SEQ_OVERRUN], $sformatf("%s: STATUS.SEQ_OVERRUN set, STATUS %h", name, status));
    reg_write(ADDR_STATUS, 32'h3F);
  endtask

  task automatic release_signs();
    bf_config_t c;
    c = sunflower_config(lanes, 150.0);
    c.aperture = 151;
    c.first_depth = 700;
    c.groups = 2;
    c.vsource = 200;
    for (int l = 0; l < MAX_LINES; l++) begin
      c.ux[l] = -300;
    end
    configure(c);
    release_pass(c, "lines at (-300, 0)");
    for (int l = 0; l < MAX_LINES; l++) begin
      c.ux[l] = 300;
      c.uy[l] = -100;
    end
    configure(c, 1'b0);
    release_pass(c, "lines at (300, -100)");
  endtask

  // memory BIST
  localparam longint BIST_PORT_EDGES = 5144;
  localparam longint BIST_WRITE_EDGES = 5143;

  // sampled at falling edges, so that the count names the clk edge that raised bist_done
  task automatic wait_bist_done(input longint started, output longint duration);
    @(negedge clk);
    while (bist_done !== 1'b1 && cycle - started < 30000) begin
      @(negedge clk);
    end
    duration = cycle - started;
    check(bist_done === 1'b1, "BIST did not finish");
  endtask

  task automatic check_bist_duration(longint duration, longint expected, string text);
    check(duration == expected, $sformatf("%s: bist_done rose on clk edge %0d after the start, expected %0d", text,
                                          duration, expected));
  endtask

  task automatic check_bist_pass(string text);
    logic [31:0] status;
    check(bist_fail === 1'b0, $sformatf("%s: bist_fail high", text));
    read_status(status);
    check(status[STATUS_BIST_DONE] && !status[STATUS_BIST_FAIL], $sformatf("%s: STATUS %h", text, status));
    reg_check(ADDR_BIST_RESULT);
  endtask

  task automatic check_bist_ignored(int cycles, string text);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (cycle - start < cycles) begin
      @(posedge clk);
      if (bist_done !== 1'b1) begin
        error($sformatf("%s: a BIST start was taken", text));
        break;
      end
    end
    read_status(status);
    check(status[STATUS_BIST_DONE], $sformatf("%s: STATUS.BIST_DONE fell", text));
  endtask

  task automatic test_bist();
    bf_config_t c;
    longint started;
    longint duration;
    longint second;
    logic [31:0] data;
    logic [31:0] status;
    power_on();
    c = short_config(workload_config(lanes), 6, 400);
    bist_expected_low = 1'b0;
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done or bist_fail high after reset");

    // start from the port, which stays high after the end
    @(negedge clk);
    bist_start = 1'b1;
    started = cycle;
    wait_bist_done(started, duration);
    note($sformatf("BIST from the port took %0d cycles", duration));
    check_bist_duration(duration, BIST_PORT_EDGES, "BIST from the port");
    check_bist_pass("BIST from the port");
    check_bist_ignored(500, "bist_start held high");
    @(negedge clk);
    bist_start = 1'b0;

    // start from CTRL.BIST_START
    reg_write(ADDR_CTRL, CTRL_BIST_START);
    started = write_taken_clk;
    wait_cycles(20);
    check(bist_done === 1'b0, "bist_done still high after CTRL.BIST_START");
    reg_read(ADDR_CTRL, data);
    check(data == 32'h0, $sformatf("CTRL reads %h during BIST", data));
    read_status(status);
    check(!status[STATUS_BIST_DONE], "STATUS.BIST_DONE high during BIST");
    wait_bist_done(started, second);
    note($sformatf("BIST from CTRL took %0d cycles after the write handshake", second));
    check_bist_duration(second, BIST_WRITE_EDGES, "BIST from CTRL");
    check_bist_pass("BIST from CTRL");

    // starts while enabled are ignored, and the interval is formed
    configure(c);
    set_enable(1'b1);
    @(negedge clk);
    bist_start = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    bist_start = 1'b0;
    reg_write(ADDR_CTRL, CTRL_ENABLE | CTRL_BIST_START);
    check_bist_ignored(int'(duration) + 500, "start while CTRL.ENABLE is 1");

    // starts while busy are ignored
    strobe_after(5);
    wait_words_started();
    set_enable(1'b0);
    read_status(status);
    check(status[STATUS_BUSY], $sformatf("STATUS.BUSY low while words are sent, STATUS %h", status));
    @(negedge clk);
    bist_start = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    bist_start = 1'b0;
    reg_write(ADDR_CTRL, CTRL_BIST_START);
    check_bist_ignored(400, "start while STATUS.BUSY is 1");
    drain();

    // BIST when idle, then a clean interval
    @(negedge clk);
    bist_start = 1'b1;
    started = cycle;
    wait_cycles(8);
    @(negedge clk);
    bist_start = 1'b0;
    wait_cycles(20);
    check(bist_done === 1'b0, "bist_done still high after the third start");
    wait_bist_done(started, duration);
    check_bist_duration(duration, BIST_PORT_EDGES, "third BIST");
    check_bist_pass("third BIST");
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    check(intervals_done == 2, $sformatf("%0d of 2 intervals complete around BIST", intervals_done));
    final_checks();
  endtask

  // register access
  task automatic write_read_same_cycle(input logic [11:0] write_address, input logic [31:0] data,
                                       input logic [11:0] read_address);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    guard_strobe(60);
    @(negedge axi_aclk);
    fork
      write_phases(write_address, data, 4'hF, write_response, write_done);
      read_phases(read_address, read_data, read_response, read_done);
    join
    check(write_done && read_done, "write and read of one cycle did not both complete");
    check(write_response == RESP_OKAY && read_response == RESP_OKAY, "write and read of one cycle: response");
    mirror_write(write_address, data, 4'hF);
    check(read_taken_cycle > write_response_cycle,
          $sformatf("read taken in cycle %0d, write response in cycle %0d", read_taken_cycle,
                    write_response_cycle));
    check(read_data == expected_read(read_address),
          $sformatf("read after a write of one cycle returned %h, expected %h", read_data,
                    expected_read(read_address)));
  endtask

  task automatic test_axi();
    logic [11:0] address;
    logic [11:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    bf_config_t c;
    power_on();

    // reset values
    check_all_registers();
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after reset");

    // every writable register, whole words and single bytes
    ready_delay_max = 3;
    for (int index = 1; index < 16 + 2 * lines; index++) begin
      address = 12'(4 * index);
      if (!mapped(address) || read_only(address) || index == 2) begin
        continue;
      end
      reg_write(address, $urandom & ~32'h2);
      reg_check(address);
      for (int b = 0; b < 4; b++) begin
        reg_write(address, $urandom & ~32'h2, 4'(1 << b));
        reg_check(address);
      end
      reg_write(address, $urandom, 4'h0);
      reg_check(address);
    end

    // address bits 1 and 0 are ignored
    reg_write(ADDR_FIRST_DEPTH | 12'h3, 32'h1234);
    reg_check(ADDR_FIRST_DEPTH | 12'h1);
    reg_check(ADDR_FIRST_DEPTH);

    // unmapped addresses
    unmapped.push_back(12'h028);
    unmapped.push_back(12'h02C);
    unmapped.push_back(12'h030);
    unmapped.push_back(12'h03C);
    unmapped.push_back(line_xy_address(lines));
    unmapped.push_back(line_z_address(lines));
    unmapped.push_back(12'h0FC);
    unmapped.push_back(12'h1FC);
    unmapped.push_back(12'h400);
    unmapped.push_back(12'h404);
    unmapped.push_back(12'h7FC);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      reg_check(unmapped[i]);
    end

    // read-only registers
    reg_write(ADDR_ID, 32'h0, 4'hF, RESP_SLVERR);
    reg_write(ADDR_BIST_RESULT, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_write(ADDR_INTERVALS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_write(ADDR_STATUS, 32'hFFFF_FFC0);
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after writing its read-only bits");
    check_all_registers();

    // element entries: write-only, refused while enabled
    set_enable(1'b0);
    reg_write(element_address(5), 32'h0ABC_DEF1);
    reg_check(element_address(5));
    set_enable(1'b1);
    reg_write(element_address(6), 32'h0123_4567, 4'hF, RESP_SLVERR);
    set_enable(1'b0);

    // write and read in one cycle
    for (int i = 0; i < 6; i++) begin
      ready_delay_max = (i < 3) ? 0 : 4;
      address = (i == 1) ? line_xy_address(1) : ((i % 2 == 0) ? ADDR_VSOURCE : ADDR_GROUPS);
      write_read_same_cycle(address, $urandom, (i == 5) ? ADDR_ID : ((i == 4) ? ADDR_APERTURE : address));
    end
    ready_delay_max = 0;

    // address before data and data before address
    @(negedge axi_aclk);
    s_axi_awaddr = ADDR_FOCAL_STEP;
    s_axi_awvalid = 1'b1;
    repeat (3) @(negedge axi_aclk);
    check(!s_axi_awready, "write address taken without data");
    write_phases(ADDR_FOCAL_STEP, 32'h9, 4'hF, response, completed);
    check(completed && response == RESP_OKAY, "write with late data");
    mirror_write(ADDR_FOCAL_STEP, 32'h9, 4'hF);
    reg_check(ADDR_FOCAL_STEP);
    @(negedge axi_aclk);
    s_axi_wdata = 32'h0000_0007;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    repeat (3) @(negedge axi_aclk);
    check(!s_axi_wready, "write data taken without an address");
    write_phases(ADDR_FOCAL_STEP, 32'h7, 4'hF, response, completed);
    check(completed && response == RESP_OKAY, "write with late address");
    mirror_write(ADDR_FOCAL_STEP, 32'h7, 4'hF);
    reg_check(ADDR_FOCAL_STEP);

    // back-to-back transfers with slow response handshakes
    ready_delay_max = 6;
    for (int i = 0; i < 24; i++) begin
      address = ($urandom % 2) ? line_z_address($urandom % lines) : ADDR_VSOURCE;
      if ($urandom % 2) begin
        reg_write(address, $urandom);
      end else begin
        reg_check(address);
      end
    end
    ready_delay_max = 0;

    // strobes counted, and STATUS.STROBE_ERR set and cleared
    strobe_after(3);
    strobe_after(300);
    reg_check(ADDR_INTERVALS);
    bad_strobe = 1;
    wait (bad_strobe == 0);
    wait_cycles(40);
    read_status(status);
    check(status[STATUS_STROBE_ERR], $sformatf("strobe on beat 2: STATUS %h", status));
    reg_write(ADDR_STATUS, 32'h0);
    expect_status(32'h1 << STATUS_STROBE_ERR, 32'h1 << STATUS_STROBE_ERR, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h20, 4'h0);
    expect_status(32'h1 << STATUS_STROBE_ERR, 32'h1 << STATUS_STROBE_ERR, "STATUS after a write with no strobe");
    reg_write(ADDR_STATUS, 32'h20, 4'h1);
    expect_status(32'h3F, 32'h0, "STATUS after clearing STROBE_ERR");
    bad_strobe = 2;
    wait (bad_strobe == 0);
    wait_cycles(40);
    read_status(status);
    check(status[STATUS_STROBE_ERR], $sformatf("strobe with no valid: STATUS %h", status));
    strobe_after(2);
    wait_cycles(40);
    reg_write(ADDR_STATUS, 32'h20);
    expect_status(32'h3F, 32'h0, "STATUS after clearing STROBE_ERR");
    strobe_after(300);
    wait_cycles(40);
    expect_status(32'h3F, 32'h0, "STATUS after an aligned strobe");

    // an interval after all of this
    c = short_config(workload_config(lanes), 4, 300);
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    check(intervals_done == 1, "interval after register tests");
    final_checks();
    test_mode_phases();
  endtask

  int axi_edges_in_test = 0;

  always @(posedge axi_aclk) begin
    if (test_mode) begin
      axi_edges_in_test <= axi_edges_in_test + 1;
    end
  end

  // test mode last: the phase counter shows on test_phase and axi_aclk stays low
  task automatic test_mode_phases();
    logic [1:0] phase;
    int edges_before;
    @(negedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    edges_before = axi_edges_in_test;
    repeat (3) begin
      @(negedge test_clk);
      check(test_phase == 2'b00, $sformatf("test_phase %b while rst_n is low in test mode", test_phase));
    end
    rst_n = 1'b1;
    phase = 2'b00;
    for (int i = 0; i < 10; i++) begin
      @(negedge test_clk);
      phase = phase + 2'b01;
      check(test_phase == phase, $sformatf("test_phase %b after %0d test_clk edges, expected %b", test_phase,
                                           i + 1, phase));
    end
    scan_en = 1'b0;
    repeat (4) begin
      @(negedge test_clk);
    end
    check(axi_edges_in_test - edges_before <= 1,
          $sformatf("axi_aclk gave %0d edges in test mode", axi_edges_in_test - edges_before));
  endtask

  // configuration while lines are formed
  task automatic test_config();
    bf_config_t base;
    bf_config_t first;
    bf_config_t second;
    bf_config_t third;
    bf_config_t extreme;
    bf_config_t deep;
    logic [31:0] status;
    longint mark;
    power_on();
    base = workload_config(lanes);
    first = short_config(base, 6, 400);
    second = short_config(base, 5, 520);
    second.step = 13;
    second.vsource = 200;
    second.aperture = 190;
    for (int l = 0; l < lines; l++) begin
      set_line(second, l, base.ux[lines - 1 - l] / 2, -base.uy[l]);
    end
    third = short_config(base, 4, 300);
    for (int e = 0; e < 128; e++) begin
      third.w[e] = (e * 37 + 11) % 1024;
    end

    configure(first);
    set_enable(1'b1);
    strobe_after(5);
    wait_words_started();
    configure(second, 1'b0);
    reg_write(element_address(9), element_word(third, 9), 4'hF, RESP_SLVERR);
    strobe_following(interval_span(first));
    wait_words_started();
    set_enable(1'b0);
    read_status(status);
    check(status[STATUS_BUSY], $sformatf("STATUS.BUSY low while an interval is sent, STATUS %h", status));
    reg_write(element_address(9), element_word(third, 9), 4'hF, RESP_SLVERR);
    mark = intervals_formed;
    strobe_following(interval_span(second));
    drain();
    check(intervals_formed == mark && intervals_done == 2, "a strobe with CTRL.ENABLE low formed an interval");

    // elements once idle
    configure(third);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    check(intervals_done == 3, $sformatf("%0d of 3 intervals complete", intervals_done));

    // the extremes of a valid configuration, then a virtual source at the array
    extreme = extreme_config(lanes, 6, 950);
    configure(extreme);
    set_enable(1'b1);
    strobe_after(5);
    wait_words_started();
    configure(extreme_config(lanes, 4, 0), 1'b0);
    strobe_following(interval_span(extreme));
    set_enable(1'b0);
    drain();
    check(intervals_done == 5, $sformatf("%0d of 5 intervals complete", intervals_done));

    // the deepest focal points of a valid configuration, d0 + (4G - 1) S = 8191, on the same elements
    // and lines: behind a steep line the receive distance of the outer elements passes 8191 units
    deep = extreme_config(lanes, 1, 950);
    deep.step = 1;
    deep.first_depth = 8188;
    configure(deep, 1'b0);
    set_enable(1'b1);
    track_age = 1'b1;
    strobe_after(5);
    set_enable(1'b0);
    drain();
    track_age = 1'b0;
    note($sformatf("deep interval: focal points %0d to %0d, oldest sample %0d periods old when its word left",
                   deep.first_depth, deep.first_depth + 3 * deep.step, oldest_age));
    check(intervals_done == 6, $sformatf("%0d of 6 intervals complete", intervals_done));
    check(late_words == 0, $sformatf("%0d words of valid configurations differ from the model", late_words));
    final_checks();
  endtask

  // core reset
  int axi_edges_in_reset = 0;
  longint reset_fall_cycle = 0;
  longint release_axi_cycle = 0;

  always @(posedge axi_aclk) begin
    if (!rst_n) begin
      axi_edges_in_reset <= axi_edges_in_reset + 1;
    end
  end

  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
  end

  bit phase_checks = 1'b0;
  int phase_failures = 0;
  int phase_edges [9] = '{default: 0};

  // clk edges are counted from the release of rst_n, the first edge after it being edge 1
  longint core_release_cycle = 0;
  bit [12:1] axi_rises = '0;

  always @(negedge axi_aclk) begin
    if (rst_n && cycle - core_release_cycle >= 1 && cycle - core_release_cycle <= 12) begin
      axi_rises[cycle - core_release_cycle] = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    release_axi_cycle = axi_cycle;
    core_release_cycle = cycle;
    axi_rises = '0;
    if (seen_core_reset && phase_checks) begin
      check_axi_phase();
    end
  end

  always @(posedge axi_aresetn) begin
    release_axi_cycle = axi_cycle;
  end

  // after a core reset axi_aclk never rises on clk edge 4 after the release and
  // then rises on edges 5, 7 and 9; edges 1 to 3 may still carry the old phase
  task automatic check_axi_phase();
    int edges;
    bit seen;
    bit [9:1] pulses;
    pulses = '0;
    for (int edge_count = 1; edge_count <= 9; edge_count++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      pulses[edge_count] = axi_aclk;
    end
    edges = 0;
    seen = 1'b0;
    for (int edge_count = 4; edge_count <= 9; edge_count++) begin
      if (!seen && pulses[edge_count]) begin
        seen = 1'b1;
        edges = edge_count;
      end
    end
    checks++;
    phase_edges[edges] = phase_edges[edges] + 1;
    if (pulses[9:4] != 6'b101010) begin
      phase_failures++;
      if (phase_failures <= 2) begin
        error($sformatf("axi_aclk on clk edges 4 to 9 after the core reset release %b, expected 101010 (edge 9 first)",
                        pulses[9:4]));
      end
    end
  endtask

  function automatic void report_phases();
    string text;
    text = "";
    for (int i = 0; i < 9; i++) begin
      if (phase_edges[i] > 0) begin
        text = {text, $sformatf(" edge %0d: %0d", i, phase_edges[i])};
      end
    end
    if (text != "") begin
      note({"first axi_aclk edge after core resets,", text});
    end
  endfunction

  task automatic assert_core_reset();
    rst_n = 1'b0;
    note_core_reset();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // called at a falling edge of clk; released after the given number of cycles
  task automatic core_reset(int cycles);
    int edges_before;
    assert_core_reset();
    edges_before = axi_edges_in_reset;
    repeat (cycles) @(negedge clk);
    check(axi_edges_in_reset - edges_before >= cycles / 2 - 1,
          $sformatf("axi_aclk gave %0d edges in %0d cycles of core reset", axi_edges_in_reset - edges_before,
                    cycles));
    release_core_reset();
  endtask

  // 16 cycles, released just after the first valid cycle of a sample period
  task automatic core_reset_aligned();
    int first_slot;
    first_slot = 0;
    while (!pattern[first_slot]) begin
      first_slot++;
    end
    @(posedge clk);
    while (slot != (first_slot + 2) % 6) begin
      @(posedge clk);
    end
    @(negedge clk);
    core_reset(16);
  endtask

  // a strobe on the last beat 0 before the release, so that it falls in the last cycles of the reset
  task automatic core_reset_over_strobe();
    int count;
    assert_core_reset();
    repeat (15) @(negedge clk);
    count = strobe_total;
    strobe_spacing = 0;
    next_strobe = sample_period + 1;
    wait (strobe_total > count);
    @(negedge clk);
    release_core_reset();
  endtask

  // ends a core reset of a sweep at its minimum length
  task automatic finish_core_reset();
    if (!rst_n) begin
      while (cycle - reset_fall_cycle < 16) begin
        @(negedge clk);
      end
      @(negedge clk);
      release_core_reset();
    end
    wait_cycles(10);
  endtask

  // a write in the first cycle after the release
  task automatic first_access_after_core_reset();
    logic [1:0] response;
    bit completed;
    write_phases(ADDR_GROUPS, 32'd7, 4'hF, response, completed);
    check(completed, "write in the first cycle after the core reset did not complete");
    check(write_taken_cycle - release_axi_cycle <= 2,
          $sformatf("write after the core reset taken on axi_aclk edge %0d", write_taken_cycle - release_axi_cycle));
    if (response == RESP_OKAY) begin
      mirror_write(ADDR_GROUPS, 32'd7, 4'hF);
    end
    note($sformatf("write in the first cycle after the core reset answered %b", response));
  endtask

  task automatic test_reset_core();
    bf_config_t c;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] previous_response;
    bit completed;
    int offset;
    int retries;
    phase_checks = 1'b1;
    power_on();
    c = short_config(workload_config(lanes), 6, 400);
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    strobe_spacing = interval_span(c);
    next_strobe = strobe_periods[strobe_total - 1] + strobe_spacing;
    wait (strobe_total >= 2 && pending.size() > 0 && pending[0].group >= 2);

    // minimum reset in mid-traffic, released after the first valid cycle of a period,
    // with an access in the first cycle after it
    strobe_spacing = 0;
    next_strobe = -1;
    fork
      core_reset_aligned();
      begin
        wait (!rst_n);
        @(posedge rst_n);
        first_access_after_core_reset();
      end
    join
    reg_check(ADDR_GROUPS);
    retries = 0;
    response = RESP_SLVERR;
    while (response != RESP_OKAY && retries < 8) begin
      axi_read(ADDR_GROUPS, data, response, completed);
      retries++;
    end
    check(response == RESP_OKAY, "reads still refused eight transfers after the core reset");
    reg_write(ADDR_GROUPS, 32'd80);
    check_all_registers();
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the core reset");

    // the first strobe after the reset starts beat counting on the running source
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();

    // a minimum core reset asserted 1 to 4 cycles after the strobe of an enabled interval, while that
    // strobe stands in the west input register, the spine stage, the partitions' port registers or
    // beyond; after the release neither the interval nor the strobe is left, and the next strobe starts
    // the history and is the only one that INTERVALS counts
    for (int offset = 1; offset <= 4; offset++) begin
      set_enable(1'b1);
      strobe_after(5);
      repeat (offset) @(negedge clk);
      core_reset(16);
      wait_cycles(12);
      check_all_registers();
      expect_status(32'hFFFF_FFFF, 32'h0, $sformatf("STATUS after a core reset %0d cycles after a strobe", offset));
      configure(c);
      set_enable(1'b1);
      strobe_after(5);
      set_enable(1'b0);
      drain();
      reg_check(ADDR_INTERVALS);
    end
    note("core resets 1 to 4 cycles after a strobe done");

    // a strobe and its beats in the last cycles of a core reset are discarded, and the first strobe
    // after the release starts the history
    core_reset_over_strobe();
    wait_cycles(12);
    check_all_registers();
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    reg_check(ADDR_INTERVALS);

    // a long core reset with the AXI side running
    fork
      begin
        @(negedge clk);
        core_reset(300);
      end
      begin
        wait (!rst_n);
        repeat (10) @(negedge axi_aclk);
        axi_write(ADDR_GROUPS, 32'd9, 4'hF, response, completed);
        check(completed && response == RESP_SLVERR, $sformatf("write in a core reset: response %b", response));
        axi_read(ADDR_GROUPS, data, response, completed);
        check(completed && response == RESP_SLVERR && data == 32'h0,
              $sformatf("read in a core reset: response %b data %h", response, data));
      end
    join
    wait_cycles(12);
    reg_check(ADDR_GROUPS);

    // the element table is cleared with the registers, so every weight is zero
    configure(c, 1'b0);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();

    // core reset swept over every cycle of a write; offsets count clk cycles from the valid
    previous_response = RESP_SLVERR;
    for (offset = -6; offset <= 16; offset++) begin
      value = 32'(30 + offset);
      @(negedge axi_aclk);
      fork
        begin
          repeat (3) @(negedge axi_aclk);
          write_phases(ADDR_GROUPS, value, 4'hF, response, completed);
        end
        begin
          repeat (6 + offset) @(negedge clk);
          assert_core_reset();
        end
      join
      check(completed, $sformatf("write with a core reset at offset %0d did not complete", offset));
      if (offset <= -4) begin
        check(response == RESP_SLVERR, $sformatf("write %0d cycles into a core reset answered OKAY", -offset));
      end
      if (previous_response == RESP_OKAY) begin
        check(response == RESP_OKAY, $sformatf("core reset at offset %0d refused a write that an earlier one let pass",
                                               offset));
      end
      previous_response = response;
      finish_core_reset();
      reg_check(ADDR_GROUPS);
    end
    note("core reset sweep over a write done");

    // and of a read
    previous_response = RESP_SLVERR;
    for (offset = -6; offset <= 16; offset++) begin
      reg_write(ADDR_GROUPS, 32'd33);
      @(negedge axi_aclk);
      fork
        begin
          repeat (3) @(negedge axi_aclk);
          read_phases(ADDR_GROUPS, data, response, completed);
        end
        begin
          repeat (6 + offset) @(negedge clk);
          assert_core_reset();
        end
      join
      check(completed, $sformatf("read with a core reset at offset %0d did not complete", offset));
      if (response == RESP_OKAY) begin
        check(data == 32'd33, $sformatf("read at offset %0d returned %h", offset, data));
      end else begin
        check(data == 32'h0 || data == 32'd33, $sformatf("refused read at offset %0d returned %h", offset, data));
      end
      if (offset <= -4) begin
        check(response == RESP_SLVERR && data == 32'h0,
              $sformatf("read %0d cycles into a core reset: response %b data %h", -offset, response, data));
      end
      if (previous_response == RESP_OKAY) begin
        check(response == RESP_OKAY, $sformatf("core reset at offset %0d refused a read that an earlier one let pass",
                                               offset));
      end
      previous_response = response;
      finish_core_reset();
    end
    note("core reset sweep over a read done");

    // first strobes after a core reset
    first_strobes_after_core_reset();

    // responses around the release of a core reset alone and of both resets
    axi_after_core_reset();
    axi_after_both_resets();

    // beamforming after all of it
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    final_checks();
  endtask

  // strobes in the first cycles after a core reset
  function automatic int first_slot(bit valid);
    for (int s = 0; s < 6; s++) begin
      if (pattern[s] == valid) begin
        return s;
      end
    end
    return 0;
  endfunction

  // A core reset of exactly 16 cycles, released so that the given clk edge after the release takes
  // the given slot of the source. The delay after the falling edge lets the source drive that edge first.
  task automatic core_reset_before_slot(int edge_count, int target_slot);
    strobe_spacing = 0;
    next_strobe = -1;
    @(negedge clk);
    #0.1;
    while ((slot + 16 + edge_count - 1) % 6 != target_slot) begin
      @(negedge clk);
      #0.1;
    end
    assert_core_reset();
    repeat (16) @(negedge clk);
    #0.1;
    release_core_reset();
    core_release_cycle = cycle;
  endtask

  task automatic check_strobe_edge(int edge_count, string text);
    check(last_strobe_cycle + 1 - core_release_cycle == edge_count,
          $sformatf("%s: strobe on clk edge %0d after the release, expected %0d", text,
                    last_strobe_cycle + 1 - core_release_cycle, edge_count));
  endtask

  task automatic expect_intervals(string text);
    logic [31:0] data;
    reg_read(ADDR_INTERVALS, data);
    check(data == 32'(strobes_since_reset), $sformatf("%s: INTERVALS %0d, expected %0d", text, data,
                                                     strobes_since_reset));
  endtask

  task automatic first_strobes_after_core_reset();
    int count;
    string text;

    // a strobe with beat 0 on edges 3 to 12 after the release is the first strobe since the reset
    for (int edge_count = 3; edge_count <= 12; edge_count++) begin
      text = $sformatf("strobe on edge %0d after a core reset", edge_count);
      core_reset_before_slot(edge_count, first_slot(1'b1));
      count = strobe_total;
      next_strobe = sample_period + (slot + edge_count - 1) / 6;
      wait (strobe_total > count);
      check_strobe_edge(edge_count, text);
      wait_cycles(30);
      expect_intervals(text);
      expect_status(32'h3F, 32'h0, text);

      // a strobe on beat 2 of the count that the first one started
      if (edge_count == 5) begin
        wait (sample_period >= strobe_periods[strobe_total - 1] + 256);
        bad_strobe = 1;
        wait (bad_strobe == 0);
        wait_cycles(30);
        expect_status(32'h1 << STATUS_STROBE_ERR, 32'h1 << STATUS_STROBE_ERR,
                      "strobe on beat 2 after a first strobe on edge 5");
        expect_intervals("strobe on beat 2 after a first strobe on edge 5");
      end
    end

    // a first strobe with no valid
    for (int edge_count = 6; edge_count <= 9; edge_count += 3) begin
      text = $sformatf("strobe with no valid on edge %0d after a core reset", edge_count);
      core_reset_before_slot(edge_count, first_slot(1'b0));
      idle_strobe_cycle = core_release_cycle + edge_count;
      wait (cycle > idle_strobe_cycle);
      idle_strobe_cycle = -1;
      check_strobe_edge(edge_count, text);
      wait_cycles(30);
      expect_status(32'h3F, 32'h1 << STATUS_STROBE_ERR, text);
      expect_intervals(text);
    end
  endtask

  // which phase axi_aclk kept through the reset: 1 when it rose on edge 1 or 3, 2 when on edge 2
  function automatic int release_phase();
    if (axi_rises[2] && !axi_rises[1] && !axi_rises[3]) return 2;
    if (!axi_rises[2] && (axi_rises[1] || axi_rises[3])) return 1;
    return 0;
  endfunction

  // a read of ID whose handshake edge, counted from the release, is returned
  task automatic timed_read(input string text, output longint handshake, output logic [1:0] response);
    logic [31:0] data;
    bit completed;
    read_phases(ADDR_ID, data, response, completed);
    handshake = read_taken_clk - core_release_cycle;
    check(completed, $sformatf("%s: read did not complete", text));
    if (response == RESP_OKAY) begin
      check(data == id_value(), $sformatf("%s: ID read as %h", text, data));
    end else begin
      check(response == RESP_SLVERR && data == 32'h0, $sformatf("%s: response %b data %h", text, response, data));
    end
  endtask

  // A read after a core reset alone is answered OKAY when its handshake falls on clk edge 2 or
  // later after the release, with either phase of axi_aclk, and SLVERR on edge 1 and before.
  localparam int CORE_RESET_OKAY_EDGE = 2;
  // After both resets together the first handshake falls on the fourth axi_aclk edge after the
  // release, edge 7 or 9 by its phase, and is answered OKAY.
  localparam int BOTH_RESETS_FIRST_EDGE [1:2] = '{7, 9};

  // the handshake edges of one axi_aclk phase, each with its response
  function automatic string edge_table(bit [13:0] taken, bit [13:0] okay);
    string text;
    string answer;
    text = "";
    for (int edge_count = 0; edge_count <= 13; edge_count++) begin
      if (taken[edge_count]) begin
        if (okay[edge_count]) begin
          answer = "OKAY";
        end else begin
          answer = "SLVERR";
        end
        if (text != "") begin
          text = {text, ","};
        end
        text = {text, $sformatf(" %0d %s", edge_count, answer)};
      end
    end
    return text;
  endfunction

  task automatic axi_after_core_reset();
    string text;
    longint handshake;
    logic [1:0] response;
    int phase;
    int seen [1:2];
    bit [13:0] taken [1:2];
    bit [13:0] okay [1:2];
    seen = '{0, 0};
    taken = '{default: '0};
    okay = '{default: '0};

    // a reset one cycle longer moves the phase that axi_aclk keeps through it
    for (int length = 16; length <= 17; length++) begin
      for (int start = -5; start <= 9; start++) begin
        @(negedge axi_aclk);
        fork
          begin
            assert_core_reset();
            repeat (length) @(negedge clk);
            release_core_reset();
          end
          begin
            repeat (length + start) @(negedge clk);
            text = $sformatf("core reset of %0d cycles, read started on edge %0d", length, start);
            timed_read(text, handshake, response);
          end
        join
        wait_cycles(12);
        phase = release_phase();
        check(phase != 0, $sformatf("%s: axi_aclk rose on edges %b after the release", text, axi_rises[3:1]));
        if (phase == 0) begin
          continue;
        end
        seen[phase]++;
        if (handshake >= 0 && handshake <= 13) begin
          taken[phase][handshake] = 1'b1;
          okay[phase][handshake] = (response == RESP_OKAY);
        end
        check(response == ((handshake >= CORE_RESET_OKAY_EDGE) ? RESP_OKAY : RESP_SLVERR),
              $sformatf("%s: handshake on edge %0d answered %b", text, handshake, response));
      end
    end
    check(seen[1] > 0 && seen[2] > 0, $sformatf("axi_aclk phases after a core reset: %0d with edge 1, %0d with edge 2",
                                                seen[1], seen[2]));
    check(taken[1][1] && taken[1][3] && taken[2][2] && taken[2][5],
          "reads after a core reset did not fall on every early axi_aclk edge");
    $display("NOTE read after a core reset alone, axi_aclk from edge 1, handshake on edge%s",
             edge_table(taken[1], okay[1]));
    $display("NOTE read after a core reset alone, axi_aclk from edge 2, handshake on edge%s",
             edge_table(taken[2], okay[2]));
  endtask

  // both resets as at power-on, then a read started on each clk edge after the release
  task automatic axi_after_both_resets();
    string text;
    string table_text [1:2];
    longint handshake;
    logic [1:0] response;
    int phase;
    longint first_edge [1:2];
    string first_answer [1:2];
    table_text = '{"", ""};
    first_edge = '{-1, -1};
    first_answer = '{"none", "none"};
    for (int length = 20; length <= 21; length++) begin
      for (int start = 0; start <= 20; start++) begin
        @(negedge axi_aclk);
        rst_n = 1'b0;
        axi_aresetn = 1'b0;
        note_core_reset();
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        core_in_reset = 1'b0;
        repeat (start) @(negedge clk);
        text = $sformatf("both resets of %0d cycles, read started on edge %0d", length, start);
        timed_read(text, handshake, response);
        wait_cycles(12);
        phase = release_phase();
        check(phase != 0, $sformatf("%s: axi_aclk rose on edges %b after the release", text, axi_rises[3:1]));
        if (phase == 0) begin
          continue;
        end
        check(response == RESP_OKAY, $sformatf("%s: handshake on edge %0d answered %b", text, handshake, response));
        if (first_edge[phase] < 0 || handshake < first_edge[phase]) begin
          first_edge[phase] = handshake;
          first_answer[phase] = (response == RESP_OKAY) ? "OKAY" : "SLVERR";
        end
        if (start <= 8) begin
          table_text[phase] = {table_text[phase], $sformatf(" %0d/%0d", start, handshake)};
        end
      end
    end
    for (int phase_index = 1; phase_index <= 2; phase_index++) begin
      check(first_edge[phase_index] == BOTH_RESETS_FIRST_EDGE[phase_index],
            $sformatf("first read after both resets with axi_aclk from edge %0d taken on edge %0d, expected %0d",
                      phase_index, first_edge[phase_index], BOTH_RESETS_FIRST_EDGE[phase_index]));
    end
    $display("NOTE read after a core and AXI reset, axi_aclk from edge 1, read started on edge/handshake edge:%s",
             table_text[1]);
    $display("NOTE read after a core and AXI reset, axi_aclk from edge 2, read started on edge/handshake edge:%s",
             table_text[2]);
    $display("NOTE first read after a core and AXI reset: handshake on edge %0d answered %s with axi_aclk from edge 1, on edge %0d answered %s with axi_aclk from edge 2",
             first_edge[1], first_answer[1], first_edge[2], first_answer[2]);
  endtask

  // AXI reset, asserted at once and released after the given number of axi_aclk edges
  task automatic axi_reset(int cycles);
    axi_aresetn = 1'b0;
    repeat (cycles) @(posedge axi_aclk);
    @(negedge clk);
    axi_aresetn = 1'b1;
  endtask

  task automatic test_reset_axi();
    bf_config_t c;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_back;
    logic [1:0] response;
    bit completed;
    bit previous_new;
    int count_new;
    int offset;
    logic [11:0] target;
    phase_checks = 1'b1;
    power_on();
    c = short_config(workload_config(lanes), 6, 400);
    configure(c);
    set_enable(1'b1);
    strobe_spacing = interval_span(c);
    next_strobe = sample_period + 5;
    wait (strobe_total >= 2 && pending.size() > 0 && pending[0].words > 0);

    // minimum reset in mid-traffic, with an access in the first cycle after it
    guard_strobe(200);
    @(negedge clk);
    fork
      axi_reset(8);
      begin
        @(posedge axi_aresetn);
        write_phases(ADDR_VSOURCE, 32'h0000_0155, 4'hF, response, completed);
      end
    join
    check(completed && response == RESP_OKAY, $sformatf("write after the AXI reset: response %b", response));
    check(write_taken_cycle - release_axi_cycle >= 3 && write_taken_cycle - release_axi_cycle <= 5,
          $sformatf("write after the AXI reset taken on axi_aclk edge %0d", write_taken_cycle - release_axi_cycle));
    mirror_write(ADDR_VSOURCE, 32'h0000_0155, 4'hF);
    check_all_registers();
    reg_write(ADDR_VSOURCE, 32'(c.vsource));

    // AXI reset swept over every core cycle of a write, from two cycles before its valid
    target = line_xy_address(lines - 1);
    previous_new = 1'b0;
    count_new = 0;
    for (offset = -2; offset <= 20; offset++) begin
      guard_strobe(300);
      old_value = mirror[word_index(target)];
      new_value = old_value ^ 32'h0FFF_0FFF;
      @(negedge axi_aclk);
      master_blind = 1'b1;
      fork
        begin
          repeat (2) @(negedge clk);
          write_phases(target, new_value, 4'hF, response, completed);
        end
        begin
          repeat (2 + offset) @(negedge clk);
          axi_reset(8);
        end
      join
      master_blind = 1'b0;
      wait_cycles(8);
      reg_read(target, read_back);
      check(read_back == old_value || read_back == new_value,
            $sformatf("AXI reset at offset %0d left %h, old %h new %h", offset, read_back, old_value, new_value));
      if (completed) begin
        check(read_back == new_value, $sformatf("answered write at offset %0d left %h", offset, read_back));
      end
      if (previous_new) begin
        check(read_back == new_value, $sformatf("AXI reset at offset %0d dropped a write that an earlier one kept",
                                                offset));
      end
      previous_new = (read_back == new_value);
      if (previous_new) begin
        count_new++;
      end
      mirror[word_index(target)] = read_back;
    end
    note($sformatf("AXI reset sweep over a write: %0d of 23 offsets kept the write", count_new));
    check(count_new > 0, "no write survived an AXI reset after its response");

    // and of a read
    for (offset = 1; offset <= 20; offset++) begin
      guard_strobe(300);
      @(negedge axi_aclk);
      fork
        read_phases(target, data, response, completed);
        begin
          repeat (offset) @(negedge clk);
          axi_reset(8);
        end
      join
      if (completed) begin
        check(response == RESP_OKAY && data == mirror[word_index(target)],
              $sformatf("read at offset %0d: response %b data %h", offset, response, data));
      end
      wait_cycles(8);
      reg_check(target);
    end
    note("AXI reset sweep over a read done");

    // both resets at once
    guard_strobe(300);
    strobe_spacing = 0;
    next_strobe = -1;
    wait_cycles(40);
    @(negedge clk);
    fork
      core_reset(16);
      axi_reset(8);
    join
    wait_cycles(12);
    check_all_registers();
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    final_checks();
  endtask

  // random start, both resets together
  task automatic test_reset_both();
    bf_config_t c;
    logic [1:0] response;
    bit completed;
    int skew;
    int group;
    random_patterns = 1'b1;
    phase_checks = 1'b1;

    // random traffic before any reset
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    core_in_reset = 1'b0;
    repeat (random_range(20, 300)) begin
      @(negedge clk);
      s_axi_awvalid = 1'($urandom);
      s_axi_wvalid = s_axi_awvalid;
      s_axi_arvalid = 1'($urandom);
      s_axi_bready = 1'($urandom);
      s_axi_rready = 1'($urandom);
      s_axi_awaddr = 12'($urandom);
      s_axi_araddr = 12'($urandom);
      s_axi_wdata = $urandom;
      bist_start = 1'($urandom);
      if ($urandom % 97 == 0) begin
        next_strobe = sample_period + 1;
      end
    end
    @(negedge clk);
    drop_write();
    drop_read();
    bist_start = 1'b0;
    next_strobe = -1;
    fork
      core_reset(16);
      axi_reset(8);
    join
    seen_core_reset = 1'b1;
    wait_cycles(12);
    read_lanes();
    check_all_registers();
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the first reset");

    for (int round = 0; round < 3; round++) begin
      c = random_config(lanes);
      configure(c);
      set_enable(1'b1);
      strobe_after(random_range(2, 30));
      strobe_spacing = interval_span(c);
      next_strobe = strobe_periods[strobe_total - 1] + strobe_spacing;
      group = random_range(0, c.groups - 1);
      wait (pending.size() > 0 && pending[0].group >= group && pending[0].words > 0);
      wait_cycles(random_range(0, 200));
      strobe_spacing = 0;
      next_strobe = -1;
      skew = random_range(0, 3);
      @(negedge axi_aclk);
      fork
        write_phases(ADDR_GROUPS, 32'd5, 4'hF, response, completed);
        begin
          repeat (random_range(0, 12)) @(negedge clk);
          fork
            core_reset(16 + ((round == 0) ? 0 : random_range(0, 20)));
            begin
              repeat (skew) @(negedge clk);
              axi_reset(8);
            end
          join
        end
      join
      wait_cycles(12);
      check_all_registers();
      expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after both resets");
      note($sformatf("round %0d: both resets, AXI reset %0d cycles later", round, skew));
    end

    // a last interval checked to the end
    c = random_config(lanes);
    configure(c);
    set_enable(1'b1);
    strobe_after(5);
    set_enable(1'b0);
    drain();
    final_checks();
  endtask

  // capture mode
  bit capture_phase_known = 1'b0;
  logic [1:0] capture_phase = '0;

  always @(negedge clk) begin
    if (test_mode && clock_from_test) begin
      if (capture_phase_known) begin
        check(test_phase == capture_phase + 2'd1,
              $sformatf("test_phase %b in capture mode, expected %b", test_phase, capture_phase + 2'd1));
      end
      capture_phase = test_phase;
      capture_phase_known = 1'b1;
    end else begin
      capture_phase_known = 1'b0;
    end
  end

  // switched 1 ns after a falling clk edge with both clocks low, so that no clock of the core sees a
  // partial pulse and the bench's checks at that edge still see the old mode
  task automatic enter_capture();
    do begin
      @(negedge clk);
      #1;
    end while (clk || test_clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    clock_from_test = 1'b1;
  endtask

  task automatic leave_capture();
    @(negedge clk);
    #1;
    test_mode = 1'b0;
    clock_from_test = 1'b0;
  endtask

  task automatic wait_words(longint limit, string mode);
    longint start;
    start = cycle;
    wait (pending.size() == 0 || cycle - start > limit);
    if (pending.size() > 0) begin
      error($sformatf("missing east words in %s mode: interval of strobe %0d stopped at group %0d word %0d", mode,
                      pending[0].strobe, pending[0].group, pending[0].position));
    end
  endtask

  // The source counts periods from the strobe, so that every pass from a core reset sees the same
  // samples on the same edges. Samples before the first strobe after a reset are discarded.
  task automatic strobe_from_origin(longint periods);
    int count;
    count = strobe_total;
    strobe_spacing = 0;
    next_strobe = sample_period + periods;
    source_origin = next_strobe;
    wait (strobe_total > count);
  endtask

  // two intervals from the first strobe after a core reset, every east word stamped
  task automatic timed_pass(bf_config_t c, bit capture, output stamped_t words [$]);
    string mode;
    int first;
    int done;
    int edges_before;
    mode = capture ? "capture" : "functional";
    configure(c);
    set_enable(1'b1);
    wait_cycles(20);
    edges_before = axi_edges_in_test;
    if (capture) begin
      enter_capture();
    end
    first = strobe_total;
    done = intervals_done;
    stamped.delete();
    stamping = 1'b1;
    strobe_from_origin(5);
    strobe_following(interval_span(c));
    wait_words(6 * (interval_span(c) + 200), mode);
    stamping = 1'b0;
    words = stamped;
    check(intervals_done == done + 2, $sformatf("%0d of 2 intervals complete in %s mode", intervals_done - done,
                                                mode));
    check(strobe_total == first + 2, $sformatf("strobe count in %s mode", mode));
    wait_cycles(20);
    if (capture) begin
      leave_capture();
      check(axi_edges_in_test == edges_before,
            $sformatf("axi_aclk gave %0d edges in capture mode", axi_edges_in_test - edges_before));
    end
  endtask

  function automatic void compare_passes(bf_config_t c, stamped_t functional [$], stamped_t captured [$]);
    int group_words;
    int last;
    int differing;
    int first;
    string text;
    group_words = 4 * lines;
    for (int g = 0; g < c.groups; g++) begin
      last = (g + 1) * group_words - 1;
      if (last < functional.size() && last < captured.size()) begin
        note($sformatf("group %0d of the first interval: last word on edge %0d in the functional mode, %0d in capture mode",
                       g, functional[last].stamp, captured[last].stamp));
      end
    end
    check(captured.size() == functional.size(),
          $sformatf("%0d east words in capture mode, %0d in the functional mode", captured.size(), functional.size()));
    differing = 0;
    first = -1;
    for (int i = 0; i < functional.size() && i < captured.size(); i++) begin
      checks++;
      if (captured[i].stamp != functional[i].stamp || captured[i].word != functional[i].word) begin
        differing++;
        if (first < 0) begin
          first = i;
        end
      end
    end
    note($sformatf("%0d east words compared edge for edge, %0d differ", functional.size(), differing));
    if (first >= 0) begin
      text = $sformatf("%0d east words differ between the modes; word %0d of group %0d of interval %0d", differing,
                       first % group_words, (first / group_words) % c.groups, first / (group_words * c.groups));
      error({text, $sformatf(" is %h on edge %0d in capture mode, %h on edge %0d in the functional mode",
                             captured[first].word, captured[first].stamp, functional[first].word,
                             functional[first].stamp)});
    end
  endfunction

  task automatic test_capture();
    bf_config_t c;
    stamped_t functional [$];
    stamped_t captured [$];
    power_on();
    c = short_config(tight_config(lanes), 6, 400);

    // The same intervals in the functional mode and, after a core reset, on test_clk alone with the
    // configuration written before the switch. The tight geometry is used because partition 2 sends
    // the last partial sum of most of its groups, so a partition clocked off the others' edges shows.
    timed_pass(c, 1'b0, functional);
    @(negedge clk);
    core_reset(16);
    wait_cycles(12);
    timed_pass(c, 1'b1, captured);
    compare_passes(c, functional, captured);

    // registers kept, strobes counted and STATUS clean after capture mode
    wait_cycles(12);
    check_all_registers();
    set_enable(1'b0);
    final_checks();
  endtask

  // shift mode
  localparam int SCAN_CHAINS = 36;
  localparam int MAX_SHIFTS = 4096;
  localparam int LENGTH_MARGIN = 64;

  logic scan_sent [SCAN_CHAINS][MAX_SHIFTS];
  logic scan_seen [SCAN_CHAINS][MAX_SHIFTS];
  real shift_edge_ns [4 * MAX_SHIFTS];
  int chain_length [SCAN_CHAINS];

  function automatic int chain_phase(int chain);
    return (chain < 32) ? chain / 8 : 0;
  endfunction

  // the shortest length at which every bit out is the bit sent that many shifts before
  function automatic int measured_length(int chain, int shifts);
    bit fits;
    for (int length = 1; length <= shifts - LENGTH_MARGIN; length++) begin
      fits = 1'b1;
      for (int n = length - 1; n < shifts && fits; n++) begin
        fits = scan_seen[chain][n] === scan_sent[chain][n - length + 1];
      end
      if (fits) begin
        return length;
      end
    end
    return 0;
  endfunction

  task automatic check_chain_group(int first, int count, string name);
    int shortest;
    int longest;
    string text;
    shortest = 0;
    longest = 0;
    text = "";
    for (int chain = first; chain < first + count; chain++) begin
      text = {text, $sformatf(" %0d", chain_length[chain])};
      if (chain_length[chain] > 0) begin
        shortest = (shortest == 0 || chain_length[chain] < shortest) ? chain_length[chain] : shortest;
        longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      end
    end
    note($sformatf("%s chain lengths:%s", name, text));
    check(shortest > 0 && 10 * longest <= 11 * shortest,
          $sformatf("%s chains of %0d to %0d flops, not within 10%%", name, shortest, longest));
  endtask

  // Random bits go through every chain of the selected netlists: +shift_chains=partitions for the
  // partition's netlists under the top's RTL, top for the top's netlist with the partitions as RTL.
  task automatic test_shift();
    string selection;
    int shifts;
    int first_chain;
    int last_chain;
    int phase;
    int n;
    int longest;
    real window_start;
    real window_end;
    selection = "all";
    shifts = 3072;
    void'($value$plusargs("shift_chains=%s", selection));
    void'($value$plusargs("shifts=%d", shifts));
    first_chain = (selection == "top") ? 32 : 0;
    last_chain = (selection == "partitions") ? 31 : SCAN_CHAINS - 1;
    check(selection == "all" || selection == "top" || selection == "partitions",
          $sformatf("unknown chain selection %s", selection));
    check(shifts > 2 * LENGTH_MARGIN && shifts <= MAX_SHIFTS, $sformatf("%0d shifts out of range", shifts));
    if (shifts > MAX_SHIFTS) begin
      shifts = MAX_SHIFTS;
    end
    power_on();

    // test mode entered with both clocks low and rst_n low, so that the first test_clk edge after
    // the release is phase 0
    do begin
      @(negedge clk);
      #1;
    end while (clk || test_clk);
    clock_held = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    for (int chain = first_chain; chain <= last_chain; chain++) begin
      scan_sent[chain][0] = 1'($urandom);
      scan_in[chain] = scan_sent[chain][0];
    end
    repeat (4) @(negedge test_clk);
    rst_n = 1'b1;

    // one test_clk edge a phase; each chain takes its next bit after the edge of its phase
    for (int k = 0; k < 4 * shifts; k++) begin
      phase = k % 4;
      n = k / 4;
      @(posedge test_clk);
      shift_edge_ns[k] = $realtime;
      @(negedge test_clk);
      check(test_phase == 2'(k + 1), $sformatf("test_phase %b after %0d shift edges", test_phase, k + 1));
      for (int chain = first_chain; chain <= last_chain; chain++) begin
        if (chain_phase(chain) == phase) begin
          scan_seen[chain][n] = scan_out[chain];
          if (n + 1 < shifts) begin
            scan_sent[chain][n + 1] = 1'($urandom);
            scan_in[chain] = scan_sent[chain][n + 1];
          end
        end
      end
    end

    // lengths by chain, each group within 10%
    longest = 0;
    for (int chain = first_chain; chain <= last_chain; chain++) begin
      chain_length[chain] = measured_length(chain, shifts);
      check(chain_length[chain] > 0,
            $sformatf("scan_out[%0d] follows scan_in[%0d] at no length up to %0d", chain, chain,
                      shifts - LENGTH_MARGIN));
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    if (first_chain == 0) begin
      for (int partition = 0; partition < 4; partition++) begin
        check_chain_group(8 * partition, 8, $sformatf("u_part%0d", partition));
      end
    end
    if (last_chain == SCAN_CHAINS - 1) begin
      check_chain_group(32, 4, "top");
    end

    // every chain full of random bits, a whole number of shift periods
    if (longest == 0 || longest > shifts - LENGTH_MARGIN) begin
      longest = shifts - LENGTH_MARGIN;
    end
    window_start = shift_edge_ns[4 * longest] - 10.0;
    window_end = shift_edge_ns[4 * shifts - 1] + 10.0;
    note($sformatf("%0d shifts, steady from %0.1f ns to %0.1f ns", shifts, window_start, window_end));
    $display("FIGURE shift_start_ns %0.1f", window_start);
    $display("FIGURE shift_end_ns %0.1f", window_end);
    $display("FIGURE shift_longest_chain %0d", longest);
  endtask

  // watchdog
  task automatic watchdog();
    forever begin
      #(1000.0 * period_ns);
      if (cycle > watchdog_cycles) begin
        error($sformatf("watchdog: run still going after %0d cycles", cycle));
        finish_run();
      end
      if (errors >= error_limit) begin
        finish_run();
      end
    end
  endtask

  function automatic logic [5:0] default_pattern(string name);
    if (name == "workload") return pattern_from_text("110110");
    if (name == "tight") return pattern_from_text("011110");
    if (name == "collision") return pattern_from_text("100111");
    if (name == "overrun") return pattern_from_text("111001");
    if (name == "bist") return pattern_from_text("010111");
    if (name == "axi") return pattern_from_text("101101");
    if (name == "config") return pattern_from_text("110011");
    if (name == "reset_core") return pattern_from_text("111100");
    if (name == "reset_axi") return pattern_from_text("001111");
    if (name == "capture") return pattern_from_text("011011");
    return pattern_from_text("101011");
  endfunction

  function automatic longint default_watchdog(string name);
    if (name == "workload") return 140000;
    if (name == "tight") return 100000;
    if (name == "config") return 120000;
    if (name == "overrun") return 120000;
    if (name == "reset_core") return 100000;
    return 80000;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    pattern = default_pattern(test_name);
    if ($value$plusargs("valid=%s", valid_text)) begin
      pattern = pattern_from_text(valid_text);
    end
    watchdog_cycles = default_watchdog(test_name);
    random_patterns = (test_name == "reset_both");
    mirror_reset();
    fork
      forever begin
        if (clock_from_test) begin
          clk = test_clk;
          @(test_clk or clock_from_test);
        end else begin
          #(period_ns / 2.0);
          if (!clock_from_test && !clock_held) begin
            clk = ~clk;
          end
        end
      end
      begin
        #3.1;
        forever begin
          #10.0;
          test_clk = ~test_clk;
        end
      end
      watchdog();
    join_none
    $display("run %s, seed %0d, clk period %0.3f ns, valid slots %s", test_name, seed, period_ns,
             random_patterns ? "random" : pattern_text(pattern));
    case (test_name)
      "workload": test_workload();
      "tight": test_tight();
      "collision": test_collision();
      "overrun": test_overrun();
      "bist": test_bist();
      "axi": test_axi();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "capture": test_capture();
      "shift": test_shift();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
