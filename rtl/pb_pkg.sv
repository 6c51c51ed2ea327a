// Packet buffer sizes, memory word layouts and the initial cell map
package pb_pkg;

  // Sizes
  localparam int QUEUES = 32;
  localparam int CHUNKS = 8;
  localparam int CHUNK_BITS = 128;
  localparam int BEAT_BITS = CHUNKS * CHUNK_BITS;
  localparam int CELLS = 512;
  localparam int BANK_ROWS = 256;
  localparam int MAX_PACKET_CHUNKS = 576;
  localparam int QUEUE_WIDTH = 5;
  localparam int CELL_WIDTH = 9;
  localparam int ROW_WIDTH = 8;
  localparam int OFFSET_WIDTH = 3;
  localparam int OCCUPANCY_WIDTH = 10;
  localparam int PACKET_COUNT_WIDTH = 13;
  localparam int LENGTH_WIDTH = 14;

  // Admission keeps this many free cells in each bank for packets already admitted
  localparam int BANK_RESERVE = 40;

  // Link word: next cell, packet count, then six mark bits a chunk
  localparam int LINK_NEXT_LSB = 0;
  localparam int LINK_COUNT_LSB = 9;
  localparam int LINK_MARKS_LSB = 13;
  localparam int MARK_BITS = 6;

  // Tail state word: tail cell and tail offset
  // Head state word: head cell, head offset, next cell and its valid bit
  localparam int STATE_CELL_LSB = 0;
  localparam int STATE_OFFSET_LSB = 9;
  localparam int STATE_NEXT_LSB = 12;
  localparam int STATE_NEXT_VALID_BIT = 21;

  typedef logic [CELL_WIDTH-1:0] cell_t;
  typedef logic [QUEUE_WIDTH-1:0] queue_t;
  typedef logic [OFFSET_WIDTH-1:0] offset_t;

  // Mark of one chunk inside the link word
  typedef struct packed {
    logic [3:0] bytes;
    logic end_mark;
    logic start_mark;
  } mark_t;

  // A cell is {bank, row}; link memory {bank, row[7]} holds its link word at row[6:0]
  function automatic logic cell_bank(input cell_t cell_address);
    return cell_address[8];
  endfunction

  function automatic logic [1:0] link_macro(input cell_t cell_address);
    return {cell_address[8], cell_address[7]};
  endfunction

  // Queue q starts with the cell in bank q[0], row q[4:1]
  function automatic cell_t initial_cell(input queue_t queue);
    return {queue[0], 4'b0000, queue[4:1]};
  endfunction

endpackage
