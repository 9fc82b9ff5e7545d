module partition_control
  import bf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         cmd_valid,
  input  logic [2:0]                   cmd_line,
  input  logic                         cmd_first,
  input  logic [6:0]                   cmd_group,
  input  logic [7:0]                   cmd_base,
  input  logic [1:0]                   cmd_interval,
  input  logic [13:0]                  cmd_depth,
  input  logic [3:0]                   cmd_step,
  input  logic [11:0]                  cmd_dir_x,
  input  logic [11:0]                  cmd_dir_y,
  input  logic [55:0]                  cmd_tx,
  output logic                         cmd_free,
  input  logic                         stat_clear,
  output logic                         stat_overrun,
  output logic                         stat_busy,
  input  logic                         overrun,
  output logic [1:0]                   slot,
  output logic [1:0]                   entry_run,
  output logic [1:0][LANES-1:0]        entry_done,
  output logic [1:0]                   entry_first,
  output logic [1:0][7:0]              entry_base,
  output logic [1:0][1:0]              entry_interval,
  output logic [1:0][13:0]             entry_depth,
  output logic [1:0][3:0]              entry_step,
  output logic [1:0][LINES-1:0][11:0]  entry_dir_x,
  output logic [1:0][LINES-1:0][11:0]  entry_dir_y,
  output logic [1:0][LINES-1:0][55:0]  entry_tx,
  output logic [1:0][6:0]              set_group,
  input  logic [LANES-1:0]             lane_done,
  input  logic [LANES-1:0]             lane_done_entry,
  input  logic                         set_sent,
  input  logic                         set_sent_index
);

  logic        valid_q;
  logic [2:0]  line_q;
  logic        first_q;
  logic [6:0]  group_q;
  logic [7:0]  base_q;
  logic [1:0]  interval_q;
  logic [13:0] depth_q;
  logic [3:0]  step_q;
  logic [11:0] dir_x_q;
  logic [11:0] dir_y_q;
  logic [55:0] tx_q;
  logic        clear_q;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      line_q     <= '0;
      first_q    <= 1'b0;
      group_q    <= '0;
      base_q     <= '0;
      interval_q <= '0;
      depth_q    <= '0;
      step_q     <= '0;
      dir_x_q    <= '0;
      dir_y_q    <= '0;
      tx_q       <= '0;
      clear_q    <= 1'b0;
    end else begin
      valid_q    <= cmd_valid;
      line_q     <= cmd_line;
      first_q    <= cmd_first;
      group_q    <= cmd_group;
      base_q     <= cmd_base;
      interval_q <= cmd_interval;
      depth_q    <= cmd_depth;
      step_q     <= cmd_step;
      dir_x_q    <= cmd_dir_x;
      dir_y_q    <= cmd_dir_y;
      tx_q       <= cmd_tx;
      clear_q    <= stat_clear;
    end
  end

  // lane slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // command n uses entry and accumulator set n mod 2
  logic       fill_entry;
  logic [1:0] entry_held;
  logic [6:0] entry_group [2];
  logic       last_beat;

  assign last_beat = valid_q & (line_q == 3'(LINES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_entry <= 1'b0;
    end else if (last_beat) begin
      fill_entry <= ~fill_entry;
    end
  end

  // every beat repeats the group fields, line fields go to their own gated row
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        group_clk;
    logic        first_row;
    logic [6:0]  group_row;
    logic [7:0]  base_row;
    logic [1:0]  interval_row;
    logic [13:0] depth_row;
    logic [3:0]  step_row;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (valid_q & (fill_entry == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_row    <= 1'b0;
        group_row    <= '0;
        base_row     <= '0;
        interval_row <= '0;
        depth_row    <= '0;
        step_row     <= '0;
      end else begin
        first_row    <= first_q;
        group_row    <= group_q;
        base_row     <= base_q;
        interval_row <= interval_q;
        depth_row    <= depth_q;
        step_row     <= step_q;
      end
    end

    assign entry_first[entry]    = first_row;
    assign entry_group[entry]    = group_row;
    assign entry_base[entry]     = base_row;
    assign entry_interval[entry] = interval_row;
    assign entry_depth[entry]    = depth_row;
    assign entry_step[entry]     = step_row;

    for (genvar line = 0; line < LINES; line++) begin : g_line
      logic        line_clk;
      logic [11:0] dir_x_row;
      logic [11:0] dir_y_row;
      logic [55:0] tx_row;

      clock_gate u_line_gate (
        .clk         (clk),
        .enable      (valid_q & (fill_entry == 1'(entry)) & (line_q == 3'(line))),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
          dir_x_row <= '0;
          dir_y_row <= '0;
          tx_row    <= '0;
        end else begin
          dir_x_row <= dir_x_q;
          dir_y_row <= dir_y_q;
          tx_row    <= tx_q;
        end
      end

      assign entry_dir_x[entry][line] = dir_x_row;
      assign entry_dir_y[entry][line] = dir_y_row;
      assign entry_tx[entry][line]    = tx_row;
    end
  end

  // entry and set states
  logic [1:0] set_busy;
  logic [1:0] claim;
  logic [1:0] release_entry;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      claim[entry]         = entry_held[entry] & ~entry_run[entry] & ~set_busy[entry];
      release_entry[entry] = entry_run[entry] & (&entry_done[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_held <= '0;
      entry_run  <= '0;
      entry_done <= '0;
      set_busy   <= '0;
      set_group  <= '0;
      cmd_free   <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (last_beat & (fill_entry == 1'(entry))) begin
          entry_held[entry] <= 1'b1;
        end else if (release_entry[entry]) begin
          entry_held[entry] <= 1'b0;
        end
        if (claim[entry]) begin
          entry_run[entry] <= 1'b1;
          set_group[entry] <= entry_group[entry];
        end else if (release_entry[entry]) begin
          entry_run[entry] <= 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (release_entry[entry]) begin
            entry_done[entry][lane] <= 1'b0;
          end else if (lane_done[lane] & (lane_done_entry[lane] == 1'(entry))) begin
            entry_done[entry][lane] <= 1'b1;
          end
        end
        if (claim[entry]) begin
          set_busy[entry] <= 1'b1;
        end else if (set_sent & (set_sent_index == 1'(entry))) begin
          set_busy[entry] <= 1'b0;
        end
      end
      cmd_free <= |release_entry;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_overrun <= 1'b0;
      stat_busy    <= 1'b0;
    end else begin
      stat_overrun <= (stat_overrun & ~clear_q) | overrun;
      stat_busy    <= (|entry_held) | (|set_busy);
    end
  end

endmodule
