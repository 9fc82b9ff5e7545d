module request_queue #(
  parameter int WIDTH      = 8,
  parameter int STORE_BITS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  // the head register plus 2^STORE_BITS stored entries
  localparam int STORE = 1 << STORE_BITS;

  logic [WIDTH-1:0]      store [STORE];
  logic [STORE_BITS-1:0] write_index;
  logic [STORE_BITS-1:0] read_index;
  logic [STORE_BITS:0]   count;

  logic load_head;
  logic stored;
  logic from_store;
  logic bypass;
  logic to_store;

  assign load_head  = pop | ~head_valid;
  assign stored     = count != '0;
  assign from_store = load_head & stored;
  assign bypass     = load_head & ~stored & push_valid;
  assign to_store   = push_valid & ~bypass;

  // head register, loaded straight from the push when the store is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else if (load_head) begin
      head_valid <= stored | push_valid;
      if (stored) begin
        head <= store[read_index];
      end else if (push_valid) begin
        head <= push_data;
      end
    end
  end

  // store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < STORE; entry++) begin
        store[entry] <= '0;
      end
    end else if (to_store) begin
      store[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (to_store) begin
        write_index <= write_index + 1'b1;
      end
      if (from_store) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (STORE_BITS + 1)'(to_store) - (STORE_BITS + 1)'(from_store);
    end
  end

endmodule
