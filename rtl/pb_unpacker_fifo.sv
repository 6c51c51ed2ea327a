// Small FIFO with its head always in entry 0
module pb_unpacker_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_WIDTH-1:0] fill;

  assign head = entries[0];
  assign fill = count - COUNT_WIDTH'(pop);

  // Count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= fill + COUNT_WIDTH'(push);
    end
  end

  // Entries shift towards the head
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && fill == COUNT_WIDTH'(i)) begin
        entries[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

endmodule
