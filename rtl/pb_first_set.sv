// Lowest set bit of a vector, as an index and as a one-hot mask, both in log depth
module pb_first_set #(
  parameter int WIDTH = 128,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index,
  output logic [WIDTH-1:0]       lowest
);

  logic [WIDTH-1:0]                  node_found;
  logic [WIDTH-1:0][INDEX_WIDTH-1:0] node_index;
  logic [WIDTH-1:0]                  prefix;

  // Index tree, each level keeps the lower of two neighbours that has a set bit
  always_comb begin
    node_found = bits;
    node_index = '0;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
        if (node_found[2 * node]) begin
          node_index[node] = node_index[2 * node];
          node_found[node] = 1'b1;
        end else begin
          node_index[node] = node_index[2 * node + 1] | INDEX_WIDTH'(1 << level);
          node_found[node] = node_found[2 * node + 1];
        end
      end
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

  // One-hot mask from a prefix OR, built in parallel with the index tree
  always_comb begin
    prefix = bits;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
  end

  assign lowest = bits & ~(prefix << 1);

endmodule
