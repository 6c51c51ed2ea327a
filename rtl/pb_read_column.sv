// Chunk reads of one data column and its read-ahead FIFO.
// Read requests wait in a small FIFO whose head drives the column's read port
// until it is granted. A read is offered only while a data slot is free,
// counting the read in flight and the entries the aligner takes in that cycle.
// Read data enters the data FIFO at the end of the cycle in which it arrives.
module pb_read_column #(
  parameter int READ_AHEAD_CELLS = 2,
  parameter int REQUEST_DEPTH = 7
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  push_first,
  input  logic                                  push_second,
  input  pb_pkg::cell_t                         first_cell,
  input  pb_pkg::cell_t                         second_cell,
  input  logic                                  first_end,
  input  logic                                  second_end,
  input  logic [3:0]                            first_bytes,
  input  logic [3:0]                            second_bytes,
  output logic                                  request_room,
  output logic [2:0]                            request_count_next,
  output logic                                  read_valid,
  output pb_pkg::cell_t                         read_cell,
  input  logic                                  read_grant,
  input  logic [127:0]                          read_data,
  input  logic                                  read_data_valid,
  input  logic [1:0]                            take_count,
  input  logic [1:0]                            take_count_next,
  output logic [1:0]                            level_count_next,
  output logic [1:0]                            level_end_next,
  output logic [1:0][3:0]                       level_bytes_next,
  output logic [1:0][127:0]                     level_data
);

  import pb_pkg::*;

  typedef struct packed {
    logic       end_mark;
    logic [3:0] bytes;
    cell_t      address;
  } request_t;

  typedef struct packed {
    logic       end_mark;
    logic [3:0] bytes;
  } tag_t;

  request_t [REQUEST_DEPTH-1:0] requests;
  logic [2:0] request_count;
  logic [2:0] request_fill;
  logic request_pop;
  request_t first_request;
  request_t second_request;

  tag_t flight_tag;
  tag_t [READ_AHEAD_CELLS-1:0] tags;
  tag_t [READ_AHEAD_CELLS-1:0] tags_next;
  logic [127:0] data [READ_AHEAD_CELLS];
  logic [1:0] level_count;
  logic [1:0] kept;
  logic [READ_AHEAD_CELLS-1:0] level_load;
  logic slot_next;

  // Request FIFO, two pushes and one grant a cycle
  assign first_request = '{end_mark: first_end, bytes: first_bytes, address: first_cell};
  assign second_request = '{end_mark: second_end, bytes: second_bytes, address: second_cell};
  assign request_pop = read_valid && read_grant;
  assign request_fill = request_count - 3'(request_pop);
  assign request_count_next = request_fill + 3'(push_first) + 3'(push_second);
  assign request_room = request_count <= 3'(REQUEST_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_count <= '0;
    end else begin
      request_count <= request_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      if (push_first && request_fill == 3'(i)) begin
        requests[i] <= first_request;
      end else if (push_second && request_fill + 3'(push_first) == 3'(i)) begin
        requests[i] <= second_request;
      end else if (request_pop && i < REQUEST_DEPTH - 1) begin
        requests[i] <= requests[(i + 1) % REQUEST_DEPTH];
      end
    end
  end

  assign read_cell = requests[0].address;

  // Read offer, held until granted
  assign slot_next = 3'(level_count_next) + 3'(request_pop) < 3'(READ_AHEAD_CELLS) + 3'(take_count_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_count_next != '0 && slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      flight_tag <= tag_t'({requests[0].end_mark, requests[0].bytes});
    end
  end

  // Data FIFO levels after the aligner takes and the read data arrives
  assign kept = level_count - take_count;
  assign level_count_next = kept + 2'(read_data_valid);

  always_comb begin
    for (int i = 0; i < READ_AHEAD_CELLS; i++) begin
      tags_next[i] = tags[i];
      level_load[i] = 1'b0;
      if (2'(i) < kept && take_count != '0) begin
        tags_next[i] = tags[(i + 32'(take_count)) % READ_AHEAD_CELLS];
        level_load[i] = 1'b1;
      end else if (2'(i) == kept && read_data_valid) begin
        tags_next[i] = flight_tag;
        level_load[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level_count <= '0;
    end else begin
      level_count <= level_count_next;
    end
  end

  always_ff @(posedge clk) begin
    tags <= tags_next;
  end

  // Data levels
  for (genvar i = 0; i < READ_AHEAD_CELLS; i++) begin : g_level
    logic level_clk;
    logic [127:0] level_register;

    pb_clock_gate u_gate (
      .clk      (clk),
      .enable   (level_load[i]),
      .scan_en  (scan_en),
      .gated_clk(level_clk)
    );

    always_ff @(posedge level_clk) begin
      if (2'(i) < kept) begin
        level_register <= data[(i + 32'(take_count)) % READ_AHEAD_CELLS];
      end else begin
        level_register <= read_data;
      end
    end

    assign data[i] = level_register;
  end

  // Levels 0 and 1 for the aligner; level 1 exists only with two or more cells
  assign level_end_next[0] = tags_next[0].end_mark;
  assign level_bytes_next[0] = tags_next[0].bytes;
  assign level_data[0] = data[0];

  if (READ_AHEAD_CELLS > 1) begin : g_second
    assign level_end_next[1] = tags_next[1].end_mark;
    assign level_bytes_next[1] = tags_next[1].bytes;
    assign level_data[1] = data[1];
  end else begin : g_single
    assign level_end_next[1] = 1'b0;
    assign level_bytes_next[1] = '0;
    assign level_data[1] = '0;
  end

endmodule
