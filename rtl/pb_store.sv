// Cell store: the data and link memories, the free cell allocator and the queue counters
module pb_store (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Data and link writes
  input  logic [1:0][7:0]        write_valid,
  input  logic [1:0][7:0][8:0]   write_cell,
  input  logic [1:0][7:0][127:0] write_data,
  input  logic                   write_go,
  output logic                   write_stall,
  input  logic [3:0]             link_write_valid,
  input  logic [3:0][8:0]        link_write_cell,
  input  logic [3:0][63:0]       link_write_data,
  input  logic [3:0][63:0]       link_write_mask,
  output logic                   link_stall,
  output logic [3:0]             link_busy,

  // Allocation and admission
  input  logic [1:0][1:0]        spare_take,
  input  logic [1:0][1:0][4:0]   spare_take_queue,
  output logic [1:0][1:0]        spare_valid,
  output logic [1:0][1:0][8:0]   spare_cell,
  output logic [31:0][9:0]       occupancy,
  output logic [1:0][8:0]        bank_free,

  // Data reads
  input  logic [7:0]             read_valid,
  input  logic [7:0][8:0]        read_cell,
  output logic [7:0]             read_grant,
  output logic [7:0][127:0]      read_data,
  output logic [7:0]             read_data_valid,

  // Link reads
  input  logic [3:0]             link_read_enable,
  input  logic [3:0][6:0]        link_read_row,
  output logic [3:0][63:0]       link_read_data,

  // Frees
  input  logic                   free_valid,
  input  logic [8:0]             free_cell,
  input  logic [4:0]             free_queue,

  // Initialization
  output logic                   init_busy,
  output logic [4:0]             init_queue
);

  logic [7:0] column_stall;

  // Data columns
  for (genvar column = 0; column < 8; column++) begin : g_column
    pb_data_column u_column (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .write_go       (write_go),
      .write_valid    ({write_valid[1][column], write_valid[0][column]}),
      .write_cell     ({write_cell[1][column], write_cell[0][column]}),
      .write_data     ({write_data[1][column], write_data[0][column]}),
      .read_valid     (read_valid[column]),
      .read_cell      (read_cell[column]),
      .write_stall    (column_stall[column]),
      .read_grant     (read_grant[column]),
      .read_data      (read_data[column]),
      .read_data_valid(read_data_valid[column])
    );
  end

  assign write_stall = column_stall != 8'd0;

  // Link words
  pb_link_memory u_link_memory (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_go        (write_go),
    .link_write_valid(link_write_valid),
    .link_write_cell (link_write_cell),
    .link_write_data (link_write_data),
    .link_write_mask (link_write_mask),
    .link_stall      (link_stall),
    .link_busy       (link_busy),
    .link_read_enable(link_read_enable),
    .link_read_row   (link_read_row),
    .link_read_data  (link_read_data),
    .init_busy       (init_busy),
    .init_queue      (init_queue)
  );

  // Spare cells
  pb_allocator u_allocator (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write_go   (write_go),
    .spare_take (spare_take),
    .spare_valid(spare_valid),
    .spare_cell (spare_cell),
    .free_valid (free_valid),
    .free_cell  (free_cell)
  );

  // Counters and initialization
  pb_queue_manager u_queue_manager (
    .clk             (clk),
    .reset           (reset),
    .write_go        (write_go),
    .spare_take      (spare_take),
    .spare_take_queue(spare_take_queue),
    .free_valid      (free_valid),
    .free_bank       (free_cell[8]),
    .free_queue      (free_queue),
    .occupancy       (occupancy),
    .bank_free       (bank_free),
    .init_busy       (init_busy),
    .init_queue      (init_queue)
  );

endmodule
