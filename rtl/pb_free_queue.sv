// Cells waiting to be freed until every read pushed before them is granted.
// Each entry keeps, per column, how many requests were queued when the head
// left the cell, and counts them down with the grants of that column.
module pb_free_queue #(
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 leave_first,
  input  logic                 leave_second,
  input  pb_pkg::cell_t        first_cell,
  input  pb_pkg::cell_t        second_cell,
  input  pb_pkg::queue_t       leave_queue,
  input  logic [7:0][2:0]      request_count_next,
  input  logic [7:0]           read_taken,
  output logic                 room,
  output logic                 free_valid,
  output pb_pkg::cell_t        free_cell,
  output pb_pkg::queue_t       free_queue
);

  import pb_pkg::*;

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef struct packed {
    cell_t           address;
    queue_t          owner;
    logic [7:0][2:0] waiting;
  } entry_t;

  entry_t [DEPTH-1:0] entries;
  entry_t [DEPTH-1:0] counted;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] fill;
  logic head_ready;
  entry_t first_entry;
  entry_t second_entry;

  assign first_entry = '{address: first_cell, owner: leave_queue, waiting: request_count_next};
  assign second_entry = '{address: second_cell, owner: leave_queue, waiting: request_count_next};

  // Count down with the grants
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      counted[i] = entries[i];
      for (int c = 0; c < CHUNKS; c++) begin
        if (read_taken[c] && entries[i].waiting[c] != '0) begin
          counted[i].waiting[c] = entries[i].waiting[c] - 3'd1;
        end
      end
    end
  end

  assign head_ready = count != '0 && entries[0].waiting == '0;
  assign fill = count - COUNT_WIDTH'(head_ready);
  assign room = count <= COUNT_WIDTH'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= fill + COUNT_WIDTH'(leave_first) + COUNT_WIDTH'(leave_second);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (leave_first && fill == COUNT_WIDTH'(i)) begin
        entries[i] <= first_entry;
      end else if (leave_second && fill + COUNT_WIDTH'(leave_first) == COUNT_WIDTH'(i)) begin
        entries[i] <= second_entry;
      end else if (head_ready && i < DEPTH - 1) begin
        entries[i] <= counted[(i + 1) % DEPTH];
      end else begin
        entries[i] <= counted[i];
      end
    end
  end

  // Free port
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      free_cell <= entries[0].address;
      free_queue <= entries[0].owner;
    end
  end

endmodule
