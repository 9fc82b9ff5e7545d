module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t     state;
  logic       finished;
  logic [1:0] outcome;

  // a core in reset answers nothing, so the transfer ends with an error
  assign finished = response_valid || !core_ready;
  assign outcome  = (response_error || !core_ready) ? SLVERR : OKAY;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state           <= IDLE;
      s_axi_awready   <= 1'b0;
      s_axi_wready    <= 1'b0;
      s_axi_arready   <= 1'b0;
      s_axi_bvalid    <= 1'b0;
      s_axi_bresp     <= OKAY;
      s_axi_rvalid    <= 1'b0;
      s_axi_rresp     <= OKAY;
      s_axi_rdata     <= '0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_strobe  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state         <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
          end else if (s_axi_arvalid) begin
            state         <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          state           <= CORE_WAIT;
          s_axi_awready   <= 1'b0;
          s_axi_wready    <= 1'b0;
          request         <= 1'b1;
          request_write   <= 1'b1;
          request_address <= s_axi_awaddr[11:2];
          request_data    <= s_axi_wdata;
          request_strobe  <= s_axi_wstrb;
        end

        READ_ACCEPT: begin
          state           <= CORE_WAIT;
          s_axi_arready   <= 1'b0;
          request         <= 1'b1;
          request_write   <= 1'b0;
          request_address <= s_axi_araddr[11:2];
        end

        CORE_WAIT: begin
          if (finished) begin
            request <= 1'b0;
            if (request_write) begin
              state        <= WRITE_RESPONSE;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= outcome;
            end else begin
              state        <= READ_RESPONSE;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= outcome;
              if (core_ready) begin
                s_axi_rdata <= response_data;
              end else begin
                s_axi_rdata <= '0;
              end
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state        <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
