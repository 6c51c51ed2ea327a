// Egress side of the packet buffer: dequeue requests, head walk, chunk reads,
// cell frees and the egress beat builder. READ_AHEAD_CELLS sets the depth of
// every column's read-ahead FIFO (1 to 3 chunks a column).
module pb_unpacker #(
  parameter int READ_AHEAD_CELLS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  scheduler_dequeue_valid,
  input  logic [4:0]            scheduler_dequeue_queue,
  output logic                  scheduler_dequeue_ready,
  output logic                  egress_valid,
  output logic [4:0]            egress_queue,
  output logic [1023:0]         egress_data,
  output logic [7:0]            egress_chunk_valid,
  output logic [7:0]            egress_start,
  output logic [7:0]            egress_end,
  output logic [31:0]           egress_bytes,
  input  logic                  init_busy,
  input  logic [4:0]            init_queue,
  input  logic [1:0]            commit_valid,
  input  logic [1:0][4:0]       commit_queue,
  input  logic [1:0]            close_valid,
  input  logic [1:0][4:0]       close_queue,
  input  logic [1:0][8:0]       close_cell,
  input  logic [1:0][8:0]       close_next,
  output logic [7:0]            read_valid,
  output logic [7:0][8:0]       read_cell,
  input  logic [7:0]            read_grant,
  input  logic [7:0][127:0]     read_data,
  input  logic [7:0]            read_data_valid,
  output logic [3:0]            link_read_enable,
  output logic [3:0][6:0]       link_read_row,
  input  logic [3:0][63:0]      link_read_data,
  output logic                  free_valid,
  output logic [8:0]            free_cell,
  output logic [4:0]            free_queue,
  output logic                  error_empty,
  output logic                  error_count
);

  import pb_pkg::*;

  logic request_valid;
  queue_t request_queue;
  logic request_take;

  logic issue_room;
  logic descriptor_room;
  logic free_room;
  logic [7:0] request_room;
  logic [7:0][2:0] request_count_next;

  logic [7:0] push_first;
  logic [7:0] push_second;
  cell_t first_cell;
  cell_t second_cell;
  logic [7:0] first_end;
  logic [7:0] second_end;
  logic [7:0][3:0] first_bytes;
  logic [7:0][3:0] second_bytes;
  logic descriptor_push;
  queue_t descriptor_queue;
  offset_t descriptor_start;
  logic leave_first;
  logic leave_second;
  queue_t leave_queue;

  logic [7:0][1:0] take_count;
  logic [7:0][1:0] take_count_next;
  logic [7:0][1:0] level_count_next;
  logic [7:0][1:0] level_end_next;
  logic [7:0][1:0][3:0] level_bytes_next;
  logic [7:0][1:0][127:0] level_data;

  // Requests and committed counts
  pb_dequeue_port u_dequeue_port (
    .clk                    (clk),
    .reset                  (reset),
    .init_busy              (init_busy),
    .scheduler_dequeue_valid(scheduler_dequeue_valid),
    .scheduler_dequeue_queue(scheduler_dequeue_queue),
    .scheduler_dequeue_ready(scheduler_dequeue_ready),
    .commit_valid           (commit_valid),
    .commit_queue           (commit_queue),
    .request_valid          (request_valid),
    .request_queue          (request_queue),
    .request_take           (request_take),
    .error_empty            (error_empty)
  );

  // Head walk
  assign issue_room = (&request_room) && free_room;

  pb_head_loop u_head_loop (
    .clk             (clk),
    .reset           (reset),
    .init_busy       (init_busy),
    .init_queue      (init_queue),
    .request_valid   (request_valid),
    .request_queue   (request_queue),
    .request_take    (request_take),
    .close_valid     (close_valid),
    .close_queue     (close_queue),
    .close_cell      (close_cell),
    .close_next      (close_next),
    .link_read_enable(link_read_enable),
    .link_read_row   (link_read_row),
    .link_read_data  (link_read_data),
    .issue_room      (issue_room),
    .descriptor_room (descriptor_room),
    .push_first      (push_first),
    .push_second     (push_second),
    .first_cell      (first_cell),
    .second_cell     (second_cell),
    .first_end       (first_end),
    .second_end      (second_end),
    .first_bytes     (first_bytes),
    .second_bytes    (second_bytes),
    .descriptor_push (descriptor_push),
    .descriptor_queue(descriptor_queue),
    .descriptor_start(descriptor_start),
    .leave_first     (leave_first),
    .leave_second    (leave_second),
    .leave_queue     (leave_queue),
    .error_count     (error_count)
  );

  // Column reads
  for (genvar c = 0; c < CHUNKS; c++) begin : g_column
    pb_read_column #(
      .READ_AHEAD_CELLS(READ_AHEAD_CELLS)
    ) u_column (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .push_first        (push_first[c]),
      .push_second       (push_second[c]),
      .first_cell        (first_cell),
      .second_cell       (second_cell),
      .first_end         (first_end[c]),
      .second_end        (second_end[c]),
      .first_bytes       (first_bytes[c]),
      .second_bytes      (second_bytes[c]),
      .request_room      (request_room[c]),
      .request_count_next(request_count_next[c]),
      .read_valid        (read_valid[c]),
      .read_cell         (read_cell[c]),
      .read_grant        (read_grant[c]),
      .read_data         (read_data[c]),
      .read_data_valid   (read_data_valid[c]),
      .take_count        (take_count[c]),
      .take_count_next   (take_count_next[c]),
      .level_count_next  (level_count_next[c]),
      .level_end_next    (level_end_next[c]),
      .level_bytes_next  (level_bytes_next[c]),
      .level_data        (level_data[c])
    );
  end

  // Frees
  pb_free_queue u_free_queue (
    .clk               (clk),
    .reset             (reset),
    .leave_first       (leave_first),
    .leave_second      (leave_second),
    .first_cell        (first_cell),
    .second_cell       (second_cell),
    .leave_queue       (leave_queue),
    .request_count_next(request_count_next),
    .read_taken        (read_valid & read_grant),
    .room              (free_room),
    .free_valid        (free_valid),
    .free_cell         (free_cell),
    .free_queue        (free_queue)
  );

  // Egress beats
  pb_aligner u_aligner (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .descriptor_push   (descriptor_push),
    .descriptor_queue  (descriptor_queue),
    .descriptor_start  (descriptor_start),
    .descriptor_room   (descriptor_room),
    .level_count_next  (level_count_next),
    .level_end_next    (level_end_next),
    .level_bytes_next  (level_bytes_next),
    .level_data        (level_data),
    .take_count        (take_count),
    .take_count_next   (take_count_next),
    .egress_valid      (egress_valid),
    .egress_queue      (egress_queue),
    .egress_data       (egress_data),
    .egress_chunk_valid(egress_chunk_valid),
    .egress_start      (egress_start),
    .egress_end        (egress_end),
    .egress_bytes      (egress_bytes)
  );

endmodule
