module register_file
  import bf_pkg::*;
(
  input  logic                              clk,
  input  logic                              register_rst_n,
  input  logic                              axi_enable,
  input  logic                              request,
  input  logic                              request_write,
  input  logic [9:0]                        request_address,
  input  logic [31:0]                       request_data,
  input  logic [3:0]                        request_strobe,
  output logic                              response_valid,
  output logic                              response_error,
  output logic [31:0]                       response_data,
  output logic                              enable,
  output logic [6:0]                        groups,
  output logic [13:0]                       first_depth,
  output logic [3:0]                        focal_step,
  output logic [9:0]                        source,
  output logic [8:0]                        aperture,
  output logic [LINES-1:0][11:0]            dir_x,
  output logic [LINES-1:0][11:0]            dir_y,
  output logic [LINES-1:0][15:0]            dir_z,
  output logic [PARTITIONS-1:0]             cfg_valid,
  output logic [4:0]                        cfg_element,
  output logic [27:0]                       cfg_data,
  input  logic [PARTITIONS-1:0]             stat_overrun,
  input  logic [PARTITIONS-1:0]             stat_busy,
  output logic [PARTITIONS-1:0]             stat_clear,
  input  logic                              sequencer_busy,
  input  logic                              adder_busy,
  input  logic                              seq_overrun,
  input  logic                              strobe_error,
  input  logic                              strobe_seen,
  input  logic                              bist_done,
  input  logic                              bist_fail,
  input  logic [27:0]                       bist_result,
  output logic                              busy,
  output logic                              bist_start
);

  localparam logic [9:0] ID_WORD          = 10'h000;
  localparam logic [9:0] CTRL_WORD        = 10'h001;
  localparam logic [9:0] STATUS_WORD      = 10'h002;
  localparam logic [9:0] BIST_RESULT_WORD = 10'h003;
  localparam logic [9:0] GROUPS_WORD      = 10'h004;
  localparam logic [9:0] DEPTH_WORD       = 10'h005;
  localparam logic [9:0] STEP_WORD        = 10'h006;
  localparam logic [9:0] SOURCE_WORD      = 10'h007;
  localparam logic [9:0] APERTURE_WORD    = 10'h008;
  localparam logic [9:0] INTERVALS_WORD   = 10'h009;

  localparam logic [31:0] ID_VALUE = {16'h4D42, 8'h01, 4'h0, 4'(LANES)};

  logic [PARTITIONS-1:0] overrun;
  logic [PARTITIONS-1:0] partition_busy;
  logic                  seq_overrun_flag;
  logic                  strobe_error_flag;
  logic [31:0]           intervals;

  logic        act;
  logic [31:0] mask;
  logic [5:0]  clear_bits;
  logic        line_select;
  logic [2:0]  line_index;
  logic        line_exists;
  logic        element_select;
  logic [1:0]  element_partition;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_value;
  logic        element_write;

  // requests change on axi_clk edges, so acting only in the cycle with
  // axi_enable low, which ends between two of them, takes each request once
  assign act = request && !axi_enable;

  assign mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign clear_bits = request_data[5:0] & mask[5:0];

  // decode
  assign line_select       = (request_address[9:4] == 6'd1);
  assign line_index        = request_address[3:1];
  assign line_exists       = line_select && (32'(line_index) < LINES);
  assign element_select    = (request_address[9:7] == 3'b001);
  assign element_partition = request_address[6:5];

  always_comb begin
    write_error   = 1'b0;
    element_write = 1'b0;
    if (element_select) begin
      if (enable || busy) begin
        write_error = 1'b1;
      end else if (request_strobe == 4'hF) begin
        element_write = 1'b1;
      end else if (request_strobe != 4'h0) begin
        write_error = 1'b1;
      end
    end else if (!line_exists) begin
      case (request_address)
        CTRL_WORD,
        STATUS_WORD,
        GROUPS_WORD,
        DEPTH_WORD,
        STEP_WORD,
        SOURCE_WORD,
        APERTURE_WORD: write_error = 1'b0;
        default:       write_error = 1'b1;
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (element_select) begin
      read_value = '0;
    end else if (line_exists) begin
      if (request_address[0]) begin
        read_value = {16'd0, dir_z[line_index]};
      end else begin
        read_value = {4'd0, dir_y[line_index], 4'd0, dir_x[line_index]};
      end
    end else begin
      case (request_address)
        ID_WORD:          read_value = ID_VALUE;
        CTRL_WORD:        read_value = {31'd0, enable};
        STATUS_WORD:      read_value = {15'd0, busy, 6'd0, bist_fail, bist_done, 2'd0,
                                        strobe_error_flag, seq_overrun_flag, overrun};
        BIST_RESULT_WORD: read_value = {4'd0, bist_result};
        GROUPS_WORD:      read_value = {25'd0, groups};
        DEPTH_WORD:       read_value = {18'd0, first_depth};
        STEP_WORD:        read_value = {28'd0, focal_step};
        SOURCE_WORD:      read_value = {22'd0, source};
        APERTURE_WORD:    read_value = {23'd0, aperture};
        INTERVALS_WORD:   read_value = intervals;
        default:          read_error = 1'b1;
      endcase
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else begin
      response_valid <= act;
      if (act) begin
        if (request_write) begin
          response_error <= write_error;
          response_data  <= '0;
        end else begin
          response_error <= read_error;
          response_data  <= read_value;
        end
      end
    end
  end

  // control and configuration
  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      enable      <= 1'b0;
      bist_start  <= 1'b0;
      groups      <= 7'd80;
      first_depth <= 14'd256;
      focal_step  <= 4'd15;
      source      <= '0;
      aperture    <= 9'd255;
      dir_x       <= '0;
      dir_y       <= '0;
      dir_z       <= {LINES{16'hFFFF}};
    end else begin
      bist_start <= 1'b0;
      if (act && request_write && !write_error) begin
        case (request_address)
          CTRL_WORD: begin
            if (request_strobe[0]) begin
              enable     <= request_data[0];
              bist_start <= request_data[1];
            end
          end
          GROUPS_WORD: begin
            groups <= (groups & ~mask[6:0]) | (request_data[6:0] & mask[6:0]);
          end
          DEPTH_WORD: begin
            first_depth <= (first_depth & ~mask[13:0]) | (request_data[13:0] & mask[13:0]);
          end
          STEP_WORD: begin
            focal_step <= (focal_step & ~mask[3:0]) | (request_data[3:0] & mask[3:0]);
          end
          SOURCE_WORD: begin
            source <= (source & ~mask[9:0]) | (request_data[9:0] & mask[9:0]);
          end
          APERTURE_WORD: begin
            aperture <= (aperture & ~mask[8:0]) | (request_data[8:0] & mask[8:0]);
          end
          default: begin
          end
        endcase
        if (line_exists) begin
          if (request_address[0]) begin
            dir_z[line_index] <= (dir_z[line_index] & ~mask[15:0]) | (request_data[15:0] & mask[15:0]);
          end else begin
            dir_x[line_index] <= (dir_x[line_index] & ~mask[11:0]) | (request_data[11:0] & mask[11:0]);
            dir_y[line_index] <= (dir_y[line_index] & ~mask[27:16]) | (request_data[27:16] & mask[27:16]);
          end
        end
      end
    end
  end

  // element table writes, on one bus with a valid for the owning partition
  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      cfg_valid   <= '0;
      cfg_element <= '0;
      cfg_data    <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        cfg_valid[p] <= act && request_write && element_write && (element_partition == 2'(p));
      end
      if (act && request_write && element_write) begin
        cfg_element <= request_address[4:0];
        cfg_data    <= request_data[27:0];
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      overrun           <= '0;
      partition_busy    <= '0;
      busy              <= 1'b0;
      stat_clear        <= '0;
      seq_overrun_flag  <= 1'b0;
      strobe_error_flag <= 1'b0;
      intervals         <= '0;
    end else begin
      overrun        <= stat_overrun;
      partition_busy <= stat_busy;
      busy           <= sequencer_busy || adder_busy || (|partition_busy);

      if (act && request_write && request_address == STATUS_WORD) begin
        stat_clear <= clear_bits[PARTITIONS-1:0];
      end else begin
        stat_clear <= '0;
      end

      if (seq_overrun) begin
        seq_overrun_flag <= 1'b1;
      end else if (act && request_write && request_address == STATUS_WORD && clear_bits[4]) begin
        seq_overrun_flag <= 1'b0;
      end

      if (strobe_error) begin
        strobe_error_flag <= 1'b1;
      end else if (act && request_write && request_address == STATUS_WORD && clear_bits[5]) begin
        strobe_error_flag <= 1'b0;
      end

      if (strobe_seen) begin
        intervals <= intervals + 32'd1;
      end
    end
  end

endmodule
