// Tail state of the queue that starts a packet in the head beat. The state memory is read
// at the edge that makes the beat the head, and the result is overridden by newer tail
// updates: those of the beat in stage 3, the one-entry write buffer, and the word written
// at that same edge (a read of a row being written returns the old word). Stage 3 can make
// two updates in one beat; the first free one goes to the write port and the other waits
// in the buffer, which drains before another beat can end two packets.
module pb_tail_lookup
  import pb_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic [4:0]     read_queue,
  input  logic           init_busy,
  input  logic [4:0]     init_queue,
  input  logic [1:0]     update_valid,
  input  logic [1:0][4:0] update_queue,
  input  logic [1:0][8:0] update_cell,
  input  logic [1:0][2:0] update_offset,
  input  logic           update_execute,
  output logic [8:0]     tail_cell,
  output logic [2:0]     tail_offset
);

  logic [4:0]  read_queue_held;
  logic [45:0] read_word;
  logic        write_enable;
  logic [4:0]  write_queue;
  logic [11:0] write_state;
  logic        buffer_valid;
  logic [4:0]  buffer_queue;
  logic [11:0] buffer_state;
  logic        buffer_valid_next;
  logic [4:0]  buffer_queue_next;
  logic [11:0] buffer_state_next;
  logic        last_valid;
  logic [4:0]  last_queue;
  logic [11:0] last_state;
  logic        first_write;
  logic        second_write;
  logic [1:0][11:0] update_state;
  logic [11:0] found_state;
  logic        unused_word;

  // Tail state memory
  pb_state_ram u_state_ram (
    .clk         (clk),
    .read_enable (1'b1),
    .read_queue  (read_queue),
    .read_data   (read_word),
    .write_enable(write_enable),
    .write_queue (write_queue),
    .write_data  ({34'd0, write_state})
  );

  always_ff @(posedge clk) begin
    read_queue_held <= read_queue;
  end

  assign unused_word = ^read_word[45:12];

  // Updates executed in this cycle, merged when both are for one queue
  assign update_state[0] = {update_offset[0], update_cell[0]};
  assign update_state[1] = {update_offset[1], update_cell[1]};
  assign second_write = update_execute && update_valid[1];
  assign first_write = update_execute && update_valid[0]
                       && !(update_valid[1] && update_queue[1] == update_queue[0]);

  // Write port and write buffer, oldest first
  always_comb begin
    write_enable = 1'b0;
    write_queue = buffer_queue;
    write_state = buffer_state;
    buffer_valid_next = 1'b0;
    buffer_queue_next = buffer_queue;
    buffer_state_next = buffer_state;
    if (init_busy) begin
      write_enable = 1'b1;
      write_queue = init_queue;
      write_state = {3'd0, initial_cell(init_queue)};
    end else if (buffer_valid) begin
      write_enable = 1'b1;
      if (first_write) begin
        buffer_valid_next = 1'b1;
        buffer_queue_next = update_queue[0];
        buffer_state_next = update_state[0];
      end else if (second_write) begin
        buffer_valid_next = 1'b1;
        buffer_queue_next = update_queue[1];
        buffer_state_next = update_state[1];
      end
    end else if (first_write) begin
      write_enable = 1'b1;
      write_queue = update_queue[0];
      write_state = update_state[0];
      if (second_write) begin
        buffer_valid_next = 1'b1;
        buffer_queue_next = update_queue[1];
        buffer_state_next = update_state[1];
      end
    end else if (second_write) begin
      write_enable = 1'b1;
      write_queue = update_queue[1];
      write_state = update_state[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      last_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    buffer_queue <= buffer_queue_next;
    buffer_state <= buffer_state_next;
    last_queue <= write_queue;
    last_state <= write_state;
  end

  // Newest tail state of the head queue
  always_comb begin
    if (update_valid[1] && update_queue[1] == read_queue_held) begin
      found_state = update_state[1];
    end else if (update_valid[0] && update_queue[0] == read_queue_held) begin
      found_state = update_state[0];
    end else if (buffer_valid && buffer_queue == read_queue_held) begin
      found_state = buffer_state;
    end else if (last_valid && last_queue == read_queue_held) begin
      found_state = last_state;
    end else begin
      found_state = read_word[11:0];
    end
  end

  assign tail_cell = found_state[8:0];
  assign tail_offset = found_state[11:9];

endmodule
