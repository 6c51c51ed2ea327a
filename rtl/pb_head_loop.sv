// Head state of every queue and the walk through the link words of a packet.
// A request reads its queue's head state, then the link words of the head cell
// and of its next cell, and finds the packet end from the head offset. The new
// head is forwarded to a following request of the same queue in the cycle it is
// found, so requests of one queue are served one a cycle. Packets that leave the
// two cells read for them continue one cell a cycle along the next links.
module pb_head_loop (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         init_busy,
  input  pb_pkg::queue_t                               init_queue,
  input  logic                                         request_valid,
  input  pb_pkg::queue_t                               request_queue,
  output logic                                         request_take,
  input  logic [1:0]                                   close_valid,
  input  pb_pkg::queue_t [1:0]                         close_queue,
  input  pb_pkg::cell_t [1:0]                          close_cell,
  input  pb_pkg::cell_t [1:0]                          close_next,
  output logic [3:0]                                   link_read_enable,
  output logic [3:0][6:0]                              link_read_row,
  input  logic [3:0][63:0]                             link_read_data,
  input  logic                                         issue_room,
  input  logic                                         descriptor_room,
  output logic [7:0]                                   push_first,
  output logic [7:0]                                   push_second,
  output pb_pkg::cell_t                                first_cell,
  output pb_pkg::cell_t                                second_cell,
  output logic [7:0]                                   first_end,
  output logic [7:0]                                   second_end,
  output logic [7:0][3:0]                              first_bytes,
  output logic [7:0][3:0]                              second_bytes,
  output logic                                         descriptor_push,
  output pb_pkg::queue_t                               descriptor_queue,
  output pb_pkg::offset_t                              descriptor_start,
  output logic                                         leave_first,
  output logic                                         leave_second,
  output pb_pkg::queue_t                               leave_queue,
  output logic                                         error_count
);

  import pb_pkg::*;

  typedef struct packed {
    logic    next_valid;
    cell_t   next;
    offset_t offset;
    cell_t   head;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);
  localparam int STATE_BITS = 46;

  // Head state memory
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STATE_BITS-1:0] state_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic state_write_enable;
  queue_t state_write_queue;
  context_t state_write_context;

  // Request in the head read stage
  logic stage2_valid;
  queue_t stage2_queue;
  logic stage2_from_memory;
  context_t stage2_context;
  context_t memory_context;
  context_t base_context;
  context_t current_context;
  logic stage2_advance;

  // Last head state written, for a read in the same cycle
  logic last_valid;
  queue_t last_queue;
  context_t last_context;

  // Request in the link stage
  logic stage3_busy;
  logic stage3_first;
  queue_t stage3_queue;
  cell_t stage3_cell;
  offset_t stage3_offset;
  logic stage3_next_valid;
  cell_t stage3_next;

  // Last two cell closes of every queue, entry 0 the newer
  logic [QUEUES-1:0][1:0] closed_known;
  cell_t [QUEUES-1:0][1:0] closed_cell;
  cell_t [QUEUES-1:0][1:0] closed_next;
  logic [1:0] stage2_closed_hit;
  logic [1:0] head_closed_hit;
  logic [1:0] next_closed_hit;
  cell_t stage2_closed_next;
  cell_t head_closed_next;
  cell_t next_closed_next;
  context_t known_context;

  logic [QUEUES-1:0][3:0] departures;
  logic [3:0] departures_before;
  logic [3:0] departures_after;

  logic [63:0] word_first;
  logic [63:0] word_second;
  cell_t next_of_first;
  cell_t next_of_second;
  logic closed_first;
  logic closed_second;
  logic [7:0] ends_first;
  logic [7:0] ends_second;
  logic found_first;
  logic found_second;
  offset_t end_first;
  offset_t end_second;
  offset_t last_first;
  offset_t last_second;
  logic go;
  logic done;
  logic walk_on;
  logic stall;
  cell_t walk_cell;
  context_t new_context;
  logic forward;

  cell_t primary_cell;
  cell_t secondary_cell;

  // Head state memory
  assign state_write_enable = init_busy || (go && done);
  assign state_write_queue = init_busy ? init_queue : stage3_queue;

  always_comb begin
    state_write_context = new_context;
    if (init_busy) begin
      state_write_context = '0;
      state_write_context.head = initial_cell(init_queue);
    end
  end

  pb_state_ram u_head_state (
    .clk         (clk),
    .read_enable (request_valid),
    .read_queue  (request_queue),
    .read_data   (state_read_data),
    .write_enable(state_write_enable),
    .write_queue (state_write_queue),
    .write_data  ({{(STATE_BITS - CONTEXT_BITS){1'b0}}, state_write_context})
  );

  assign memory_context = context_t'(state_read_data[CONTEXT_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else if (go && done) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (go && done) begin
      last_queue <= stage3_queue;
      last_context <= new_context;
    end
  end

  // Last two closes of every queue
  // A cell comes back to a queue only through a close of that queue that names
  // it as the new cell, and we drop the older record of that cell right there.
  // A record whose cell is the queue's head cell therefore names its next cell.
  logic [QUEUES-1:0][1:0] close_shift;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      close_shift[q][0] = close_valid[0] && close_queue[0] == QUEUE_WIDTH'(q);
      close_shift[q][1] = close_valid[1] && close_queue[1] == QUEUE_WIDTH'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      closed_known <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (close_shift[q] == 2'b11) begin
          closed_known[q] <= 2'b11;
        end else if (close_shift[q][1]) begin
          closed_known[q] <= {closed_known[q][0] && closed_cell[q][0] != close_next[1], 1'b1};
        end else if (close_shift[q][0]) begin
          closed_known[q] <= {closed_known[q][0] && closed_cell[q][0] != close_next[0], 1'b1};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (close_shift[q] == 2'b11) begin
        closed_cell[q] <= {close_cell[0], close_cell[1]};
        closed_next[q] <= {close_next[0], close_next[1]};
      end else if (close_shift[q][1]) begin
        closed_cell[q] <= {closed_cell[q][0], close_cell[1]};
        closed_next[q] <= {closed_next[q][0], close_next[1]};
      end else if (close_shift[q][0]) begin
        closed_cell[q] <= {closed_cell[q][0], close_cell[0]};
        closed_next[q] <= {closed_next[q][0], close_next[0]};
      end
    end
  end

  // Head context: forward, last write, stored copy or memory word
  always_comb begin
    base_context = stage2_context;
    if (stage2_from_memory) begin
      base_context = last_valid && last_queue == stage2_queue ? last_context : memory_context;
    end
  end

  // The link stage's cells are compared with the records of every queue, and
  // the hits are selected by queue afterwards, because the queue select is
  // deeper than the compare and both cells are registers.
  logic [QUEUES-1:0][1:0] queue_head_hit;
  logic [QUEUES-1:0][1:0] queue_next_hit;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = 0; i < 2; i++) begin
        queue_head_hit[q][i] = closed_known[q][i] && closed_cell[q][i] == stage3_cell;
        queue_next_hit[q][i] = closed_known[q][i] && closed_cell[q][i] == stage3_next;
      end
    end
  end

  // A head cell closed after its state was written gets its next cell from the record
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      stage2_closed_hit[i] = closed_known[stage2_queue][i] && closed_cell[stage2_queue][i] == base_context.head;
      head_closed_hit[i] = queue_head_hit[stage3_queue][i];
      next_closed_hit[i] = queue_next_hit[stage3_queue][i] && stage3_next_valid;
    end
  end

  assign stage2_closed_next = closed_next[stage2_queue][stage2_closed_hit[0] ? 0 : 1];

  always_comb begin
    known_context = base_context;
    if (!base_context.next_valid && stage2_closed_hit != 2'b00) begin
      known_context.next = stage2_closed_next;
      known_context.next_valid = 1'b1;
    end
  end

  assign forward = go && done && stage3_queue == stage2_queue;
  assign current_context = forward ? new_context : known_context;

  // Head read stage
  assign stage2_advance = stage2_valid && (!stage3_busy || (go && done));
  assign request_take = !stage2_valid || stage2_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (request_take) begin
      stage2_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      stage2_queue <= request_queue;
      stage2_from_memory <= 1'b1;
    end else begin
      stage2_from_memory <= 1'b0;
    end
    if (!request_take) begin
      stage2_context <= current_context;
    end
  end

  // Link words of the head cell and its next cell
  assign word_first = link_read_data[link_macro(stage3_cell)];
  assign word_second = link_read_data[link_macro(stage3_next)];
  assign next_of_first = word_first[LINK_NEXT_LSB +: CELL_WIDTH];
  assign next_of_second = word_second[LINK_NEXT_LSB +: CELL_WIDTH];
  assign closed_first = word_first[LINK_COUNT_LSB +: 4] != '0;
  assign closed_second = word_second[LINK_COUNT_LSB +: 4] != '0;

  // End search
  always_comb begin
    for (int k = 0; k < CHUNKS; k++) begin
      ends_first[k] = word_first[LINK_MARKS_LSB + MARK_BITS * k + 1] && OFFSET_WIDTH'(k) >= stage3_offset;
      ends_second[k] = word_second[LINK_MARKS_LSB + MARK_BITS * k + 1] && stage3_next_valid;
    end
  end

  assign found_first = ends_first != '0;
  assign found_second = ends_second != '0;

  always_comb begin
    end_first = '0;
    end_second = '0;
    for (int k = CHUNKS - 1; k >= 0; k--) begin
      if (ends_first[k]) begin
        end_first = OFFSET_WIDTH'(k);
      end
      if (ends_second[k]) begin
        end_second = OFFSET_WIDTH'(k);
      end
    end
  end

  assign last_first = found_first ? end_first : 3'd7;
  assign last_second = found_second ? end_second : 3'd7;

  assign go = stage3_busy && issue_room && (!stage3_first || descriptor_room);
  assign done = found_first || found_second;
  assign walk_on = go && !done;
  assign stall = stage3_busy && !go;
  assign walk_cell = stage3_next_valid ? next_of_second : next_of_first;

  // Records of the two cells of this step
  // The hits come from registers only, so the link words keep their one mux level.
  assign head_closed_next = stage3_next_valid ? stage3_next : closed_next[stage3_queue][head_closed_hit[0] ? 0 : 1];
  assign next_closed_next = closed_next[stage3_queue][next_closed_hit[0] ? 0 : 1];

  // New head context
  always_comb begin
    new_context = '0;
    if (last_first != 3'd7) begin
      new_context.head = stage3_cell;
      new_context.offset = end_first + 3'd1;
      new_context.next = stage3_next_valid || head_closed_hit != 2'b00 ? head_closed_next : next_of_first;
      new_context.next_valid = stage3_next_valid || head_closed_hit != 2'b00 || closed_first;
    end else if (found_first) begin
      new_context.head = stage3_next_valid ? stage3_next : next_of_first;
      new_context.next = next_closed_hit != 2'b00 ? next_closed_next : next_of_second;
      new_context.next_valid = next_closed_hit != 2'b00 || (stage3_next_valid && closed_second);
    end else if (last_second != 3'd7) begin
      new_context.head = stage3_next;
      new_context.offset = end_second + 3'd1;
      new_context.next = next_closed_hit != 2'b00 ? next_closed_next : next_of_second;
      new_context.next_valid = next_closed_hit != 2'b00 || closed_second;
    end else begin
      new_context.head = next_of_second;
    end
  end

  // Link reads: repeat on a stall, follow the walk, or start the next request.
  // The read address is an AND-OR of the candidate cells. Each select is a
  // term of registered signals and of the few late conditions from the end
  // search, so the link words and the head state word pass only the end
  // search, the candidate's own select and the final OR.
  // Primary cell: the stalled head cell, the walk's cell, the forwarded head
  // or the known head. Secondary cell: the stalled next cell, the forwarded
  // next cell or the known next cell.
  logic go_same;
  logic go_other;
  logic forward_valid;
  logic stay_first;
  logic leave_first_end;
  logic stay_second;
  logic end_second_last;
  logic head_next_known;
  logic next_next_known;
  logic [4:0] primary_select;
  logic [4:0] primary_enable;
  logic [5:0] secondary_select;
  logic [5:0] secondary_enable;
  cell_t [3:0] candidate;

  assign go_same = go && stage3_queue == stage2_queue;
  assign go_other = go && stage3_queue != stage2_queue;
  assign forward_valid = go_same && stage2_valid;

  // End of the packet: inside the head cell, at its last chunk, inside the
  // next cell, or at the next cell's last chunk
  assign stay_first = ends_first[6:0] != '0;
  assign leave_first_end = ends_first == 8'h80;
  assign stay_second = !found_first && ends_second[6:0] != '0;
  assign end_second_last = !found_first && ends_second == 8'h80;
  assign head_next_known = stage3_next_valid || head_closed_hit != 2'b00;
  assign next_next_known = next_closed_hit != 2'b00;

  // Primary candidates: 0 head cell, 1 next cell, 2 next of the head cell's
  // word, 3 next of the next cell's word, 4 the known head
  assign candidate[0] = stage3_cell;
  assign candidate[1] = stage3_next;
  assign candidate[2] = next_of_first;
  assign candidate[3] = next_of_second;

  always_comb begin
    primary_select[0] = stall || (go_same && stay_first);
    primary_select[1] = go_same && ((leave_first_end && stage3_next_valid) || stay_second);
    primary_select[2] = (walk_on && !stage3_next_valid) || (go_same && leave_first_end && !stage3_next_valid);
    primary_select[3] = (walk_on && stage3_next_valid) || (go_same && end_second_last);
    primary_select[4] = !stage3_busy || (go_other && done);
    primary_enable[0] = stall || (forward_valid && stay_first);
    primary_enable[1] = forward_valid && ((leave_first_end && stage3_next_valid) || stay_second);
    primary_enable[2] = (walk_on && !stage3_next_valid) || (forward_valid && leave_first_end && !stage3_next_valid);
    primary_enable[3] = (walk_on && stage3_next_valid) || (forward_valid && end_second_last);
    primary_enable[4] = stage2_valid && (!stage3_busy || (go_other && done));
    // 0 stalled next, 1 head record's next, 2 and 3 next of a word, 4 known
    // next, 5 next cell's record
    secondary_select[0] = stall;
    secondary_select[1] = go_same && stay_first && head_next_known;
    secondary_select[2] = go_same && stay_first && !head_next_known;
    secondary_select[3] = go_same && (leave_first_end || stay_second) && !next_next_known;
    secondary_select[4] = !stage3_busy || go_other || (go_same && !done);
    secondary_select[5] = go_same && (leave_first_end || stay_second) && next_next_known;
    secondary_enable[0] = stall && stage3_next_valid;
    secondary_enable[1] = forward_valid && stay_first && head_next_known;
    secondary_enable[2] = forward_valid && stay_first && !head_next_known && closed_first;
    secondary_enable[3] = forward_valid && (leave_first_end || stay_second) && !next_next_known
                       && stage3_next_valid && closed_second;
    secondary_enable[4] = stage2_valid && (!stage3_busy || (go_other && done)) && known_context.next_valid;
    secondary_enable[5] = forward_valid && (leave_first_end || stay_second) && next_next_known;
  end

  always_comb begin
    primary_cell = '0;
    for (int i = 0; i < 4; i++) begin
      primary_cell |= primary_select[i] ? candidate[i] : '0;
    end
    primary_cell |= primary_select[4] ? known_context.head : '0;
    secondary_cell = secondary_select[0] ? stage3_next : '0;
    secondary_cell |= secondary_select[1] ? head_closed_next : '0;
    secondary_cell |= secondary_select[2] ? next_of_first : '0;
    secondary_cell |= secondary_select[3] ? next_of_second : '0;
    secondary_cell |= secondary_select[4] ? known_context.next : '0;
    secondary_cell |= secondary_select[5] ? next_closed_next : '0;
  end

  // The head cell and its next cell are in opposite banks, so in different link memories
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic primary_here;
      logic read_here;
      primary_here = 1'b0;
      read_here = 1'b0;
      for (int i = 0; i < 4; i++) begin
        primary_here |= primary_select[i] && link_macro(candidate[i]) == 2'(m);
        read_here |= primary_enable[i] && link_macro(candidate[i]) == 2'(m);
      end
      primary_here |= primary_select[4] && link_macro(known_context.head) == 2'(m);
      read_here |= primary_enable[4] && link_macro(known_context.head) == 2'(m);
      read_here |= secondary_enable[0] && link_macro(stage3_next) == 2'(m);
      read_here |= secondary_enable[1] && link_macro(head_closed_next) == 2'(m);
      read_here |= secondary_enable[2] && link_macro(next_of_first) == 2'(m);
      read_here |= secondary_enable[3] && link_macro(next_of_second) == 2'(m);
      read_here |= secondary_enable[4] && link_macro(known_context.next) == 2'(m);
      read_here |= secondary_enable[5] && link_macro(next_closed_next) == 2'(m);
      link_read_enable[m] = read_here;
      link_read_row[m] = primary_here ? primary_cell[6:0] : secondary_cell[6:0];
    end
  end

  // Link stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_busy <= 1'b0;
    end else if (stage2_advance) begin
      stage3_busy <= 1'b1;
    end else if (go && done) begin
      stage3_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_advance) begin
      stage3_first <= 1'b1;
      stage3_queue <= stage2_queue;
      stage3_cell <= current_context.head;
      stage3_offset <= current_context.offset;
      stage3_next_valid <= current_context.next_valid;
      stage3_next <= current_context.next;
    end else if (walk_on) begin
      stage3_first <= 1'b0;
      stage3_cell <= walk_cell;
      stage3_offset <= '0;
      stage3_next_valid <= 1'b0;
    end
  end

  // Chunk reads of this step
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      push_first[c] = go && OFFSET_WIDTH'(c) >= stage3_offset && OFFSET_WIDTH'(c) <= last_first;
      push_second[c] = go && stage3_next_valid && !found_first && OFFSET_WIDTH'(c) <= last_second;
      first_end[c] = found_first && end_first == OFFSET_WIDTH'(c);
      second_end[c] = found_second && end_second == OFFSET_WIDTH'(c);
      first_bytes[c] = word_first[LINK_MARKS_LSB + MARK_BITS * c + 2 +: 4];
      second_bytes[c] = word_second[LINK_MARKS_LSB + MARK_BITS * c + 2 +: 4];
    end
  end

  assign first_cell = stage3_cell;
  assign second_cell = stage3_next;

  assign descriptor_push = go && stage3_first;
  assign descriptor_queue = stage3_queue;
  assign descriptor_start = stage3_offset;

  // Cells left behind
  assign leave_first = go && last_first == 3'd7;
  assign leave_second = go && stage3_next_valid && !found_first && last_second == 3'd7;
  assign leave_queue = stage3_queue;

  // Departures from the head cell
  assign departures_before = stage3_first ? departures[stage3_queue] : 4'd0;

  always_comb begin
    departures_after = 4'd0;
    if (last_first != 3'd7) begin
      departures_after = departures_before + 4'd1;
    end else if (!found_first && last_second != 3'd7) begin
      departures_after = 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      departures <= '0;
    end else if (go && done) begin
      departures[stage3_queue] <= departures_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_count <= 1'b0;
    end else begin
      error_count <= (leave_first && departures_before + 4'd1 != word_first[LINK_COUNT_LSB +: 4])
                  || (leave_second && word_second[LINK_COUNT_LSB +: 4] != 4'd1);
    end
  end

endmodule
