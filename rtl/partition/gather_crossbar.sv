module gather_crossbar
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0][8:0]  head_request,
  output logic                   pop,
  input  logic [BANKS-1:0]       write_new,
  input  logic [BANKS-1:0]       write_wait,
  input  logic [BANKS-1:0][7:0]  write_addr,
  output logic [BANKS-1:0]       write_lost,
  input  logic [8:0]             period_position,
  output logic [BANKS-1:0]       bank_men,
  output logic [BANKS-1:0]       bank_wen,
  output logic [BANKS-1:0]       bank_ren,
  output logic [BANKS-1:0][7:0]  bank_addr,
  input  logic [BANKS-1:0][47:0] bank_data,
  output logic [4:0]             weight_element,
  input  logic [9:0]             weight,
  output logic [LANES-1:0]       sample_valid,
  output logic [LANES-1:0][11:0] sample,
  output logic [LANES-1:0][9:0]  sample_weight,
  output logic [LANES-1:0]       sample_set,
  output logic [LANES-1:0]       sample_first,
  output logic                   group_done,
  output logic                   group_done_set,
  output logic                   overrun
);

  // every lane walks the same requests, so issue n of a group holds request n
  // of each lane, and the issue count gives element, line select and focal point
  logic [7:0] issue_count;
  logic       issue_set;
  logic [4:0] issue_element;
  logic [2:0] issue_group;
  logic       issue_last;

  assign issue_element = issue_count[7:3];
  assign issue_group   = issue_count[7:5];
  assign issue_last    = issue_count == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
      issue_set   <= 1'b0;
    end else if (pop) begin
      issue_count <= issue_count + 8'd1;
      if (issue_last) begin
        issue_set <= ~issue_set;
      end
    end
  end

  // head fields {h div 6, bank}
  logic [LANES-1:0][BANKS-1:0] head_bank;
  logic [LANES-1:0][4:0]       head_div;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_bank[lane] = BANKS'(1) << head_request[lane][2:0];
      head_div[lane]  = head_request[lane][7:3];
    end
  end

  logic             issue;
  logic [LANES-1:0] served;
  logic [LANES-1:0] request;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] serve;
  logic             all_served;

  assign issue = &head_valid;

  // a lane is served when its bank has no waiting write and every lower lane
  // that asks for the bank asks for the same word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = issue & ~served[lane];
      blocked[lane] = |(head_bank[lane] & write_wait);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      serve[lane] = request[lane] & ~blocked[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (request[lower] & (head_request[lower][2:0] == head_request[lane][2:0]) & (head_div[lower] != head_div[lane])) begin
          serve[lane] = 1'b0;
        end
      end
    end
  end

  assign all_served = issue & (&(served | serve));
  assign pop        = all_served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
    end else if (all_served) begin
      served <= '0;
    end else begin
      served <= served | serve;
    end
  end

  // bank priority: waiting write, lowest lane, new write
  logic [BANKS-1:0]      read_request;
  logic [BANKS-1:0]      read_go;
  logic [BANKS-1:0]      write_go;
  logic [BANKS-1:0][4:0] read_div;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_request[bank] = 1'b0;
      read_div[bank]     = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (request[lane] & head_bank[lane][bank]) begin
          read_request[bank] = 1'b1;
          read_div[bank]     = head_div[lane];
        end
      end
      read_go[bank]    = read_request[bank] & ~write_wait[bank];
      write_go[bank]   = write_wait[bank] | (write_new[bank] & ~read_request[bank]);
      write_lost[bank] = write_new[bank] & (write_wait[bank] | read_request[bank]);
      bank_men[bank]   = read_go[bank] | write_go[bank];
      bank_wen[bank]   = write_go[bank];
      bank_ren[bank]   = read_go[bank];
      bank_addr[bank]  = write_go[bank] ? write_addr[bank] : {read_div[bank], issue_group};
    end
  end

  // served lanes wait two cycles for the data registered at the macro pins
  assign weight_element = issue_element;

  logic [LANES-1:0]            a_valid;
  logic [LANES-1:0][BANKS-1:0] a_bank;
  logic [LANES-1:0][7:0]       a_word;
  logic [LANES-1:0]            a_epoch;
  logic [2:0]                  a_group;
  logic [1:0]                  a_lane_element;
  logic                        a_set;
  logic                        a_first;
  logic [9:0]                  a_weight;
  logic [8:0]                  a_position;

  logic [LANES-1:0]            b_valid;
  logic [LANES-1:0][BANKS-1:0] b_bank;
  logic [1:0]                  b_lane_element [LANES];
  logic [LANES-1:0]            b_set;
  logic [LANES-1:0]            b_first;
  logic [LANES-1:0][9:0]       b_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid        <= '0;
      a_bank         <= '0;
      a_word         <= '0;
      a_epoch        <= '0;
      a_group        <= '0;
      a_lane_element <= '0;
      a_set          <= 1'b0;
      a_first        <= 1'b0;
      a_weight       <= '0;
      a_position     <= '0;
      b_valid        <= '0;
      b_bank         <= '0;
      b_set          <= '0;
      b_first        <= '0;
      b_weight       <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        b_lane_element[lane] <= '0;
      end
    end else begin
      a_valid        <= serve;
      a_bank         <= head_bank;
      for (int lane = 0; lane < LANES; lane++) begin
        a_word[lane]  <= head_request[lane][7:0];
        a_epoch[lane] <= head_request[lane][8];
      end
      a_group        <= issue_group;
      a_lane_element <= issue_element[1:0];
      a_set          <= issue_set;
      a_first        <= issue_element == 5'd0;
      a_weight       <= weight;
      a_position     <= period_position;
      b_valid        <= a_valid;
      b_bank         <= a_bank;
      for (int lane = 0; lane < LANES; lane++) begin
        b_lane_element[lane] <= a_lane_element;
        b_set[lane]          <= a_set;
        b_first[lane]        <= a_first;
        b_weight[lane]       <= a_weight;
      end
    end
  end

  // A read is safe from 1 to 190 periods old. Its age is counted over two histories, from the
  // position that the engine gave it, h mod 6 coming back from its bank and element group.
  logic [LANES-1:0]       unsafe;
  logic [LANES-1:0][4:0]  low_sum;
  logic [LANES-1:0][2:0]  read_low;
  logic [LANES-1:0][8:0]  read_position;
  logic [LANES-1:0][9:0]  age_difference;
  logic [LANES-1:0][8:0]  read_age;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      low_sum[lane] = 5'(a_word[lane][2:0]) + 5'd12 - 5'(a_group);
      if (low_sum[lane] >= 5'd12) begin
        read_low[lane] = 3'(low_sum[lane] - 5'd12);
      end else if (low_sum[lane] >= 5'd6) begin
        read_low[lane] = 3'(low_sum[lane] - 5'd6);
      end else begin
        read_low[lane] = low_sum[lane][2:0];
      end
      read_position[lane]  = (a_epoch[lane] ? 9'd192 : 9'd0) + 9'(a_word[lane][7:3]) * 9'd6 + 9'(read_low[lane]);
      age_difference[lane] = {1'b0, a_position} - {1'b0, read_position[lane]};
      read_age[lane]       = age_difference[lane][9] ? 9'(age_difference[lane] + 10'd384) : age_difference[lane][8:0];
      unsafe[lane]         = a_valid[lane] & ((read_age[lane] == 9'd0) | (read_age[lane] > 9'd190));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= |unsafe;
    end
  end

  // word and element select
  logic [LANES-1:0][47:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_word[lane] = lane_word[lane] | (bank_data[bank] & {48{b_bank[lane][bank]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= '0;
      sample        <= '0;
      sample_weight <= '0;
      sample_set    <= '0;
      sample_first  <= '0;
    end else begin
      sample_valid  <= b_valid;
      sample_weight <= b_weight;
      sample_set    <= b_set;
      sample_first  <= b_first;
      for (int lane = 0; lane < LANES; lane++) begin
        sample[lane] <= lane_word[lane][12 * b_lane_element[lane] +: 12];
      end
    end
  end

  // end of group, aligned with the samples of the issue that completes it
  logic [2:0] done_pipe;
  logic [2:0] done_set_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pipe     <= '0;
      done_set_pipe <= '0;
    end else begin
      done_pipe     <= {done_pipe[1:0], pop & issue_last};
      done_set_pipe <= {done_set_pipe[1:0], issue_set};
    end
  end

  assign group_done     = done_pipe[2];
  assign group_done_set = done_set_pipe[2];

endmodule
