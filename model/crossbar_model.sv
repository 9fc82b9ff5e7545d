module crossbar_model;
  import bf_model_pkg::*;

  localparam int INTERVAL_CYCLES = 30000;
  localparam int INTERVAL_PERIODS = 5000;
  localparam int HISTORY = 192;
  localparam int BANKS = 6;
  localparam int PAIRS = 64;
  localparam int MAX_LANES = 4;
  localparam int MAX_DEPTH = 16;
  localparam int MAX_PARTS = 4;
  localparam int INTERVALS = 4;
  localparam int MAX_GROUPS = 80;
  localparam int RUN_GROUPS = INTERVALS * MAX_GROUPS;
  localparam int FOCAL = 4 * MAX_GROUPS;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int POLICY_SPEC = 0;
  localparam int POLICY_WRITE_FIRST = 1;
  localparam int POLICY_WAIT_TWO = 2;

  // surrounding pipeline, in cycles
  localparam int SEQUENCER_LEAD = 2;
  localparam int COMMAND_REGISTERS = 2;
  localparam int CREDIT_RETURN = 3;
  localparam int SUM_LATENCY = 5;

  // settings of one run
  bf_config_t cfg;
  int lanes;
  int lines;
  int groups;
  int queue_depth;
  int engine_latency;
  bit push_together;
  int policy;
  int beat_offset[4];
  int beat_of_cycle[6];
  bit part_active[MAX_PARTS];

  // geometry tables
  int sample_table[ARRAY_ELEMENTS * MAX_LINES * FOCAL];
  int release_table[MAX_GROUPS];
  int oldest_table[MAX_PARTS][MAX_GROUPS];

  // request queues and engine pipelines
  int queue_bank[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int queue_addr[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int queue_period[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int queue_group[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int queue_head[MAX_PARTS][MAX_LANES];
  int queue_count[MAX_PARTS][MAX_LANES];
  int flight_due[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int flight_bank[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int flight_addr[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int flight_period[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int flight_group[MAX_PARTS][MAX_LANES][MAX_DEPTH];
  int flight_head[MAX_PARTS][MAX_LANES];
  int flight_count[MAX_PARTS][MAX_LANES];
  int engine_group[MAX_PARTS][MAX_LANES];
  int engine_pair[MAX_PARTS][MAX_LANES];
  int engine_next[MAX_PARTS][MAX_LANES];

  // crossbar
  bit pending[MAX_PARTS][MAX_LANES];
  bit issue_active[MAX_PARTS];
  bit wait_valid[MAX_PARTS][BANKS];
  int wait_addr[MAX_PARTS][BANKS];
  bit late_valid[MAX_PARTS][BANKS];

  // sequencer and command credits
  int credits[MAX_PARTS];
  int credit_due[MAX_PARTS][4];
  int credit_pending[MAX_PARTS];
  int sequencer_next;
  int sequencer_busy;

  // group records
  int release_cycle[RUN_GROUPS];
  int arrive_cycle[RUN_GROUPS];
  bit dropped[RUN_GROUPS];
  int first_window[MAX_PARTS][RUN_GROUPS];
  int first_issue[MAX_PARTS][RUN_GROUPS];
  int last_grant[MAX_PARTS][RUN_GROUPS];
  int granted[MAX_PARTS][RUN_GROUPS];
  int lanes_done[MAX_PARTS][RUN_GROUPS];
  int done_cycle[MAX_PARTS][RUN_GROUPS];
  int early_reads[MAX_PARTS][RUN_GROUPS];
  int late_reads[MAX_PARTS][RUN_GROUPS];
  int started_list[MAX_PARTS][RUN_GROUPS];
  int started_count[MAX_PARTS];
  int groups_done;
  int groups_expected;

  // interval counters
  int lost_lane[MAX_PARTS][INTERVALS];
  int lost_wait[MAX_PARTS][INTERVALS];
  int stale_reads[MAX_PARTS][INTERVALS];
  int write_after_read[MAX_PARTS][INTERVALS];
  int write_after_write[MAX_PARTS][INTERVALS];
  int lane_grants[MAX_PARTS][INTERVALS][MAX_LANES];
  int skipped_windows[MAX_PARTS][INTERVALS];
  int starved_cycles[MAX_PARTS][INTERVALS];

  // results of the last run, worst over partitions and steady intervals
  int result_span;
  int result_sum;
  real result_pct;
  int result_lost_lane;
  int result_lost_wait;
  int result_write_wait;
  int result_overrun_groups;
  int result_min_slack;
  int result_max_duration;
  int result_skipped;
  int result_starved;
  int result_min_window;
  int result_dropped;
  int result_stale;
  int part_busy[MAX_PARTS];
  int part_longest[MAX_PARTS];
  int part_lost_write[MAX_PARTS];
  int part_skipped[MAX_PARTS];
  int part_slack[MAX_PARTS];
  int part_overrun[MAX_PARTS];

  int fd_groups;

  // geometry tables
  task automatic build_tables();
    int t;
    int tmin;
    for (int e = 0; e < ARRAY_ELEMENTS; e++) begin
      for (int l = 0; l < lines; l++) begin
        for (int k = 0; k < 4 * groups; k++) begin
          sample_table[(e * MAX_LINES + l) * FOCAL + k] = sample_index(cfg, e, l, k);
        end
      end
    end
    for (int g = 0; g < groups; g++) begin
      release_table[g] = release_period(cfg, g);
      for (int p = 0; p < MAX_PARTS; p++) begin
        tmin = NEVER;
        for (int i = 0; i < PARTITION_ELEMENTS; i++) begin
          for (int l = 0; l < lines; l++) begin
            for (int k = 4 * g; k < 4 * g + 4; k++) begin
              t = sample_table[((PARTITION_ELEMENTS * p + i) * MAX_LINES + l) * FOCAL + k];
              tmin = (t < tmin) ? t : tmin;
            end
          end
        end
        oldest_table[p][g] = tmin;
      end
    end
    for (int c = 0; c < 6; c++) begin
      beat_of_cycle[c] = -1;
    end
    for (int v = 0; v < 4; v++) begin
      beat_of_cycle[beat_offset[v]] = v;
    end
  endtask

  // last cycle at which the group's oldest sample is still in the history
  function automatic int latest_finish(int p, int gi);
    int n0;
    n0 = (gi / groups) * INTERVAL_PERIODS;
    return 6 * (n0 + oldest_table[p][gi % groups] + HISTORY - 1) + beat_offset[0] - 1;
  endfunction

  function automatic int strobe_cycle(int interval);
    return interval * INTERVAL_CYCLES + beat_offset[0];
  endfunction

  task automatic clear_state();
    for (int p = 0; p < MAX_PARTS; p++) begin
      for (int j = 0; j < MAX_LANES; j++) begin
        queue_head[p][j] = 0;
        queue_count[p][j] = 0;
        flight_head[p][j] = 0;
        flight_count[p][j] = 0;
        engine_group[p][j] = -1;
        engine_pair[p][j] = 0;
        engine_next[p][j] = 0;
        pending[p][j] = 0;
      end
      issue_active[p] = 0;
      for (int b = 0; b < BANKS; b++) begin
        wait_valid[p][b] = 0;
        wait_addr[p][b] = 0;
        late_valid[p][b] = 0;
      end
      credits[p] = 2;
      credit_pending[p] = 0;
      started_count[p] = 0;
      for (int n = 0; n < INTERVALS; n++) begin
        lost_lane[p][n] = 0;
        lost_wait[p][n] = 0;
        stale_reads[p][n] = 0;
        write_after_read[p][n] = 0;
        write_after_write[p][n] = 0;
        skipped_windows[p][n] = 0;
        starved_cycles[p][n] = 0;
        for (int j = 0; j < MAX_LANES; j++) begin
          lane_grants[p][n][j] = 0;
        end
      end
      for (int gi = 0; gi < RUN_GROUPS; gi++) begin
        first_window[p][gi] = NEVER;
        first_issue[p][gi] = NEVER;
        last_grant[p][gi] = NEVER;
        granted[p][gi] = 0;
        lanes_done[p][gi] = 0;
        done_cycle[p][gi] = NEVER;
        early_reads[p][gi] = 0;
        late_reads[p][gi] = 0;
      end
    end
    for (int gi = 0; gi < RUN_GROUPS; gi++) begin
      release_cycle[gi] = NEVER;
      arrive_cycle[gi] = NEVER;
      dropped[gi] = 0;
    end
    sequencer_next = 0;
    sequencer_busy = 0;
    groups_done = 0;
    groups_expected = 0;
  endtask

  // an accumulator set is free once the sums of the group two starts back have left every partition
  function automatic bit set_free(int p, int cycle);
    int prior;
    int finish;
    if (started_count[p] < 2) begin
      return 1;
    end
    prior = started_list[p][started_count[p] - 2];
    finish = 0;
    for (int q = 0; q < MAX_PARTS; q++) begin
      if (part_active[q]) begin
        if (done_cycle[q][prior] == NEVER) begin
          return 0;
        end
        finish = (done_cycle[q][prior] > finish) ? done_cycle[q][prior] : finish;
      end
    end
    return cycle >= finish + SUM_LATENCY + 4 * lines;
  endfunction

  task automatic produce_pair(int p, int j, int cycle);
    int gi;
    int g;
    int n0;
    int pair;
    int element;
    int line;
    int t;
    int period;
    int h;
    int slot;
    gi = engine_group[p][j];
    g = gi % groups;
    n0 = (gi / groups) * INTERVAL_PERIODS;
    pair = engine_pair[p][j];
    element = pair / 2;
    line = j + (pair % 2) * lanes;
    for (int f = 0; f < 4; f++) begin
      t = sample_table[((PARTITION_ELEMENTS * p + element) * MAX_LINES + line) * FOCAL + 4 * g + f];
      period = n0 + t;
      h = period % HISTORY;
      slot = (flight_head[p][j] + flight_count[p][j]) % MAX_DEPTH;
      flight_due[p][j][slot] = cycle + engine_latency + (push_together ? 3 : f);
      flight_bank[p][j][slot] = (h % 6 + element / 4) % 6;
      flight_addr[p][j][slot] = 8 * (h / 6) + element / 4;
      flight_period[p][j][slot] = period;
      flight_group[p][j][slot] = gi;
      flight_count[p][j]++;
    end
    engine_pair[p][j]++;
    if (engine_pair[p][j] == PAIRS) begin
      lanes_done[p][gi]++;
      if (lanes_done[p][gi] == lanes) begin
        credit_due[p][credit_pending[p]] = cycle + engine_latency + 3 + CREDIT_RETURN;
        credit_pending[p]++;
      end
      engine_group[p][j] = -1;
      engine_next[p][j] = gi + 1;
    end
  endtask

  task automatic grant_read(int p, int j, int cycle, bit stale);
    int head;
    int gi;
    int interval;
    int age;
    head = queue_head[p][j];
    gi = queue_group[p][j][head];
    interval = gi / groups;
    age = (cycle - beat_offset[0]) / 6 - queue_period[p][j][head];

    // a read that beats a new write of its own word returns the old word, so its age must be out of range
    if (stale) begin
      stale_reads[p][interval]++;
      if (age >= 1 && age <= HISTORY - 2) begin
        $fatal(1, "partition %0d lane %0d cycle %0d: read of a word being written at age %0d", p, j, cycle, age);
      end
    end
    if (age < 1) begin
      early_reads[p][gi]++;
    end
    if (age > HISTORY - 2) begin
      late_reads[p][gi]++;
    end
    lane_grants[p][interval][j]++;
    granted[p][gi]++;
    last_grant[p][gi] = cycle;
    if (granted[p][gi] == lanes * PAIRS * 4) begin
      done_cycle[p][gi] = cycle;
      groups_done++;
    end
    queue_head[p][j] = (head + 1) % MAX_DEPTH;
    queue_count[p][j]--;
    pending[p][j] = 0;
  endtask

  task automatic crossbar_cycle(int p, int cycle, bit write_valid[BANKS], int write_addr[BANKS]);
    bit all_heads;
    bit busy;
    int winner;
    int word;
    int interval;
    int head;
    int gi;
    bit forced;
    bit stale[MAX_LANES];
    bit next_valid[BANKS];
    int next_addr[BANKS];
    bit next_late[BANKS];
    bit served[MAX_LANES];

    interval = cycle / INTERVAL_CYCLES;
    interval = (interval < INTERVALS) ? interval : INTERVALS - 1;

    // issue
    if (!issue_active[p]) begin
      all_heads = 1;
      busy = 0;
      for (int j = 0; j < lanes; j++) begin
        all_heads = all_heads && (queue_count[p][j] > 0);
        busy = busy || (queue_count[p][j] > 0) || (flight_count[p][j] > 0) || (engine_group[p][j] >= 0);
      end
      if (all_heads) begin
        issue_active[p] = 1;
        for (int j = 0; j < lanes; j++) begin
          pending[p][j] = 1;
        end
        gi = queue_group[p][0][queue_head[p][0]];
        if (first_issue[p][gi] == NEVER) begin
          first_issue[p][gi] = cycle;
        end
      end else if (busy) begin
        starved_cycles[p][interval]++;
      end
    end

    // banks
    for (int j = 0; j < MAX_LANES; j++) begin
      served[j] = 0;
      stale[j] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      next_valid[b] = 0;
      next_addr[b] = 0;
      next_late[b] = 0;
      winner = -1;
      for (int j = lanes - 1; j >= 0; j--) begin
        if (pending[p][j] && queue_bank[p][j][queue_head[p][j]] == b) begin
          winner = j;
        end
      end
      case (policy)
        POLICY_WRITE_FIRST: forced = write_valid[b];
        POLICY_WAIT_TWO: forced = late_valid[p][b];
        default: forced = wait_valid[p][b];
      endcase

      if (forced) begin
        for (int j = 0; j < lanes; j++) begin
          head = queue_head[p][j];
          if (pending[p][j] && queue_bank[p][j][head] == b) begin
            lost_wait[p][queue_group[p][j][head] / groups]++;
          end
        end
        if (policy == POLICY_WAIT_TWO && wait_valid[p][b]) begin
          next_late[b] = 1;
          write_after_write[p][interval]++;
        end
        if (policy != POLICY_WRITE_FIRST && write_valid[b]) begin
          next_valid[b] = 1;
          next_addr[b] = write_addr[b];
          write_after_write[p][interval]++;
        end
      end else if (winner >= 0) begin
        word = queue_addr[p][winner][queue_head[p][winner]];
        for (int j = 0; j < lanes; j++) begin
          head = queue_head[p][j];
          if (pending[p][j] && queue_bank[p][j][head] == b) begin
            if (queue_addr[p][j][head] == word) begin
              served[j] = 1;
              stale[j] = (write_valid[b] && write_addr[b] == word) || (wait_valid[p][b] && wait_addr[p][b] == word);
            end else begin
              lost_lane[p][queue_group[p][j][head] / groups]++;
            end
          end
        end
        if (wait_valid[p][b]) begin
          next_late[b] = 1;
          write_after_read[p][interval]++;
        end
        if (write_valid[b]) begin
          next_valid[b] = 1;
          next_addr[b] = write_addr[b];
          write_after_read[p][interval]++;
        end
      end else if (wait_valid[p][b] && write_valid[b]) begin
        next_valid[b] = 1;
        next_addr[b] = write_addr[b];
        write_after_write[p][interval]++;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      wait_valid[p][b] = next_valid[b];
      wait_addr[p][b] = next_addr[b];
      late_valid[p][b] = next_late[b];
    end

    // grants
    for (int j = 0; j < lanes; j++) begin
      if (served[j]) begin
        grant_read(p, j, cycle, stale[j]);
      end
    end
    if (issue_active[p]) begin
      busy = 0;
      for (int j = 0; j < lanes; j++) begin
        busy = busy || pending[p][j];
      end
      issue_active[p] = busy;
    end
  endtask

  task automatic engine_window(int p, int j, int cycle, int room);
    int candidate;
    int interval;
    if (engine_group[p][j] < 0) begin
      candidate = engine_next[p][j];
      while (candidate < RUN_GROUPS && dropped[candidate]) begin
        candidate++;
      end
      engine_next[p][j] = candidate;
      if (candidate < RUN_GROUPS && arrive_cycle[candidate] <= cycle) begin
        if (first_window[p][candidate] != NEVER) begin
          engine_group[p][j] = candidate;
          engine_pair[p][j] = 0;
        end else if (set_free(p, cycle)) begin
          first_window[p][candidate] = cycle;
          started_list[p][started_count[p]] = candidate;
          started_count[p]++;
          engine_group[p][j] = candidate;
          engine_pair[p][j] = 0;
        end
      end
    end
    if (engine_group[p][j] >= 0) begin
      if (room >= 4) begin
        produce_pair(p, j, cycle);
      end else begin
        interval = engine_group[p][j] / groups;
        skipped_windows[p][interval]++;
      end
    end
  endtask

  task automatic sequencer_cycle(int cycle);
    int interval;
    int g;
    int strobe;
    bit credit_ok;
    if (sequencer_next >= RUN_GROUPS || cycle < sequencer_busy) begin
      return;
    end
    interval = sequencer_next / groups;
    g = sequencer_next % groups;
    strobe = strobe_cycle(interval) - SEQUENCER_LEAD;
    if (cycle >= strobe + 2 * INTERVAL_CYCLES) begin
      for (int gi = sequencer_next; gi < (interval + 1) * groups; gi++) begin
        dropped[gi] = 1;
      end
      sequencer_next = (interval + 1) * groups;
      return;
    end
    credit_ok = 1;
    for (int p = 0; p < MAX_PARTS; p++) begin
      if (part_active[p] && credits[p] == 0) begin
        credit_ok = 0;
      end
    end
    if (credit_ok && cycle >= strobe + 6 * release_table[g]) begin
      release_cycle[sequencer_next] = cycle;
      arrive_cycle[sequencer_next] = cycle + lines + COMMAND_REGISTERS;
      for (int p = 0; p < MAX_PARTS; p++) begin
        if (part_active[p]) begin
          credits[p]--;
        end
      end
      sequencer_next++;
      sequencer_busy = cycle + lines;
    end
  endtask

  task automatic simulate();
    int limit;
    int n;
    int beat;
    int h;
    int slot;
    int room[MAX_LANES];
    bit write_valid[BANKS];
    int write_addr[BANKS];
    int active_parts;

    clear_state();
    active_parts = 0;
    for (int p = 0; p < MAX_PARTS; p++) begin
      active_parts += part_active[p] ? 1 : 0;
    end
    limit = (INTERVALS + 1) * INTERVAL_CYCLES;

    for (int cycle = 0; cycle < limit; cycle++) begin
      // command credits
      for (int p = 0; p < MAX_PARTS; p++) begin
        if (part_active[p] && credit_pending[p] > 0 && credit_due[p][0] <= cycle) begin
          credits[p]++;
          for (int i = 1; i < credit_pending[p]; i++) begin
            credit_due[p][i - 1] = credit_due[p][i];
          end
          credit_pending[p]--;
        end
      end

      sequencer_cycle(cycle);

      // sample writes of this cycle
      for (int b = 0; b < BANKS; b++) begin
        write_valid[b] = 0;
        write_addr[b] = 0;
      end
      beat = beat_of_cycle[cycle % 6];
      if (beat >= 0) begin
        n = cycle / 6;
        h = n % HISTORY;
        for (int i = 0; i < 2; i++) begin
          write_valid[(h % 6 + 2 * beat + i) % 6] = 1;
          write_addr[(h % 6 + 2 * beat + i) % 6] = 8 * (h / 6) + 2 * beat + i;
        end
      end

      for (int p = 0; p < MAX_PARTS; p++) begin
        if (part_active[p]) begin
          // engine outputs reach the queues
          for (int j = 0; j < lanes; j++) begin
            while (flight_count[p][j] > 0 && flight_due[p][j][flight_head[p][j]] <= cycle) begin
              slot = (queue_head[p][j] + queue_count[p][j]) % MAX_DEPTH;
              queue_bank[p][j][slot] = flight_bank[p][j][flight_head[p][j]];
              queue_addr[p][j][slot] = flight_addr[p][j][flight_head[p][j]];
              queue_period[p][j][slot] = flight_period[p][j][flight_head[p][j]];
              queue_group[p][j][slot] = flight_group[p][j][flight_head[p][j]];
              queue_count[p][j]++;
              flight_head[p][j] = (flight_head[p][j] + 1) % MAX_DEPTH;
              flight_count[p][j]--;
            end
            room[j] = queue_depth - queue_count[p][j] - flight_count[p][j];
          end

          crossbar_cycle(p, cycle, write_valid, write_addr);

          for (int j = 0; j < lanes; j++) begin
            if (cycle % 4 == j) begin
              engine_window(p, j, cycle, room[j]);
            end
          end
        end
      end

      // all groups formed
      if (cycle % 256 == 0) begin
        groups_expected = 0;
        for (int gi = 0; gi < RUN_GROUPS; gi++) begin
          groups_expected += dropped[gi] ? 0 : active_parts;
        end
        if (groups_done == groups_expected) begin
          break;
        end
      end
    end
  endtask

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // figures of one run
  task automatic report(string name, bit print_groups);
    int span;
    int sum;
    int duration;
    int slack;
    int window;
    int min_slack;
    int min_window;
    int max_duration;
    int overrun_groups;
    int first;
    int last;
    int gi;
    int strobe;
    int latest;
    real pct;
    real worst_pct;

    result_span = 0;
    result_sum = 0;
    result_pct = 100.0;
    result_lost_lane = 0;
    result_lost_wait = 0;
    result_write_wait = 0;
    result_overrun_groups = 0;
    result_min_slack = NEVER;
    result_min_window = NEVER;
    result_max_duration = 0;
    result_skipped = 0;
    result_starved = 0;
    result_dropped = 0;
    result_stale = 0;
    for (int p = 0; p < MAX_PARTS; p++) begin
      part_busy[p] = 0;
      part_longest[p] = 0;
      part_lost_write[p] = 0;
      part_skipped[p] = 0;
      part_slack[p] = NEVER;
      part_overrun[p] = 0;
    end
    for (int i = 0; i < RUN_GROUPS; i++) begin
      result_dropped += dropped[i] ? 1 : 0;
    end

    for (int p = 0; p < MAX_PARTS; p++) begin
      if (!part_active[p]) begin
        continue;
      end
      for (int n = 1; n < INTERVALS - 1; n++) begin
        sum = 0;
        min_slack = NEVER;
        min_window = NEVER;
        max_duration = 0;
        overrun_groups = 0;
        first = first_issue[p][n * groups];
        last = last_grant[p][(n + 1) * groups - 1];
        span = (first == NEVER || last == NEVER) ? NEVER : last - first + 1;
        strobe = strobe_cycle(n);
        for (int g = 0; g < groups; g++) begin
          gi = n * groups + g;
          if (dropped[gi] || done_cycle[p][gi] == NEVER) begin
            overrun_groups++;
            continue;
          end
          duration = last_grant[p][gi] - first_issue[p][gi] + 1;
          sum += duration;
          max_duration = (duration > max_duration) ? duration : max_duration;
          latest = latest_finish(p, gi);
          slack = latest - last_grant[p][gi];
          min_slack = (slack < min_slack) ? slack : min_slack;
          window = latest - (strobe - SEQUENCER_LEAD + 6 * release_table[g]);
          min_window = (window < min_window) ? window : min_window;
          if (early_reads[p][gi] > 0 || late_reads[p][gi] > 0) begin
            overrun_groups++;
          end
          if (print_groups && n == 1) begin
            $fdisplay(fd_groups, "GROUP %s p%0d g%0d release %0d first_window %0d first_issue %0d last_grant %0d latest_finish %0d slack %0d duration %0d early_reads %0d late_reads %0d",
                      name, p, g, release_cycle[gi] - strobe, first_window[p][gi] - strobe, first_issue[p][gi] - strobe,
                      last_grant[p][gi] - strobe, latest - strobe, slack, duration, early_reads[p][gi], late_reads[p][gi]);
          end
        end
        worst_pct = 100.0;
        for (int j = 0; j < lanes; j++) begin
          pct = 100.0 * lane_grants[p][n][j] / INTERVAL_CYCLES;
          worst_pct = (pct < worst_pct) ? pct : worst_pct;
        end
        $display("ROW %s p%0d i%0d busy %6d span %6d group %4d issue %6.2f lost_lane %5d lost_write %5d stale %4d write_wait %5d write_write %4d skipped %5d starved %5d window %4d slack %6d overrun %2d",
                 padded(name, 28), p, n, sum, span, max_duration, worst_pct, lost_lane[p][n], lost_wait[p][n], stale_reads[p][n],
                 write_after_read[p][n], write_after_write[p][n], skipped_windows[p][n], starved_cycles[p][n],
                 min_window, min_slack, overrun_groups);
        result_span = (span > result_span) ? span : result_span;
        result_sum = (sum > result_sum) ? sum : result_sum;
        result_pct = (worst_pct < result_pct) ? worst_pct : result_pct;
        result_lost_lane = (lost_lane[p][n] > result_lost_lane) ? lost_lane[p][n] : result_lost_lane;
        result_lost_wait = (lost_wait[p][n] > result_lost_wait) ? lost_wait[p][n] : result_lost_wait;
        result_write_wait = (write_after_read[p][n] > result_write_wait) ? write_after_read[p][n] : result_write_wait;
        result_overrun_groups = (overrun_groups > result_overrun_groups) ? overrun_groups : result_overrun_groups;
        result_min_slack = (min_slack < result_min_slack) ? min_slack : result_min_slack;
        result_min_window = (min_window < result_min_window) ? min_window : result_min_window;
        result_max_duration = (max_duration > result_max_duration) ? max_duration : result_max_duration;
        result_skipped = (skipped_windows[p][n] > result_skipped) ? skipped_windows[p][n] : result_skipped;
        result_starved = (starved_cycles[p][n] > result_starved) ? starved_cycles[p][n] : result_starved;
        result_stale = (stale_reads[p][n] > result_stale) ? stale_reads[p][n] : result_stale;
        part_busy[p] = (sum > part_busy[p]) ? sum : part_busy[p];
        part_longest[p] = (max_duration > part_longest[p]) ? max_duration : part_longest[p];
        part_lost_write[p] = (lost_wait[p][n] > part_lost_write[p]) ? lost_wait[p][n] : part_lost_write[p];
        part_skipped[p] = (skipped_windows[p][n] > part_skipped[p]) ? skipped_windows[p][n] : part_skipped[p];
        part_slack[p] = (min_slack < part_slack[p]) ? min_slack : part_slack[p];
        part_overrun[p] = (overrun_groups > part_overrun[p]) ? overrun_groups : part_overrun[p];
      end
    end
    $display("TABLE %s %6d %6d %5d %6.2f %6d %6d %6d %6d %6d %5d %7d %4d",
             padded(name, 28), result_sum, result_span, result_max_duration, result_pct, result_lost_lane, result_lost_wait,
             result_write_wait, result_skipped, result_starved, result_min_window, result_min_slack,
             result_overrun_groups + result_dropped);
  endtask

  task automatic figures(string prefix);
    $display("FIGURE %s_busy_cycles %0d", prefix, result_sum);
    $display("FIGURE %s_span_cycles %0d", prefix, result_span);
    $display("FIGURE %s_longest_group_cycles %0d", prefix, result_max_duration);
    $display("FIGURE %s_lane_issue_pct %0.2f", prefix, result_pct);
    $display("FIGURE %s_lost_to_lane %0d", prefix, result_lost_lane);
    $display("FIGURE %s_lost_to_write %0d", prefix, result_lost_wait);
    $display("FIGURE %s_writes_delayed %0d", prefix, result_write_wait);
    $display("FIGURE %s_min_slack_cycles %0d", prefix, result_min_slack);
    $display("FIGURE %s_overrun_groups %0d", prefix, result_overrun_groups + result_dropped);
    $display("FIGURE %s_skipped_windows %0d", prefix, result_skipped);
    $display("FIGURE %s_stale_reads %0d", prefix, result_stale);
    $display("FIGURE %s_release_window_cycles %0d", prefix, result_min_window);
    for (int p = 0; p < MAX_PARTS; p++) begin
      $display("FIGURE %s_p%0d_busy_cycles %0d", prefix, p, part_busy[p]);
      $display("FIGURE %s_p%0d_longest_group_cycles %0d", prefix, p, part_longest[p]);
      $display("FIGURE %s_p%0d_lost_to_write %0d", prefix, p, part_lost_write[p]);
      $display("FIGURE %s_p%0d_skipped_windows %0d", prefix, p, part_skipped[p]);
      $display("FIGURE %s_p%0d_min_slack_cycles %0d", prefix, p, part_slack[p]);
      $display("FIGURE %s_p%0d_overrun_groups %0d", prefix, p, part_overrun[p]);
    end
  endtask

  task automatic set_pattern(int o0, int o1, int o2, int o3);
    beat_offset[0] = o0;
    beat_offset[1] = o1;
    beat_offset[2] = o2;
    beat_offset[3] = o3;
  endtask

  task automatic run(string name, bf_config_t c, int depth, bit print_groups);
    if (c.groups > MAX_GROUPS || c.lanes > MAX_LANES || depth > MAX_DEPTH) begin
      $fatal(1, "run %s is larger than the model's tables", name);
    end
    cfg = c;
    lanes = c.lanes;
    lines = 2 * c.lanes;
    groups = c.groups;
    queue_depth = depth;
    for (int p = 0; p < MAX_PARTS; p++) begin
      part_active[p] = 1;
    end
    build_tables();
    simulate();
    report(name, print_groups);
  endtask

  task automatic nominal();
    set_pattern(0, 1, 2, 3);
    engine_latency = 4;
    push_together = 0;
    policy = POLICY_SPEC;
  endtask

  initial begin
    bf_config_t workload;
    bf_config_t tight;
    string log_name;
    string label;
    bf_config_t geometry;
    int depth;
    int run_depth;
    int run_count;
    bit sweep;

    if (!$value$plusargs("groups=%s", log_name)) begin
      log_name = "model_groups.txt";
    end
    fd_groups = $fopen(log_name, "w");
    if (fd_groups == 0) begin
      $fatal(1, "cannot open %s", log_name);
    end
    if (!$value$plusargs("depth=%d", depth)) begin
      depth = 12;
    end
    if (depth < 4 || depth > MAX_DEPTH) begin
      $fatal(1, "queue depth %0d outside 4 to %0d", depth, MAX_DEPTH);
    end
    sweep = !$test$plusargs("nominal");
    workload = workload_config(4);
    tight = tight_config(4);
    $display("FIGURE model_workload_first_depth %0d", workload.first_depth);
    $display("FIGURE model_tight_first_depth %0d", tight.first_depth);
    $display("FIGURE model_aperture %0d", workload.aperture);
    $display("FIGURE model_projection_bound %0d", projection_bound(workload));
    $display("FIGURE model_workload_first_release_margin %0d", release_margin(workload, 0));
    $display("FIGURE model_workload_last_release_margin %0d", release_margin(workload, workload.groups - 1));
    $display("FIGURE model_tight_first_release_margin %0d", release_margin(tight, 0));
    $display("FIGURE model_tight_last_release_margin %0d", release_margin(tight, tight.groups - 1));
    $display("TABLE %s %6s %6s %5s %6s %6s %6s %6s %6s %6s %5s %7s %4s", padded("run", 28), "busy", "span", "group", "issue",
             "lane", "write", "wwait", "skip", "starve", "window", "slack", "over");

    // runs 0 and 1 are the nominal geometries, the others vary one setting
    run_count = sweep ? 20 : 2;
    for (int index = 0; index < run_count; index++) begin
      nominal();
      run_depth = depth;
      if (index inside {1, 3, 8, 10, 12, 14, 16}) begin
        geometry = tight;
        label = "tight";
      end else begin
        geometry = workload;
        label = "workload";
      end
      case (index)
        2, 3: run_depth = depth + 4;
        4: engine_latency = 2;
        5: engine_latency = 6;
        6: push_together = 1;
        7, 8: set_pattern(0, 1, 3, 4);
        9, 10: set_pattern(0, 2, 3, 5);
        11, 12: set_pattern(0, 1, 2, 5);
        13, 14: policy = POLICY_WRITE_FIRST;
        15, 16: policy = POLICY_WAIT_TWO;
        17: geometry = spiral_config(4, 11);
        18: geometry = spiral_config(4, 13);
        19: geometry = spiral_config(4, 14);
        default: ;
      endcase
      if (index >= 17) begin
        label = $sformatf("step %0d", geometry.step);
      end
      label = $sformatf("%s q%0d", label, run_depth);
      case (index)
        4, 5: label = $sformatf("%s latency %0d", label, engine_latency);
        6: label = {label, " pushed together"};
        7, 8, 9, 10, 11, 12: label = $sformatf("%s valid %0d%0d%0d%0d", label, beat_offset[0], beat_offset[1], beat_offset[2], beat_offset[3]);
        13, 14: label = {label, " writes first"};
        15, 16: label = {label, " two-cycle wait"};
        default: ;
      endcase
      if (run_depth <= MAX_DEPTH) begin
        run(label, geometry, run_depth, index < 2);
        if (index < 2) begin
          figures($sformatf("model_%s_q%0d", (index == 0) ? "workload" : "tight", depth));
        end
      end
    end

    $fclose(fd_groups);
    $finish;
  end

endmodule
