// Ingress packer. Stage 1 is the port register with its skid; the tail state of the queue
// that starts in a beat is read at the edge that takes the beat. Stage 2 places the beat's
// two packet parts at their queues' tails, and stage 3 rotates each part to its columns,
// takes new cells, builds the link writes and updates the tail state and the open cells'
// packet counts. A beat's packets are committed and reported five cycles after stage 3
// executes it, when every deferred data and link write has reached its macro.
module pb_packer
  import pb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    ingress_valid,
  input  logic [4:0]              ingress_queue,
  input  logic [1023:0]           ingress_data,
  input  logic [7:0]              ingress_chunk_valid,
  input  logic [7:0]              ingress_start,
  input  logic [7:0]              ingress_end,
  input  logic [31:0]             ingress_bytes,
  output logic                    ingress_ready,
  output logic                    scheduler_enqueue_valid,
  output logic [4:0]              scheduler_enqueue_queue,
  output logic [13:0]             scheduler_enqueue_bytes,
  input  logic                    init_busy,
  input  logic [4:0]              init_queue,
  output logic [1:0][7:0]         write_valid,
  output logic [1:0][7:0][8:0]    write_cell,
  output logic [1:0][7:0][127:0]  write_data,
  output logic                    write_go,
  input  logic                    write_stall,
  output logic [3:0]              link_write_valid,
  output logic [3:0][8:0]         link_write_cell,
  output logic [3:0][63:0]        link_write_data,
  output logic [3:0][63:0]        link_write_mask,
  input  logic                    link_stall,
  input  logic [3:0]              link_busy,
  input  logic [1:0][1:0]         spare_valid,
  input  logic [1:0][1:0][8:0]    spare_cell,
  output logic [1:0][1:0]         spare_take,
  output logic [1:0][1:0][4:0]    spare_take_queue,
  input  logic [31:0][9:0]        occupancy,
  input  logic [1:0][8:0]         bank_free,
  input  logic [31:0][9:0]        limit,
  output logic [1:0]              commit_valid,
  output logic [1:0][4:0]         commit_queue,
  output logic [1:0]              close_valid,
  output logic [1:0][4:0]         close_queue,
  output logic [1:0][8:0]         close_cell,
  output logic [1:0][8:0]         close_next,
  output logic                    drop_valid,
  output logic [4:0]              drop_queue,
  output logic                    error_format,
  output logic                    error_length
);

  // Stage 1 and the head beat
  logic          ready_block;
  logic          advance;
  logic          head_valid;
  logic [4:0]    head_queue;
  logic [7:0]    head_chunk_valid;
  logic [7:0]    head_start;
  logic [7:0]    head_end;
  logic [31:0]   head_bytes;
  logic [1023:0] head_data;
  logic [4:0]    lookup_queue;
  logic          fifo_almost_full;

  assign ready_block = init_busy || fifo_almost_full;

  pb_ingress_port u_port (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .ingress_valid      (ingress_valid),
    .ingress_queue      (ingress_queue),
    .ingress_data       (ingress_data),
    .ingress_chunk_valid(ingress_chunk_valid),
    .ingress_start      (ingress_start),
    .ingress_end        (ingress_end),
    .ingress_bytes      (ingress_bytes),
    .ingress_ready      (ingress_ready),
    .ready_block        (ready_block),
    .advance            (advance),
    .head_valid         (head_valid),
    .head_queue         (head_queue),
    .head_chunk_valid   (head_chunk_valid),
    .head_start         (head_start),
    .head_end           (head_end),
    .head_bytes         (head_bytes),
    .head_data          (head_data),
    .lookup_queue       (lookup_queue)
  );

  // Stage 2
  logic [8:0]      tail_cell;
  logic [2:0]      tail_offset;
  logic [1:0]      update_valid;
  logic [1:0][4:0] update_queue;
  logic [1:0][8:0] update_cell;
  logic [1:0][2:0] update_offset;
  logic            execute;
  logic [1:0][8:0] new_cell;

  pb_tail_lookup u_tail (
    .clk           (clk),
    .reset         (reset),
    .read_queue    (lookup_queue),
    .init_busy     (init_busy),
    .init_queue    (init_queue),
    .update_valid  (update_valid),
    .update_queue  (update_queue),
    .update_cell   (update_cell),
    .update_offset (update_offset),
    .update_execute(execute),
    .tail_cell     (tail_cell),
    .tail_offset   (tail_offset)
  );

  logic                stage_valid;
  logic [1:0]          part_valid;
  logic [1:0][4:0]     part_queue;
  logic [1:0][8:0]     part_cell;
  logic                part_cell_from_new;
  logic                part_merge;
  logic [1:0][2:0]     part_offset;
  logic [1:0][2:0]     part_rotate;
  logic [1:0]          part_closes;
  logic [1:0]          part_spill;
  logic [1:0]          part_end;
  logic [1:0]          part_count_add;
  logic [1:0][2:0]     part_post_offset;
  logic [1:0][13:0]    part_bytes;
  logic [1:0][7:0]     part_position;
  logic [7:0][5:0]     position_mark;

  pb_placement u_placement (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_queue         (head_queue),
    .head_chunk_valid   (head_chunk_valid),
    .head_start         (head_start),
    .head_end           (head_end),
    .head_bytes         (head_bytes),
    .advance            (advance),
    .stage_execute      (execute),
    .stage_new_cell     (new_cell),
    .tail_cell          (tail_cell),
    .tail_offset        (tail_offset),
    .occupancy          (occupancy),
    .limit              (limit),
    .bank_free          (bank_free),
    .stage_valid        (stage_valid),
    .stage_part_valid   (part_valid),
    .stage_queue        (part_queue),
    .stage_cell         (part_cell),
    .stage_cell_from_new(part_cell_from_new),
    .stage_merge        (part_merge),
    .stage_offset       (part_offset),
    .stage_rotate       (part_rotate),
    .stage_closes       (part_closes),
    .stage_spill        (part_spill),
    .stage_end          (part_end),
    .stage_count_add    (part_count_add),
    .stage_post_offset  (part_post_offset),
    .stage_bytes        (part_bytes),
    .stage_position     (part_position),
    .stage_mark         (position_mark),
    .drop_valid         (drop_valid),
    .drop_queue         (drop_queue),
    .error_format       (error_format),
    .error_length       (error_length)
  );

  // Stage 3 data register
  logic          data_clk;
  logic [1023:0] stage_data;

  pb_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage_data <= head_data;
  end

  // New cells from the spares of the opposite bank
  logic [1:0] need;
  logic [1:0] need_bank;
  logic [1:0] need_half;
  logic       spare_missing;
  logic [1:0][8:0] current_cell;

  assign need[0] = stage_valid && part_valid[0] && part_closes[0];
  assign need[1] = stage_valid && part_valid[1] && part_closes[1];
  assign need_bank[0] = !part_cell[0][8];
  assign need_bank[1] = !part_cell[1][8];

  // A new cell comes from the lower half unless the lower half's link macro
  // is still busy with a deferred write and the upper one is not. Without
  // this, the cells of busy queues all sit in the lower halves, and two link
  // macros take every link write.
  logic [1:0] prefer_half;

  assign prefer_half[0] = link_busy[0] && !link_busy[1];
  assign prefer_half[1] = link_busy[2] && !link_busy[3];

  always_comb begin
    if (need == 2'b11 && need_bank[0] == need_bank[1]) begin
      need_half = 2'b10;
    end else begin
      need_half[0] = prefer_half[need_bank[0]] ^ !spare_valid[need_bank[0]][prefer_half[need_bank[0]]];
      need_half[1] = prefer_half[need_bank[1]] ^ !spare_valid[need_bank[1]][prefer_half[need_bank[1]]];
    end
    spare_missing = (need[0] && !spare_valid[need_bank[0]][need_half[0]])
                    || (need[1] && !spare_valid[need_bank[1]][need_half[1]]);
    new_cell[0] = spare_cell[need_bank[0]][need_half[0]];
    new_cell[1] = spare_cell[need_bank[1]][need_half[1]];
  end

  assign current_cell[0] = part_cell[0];
  assign current_cell[1] = part_cell_from_new ? new_cell[0] : part_cell[1];

  // Execution
  logic stage_free;

  assign execute = stage_valid && !write_stall && !link_stall && !spare_missing;
  assign write_go = execute;
  assign stage_free = !stage_valid || execute;
  assign advance = head_valid && stage_free;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        spare_take[b][h] = 1'b0;
        spare_take_queue[b][h] = part_queue[0];
        if (need[1] && need_bank[1] == 1'(b) && need_half[1] == 1'(h)) begin
          spare_take[b][h] = execute;
          spare_take_queue[b][h] = part_queue[1];
        end
        if (need[0] && need_bank[0] == 1'(b) && need_half[0] == 1'(h)) begin
          spare_take[b][h] = execute;
          spare_take_queue[b][h] = part_queue[0];
        end
      end
    end
  end

  // Column writes
  logic [1:0][7:0][5:0] column_mark;
  logic [1:0][7:0]      column_valid;
  logic [1:0][7:0]      column_new;

  for (genvar p = 0; p < 2; p++) begin : g_part
    pb_rotator #(.WIDTH(128)) u_data_rotator (
      .slot_in (stage_data),
      .amount  (part_rotate[p]),
      .slot_out(write_data[p])
    );

    pb_rotator #(.WIDTH(6)) u_mark_rotator (
      .slot_in (position_mark),
      .amount  (part_rotate[p]),
      .slot_out(column_mark[p])
    );

    pb_rotator #(.WIDTH(1)) u_valid_rotator (
      .slot_in (part_position[p]),
      .amount  (part_rotate[p]),
      .slot_out(column_valid[p])
    );

    assign column_new[p] = 8'((9'd1 << part_offset[p]) - 9'd1);

    for (genvar c = 0; c < 8; c++) begin : g_column
      assign write_valid[p][c] = stage_valid && column_valid[p][c];
      assign write_cell[p][c] = column_new[p][c] ? new_cell[p] : current_cell[p];
    end
  end

  // Packet counts of the open cells
  logic [31:0][3:0] open_count;
  logic [1:0][3:0]  count_before;
  logic [1:0][3:0]  close_count;
  logic [1:0][3:0]  count_after;

  always_comb begin
    count_before[0] = open_count[part_queue[0]];
    close_count[0] = count_before[0] + {3'd0, part_count_add[0]};
    count_after[0] = part_closes[0] ? {3'd0, part_spill[0]} : close_count[0];
    count_before[1] = part_merge ? count_after[0] : open_count[part_queue[1]];
    close_count[1] = count_before[1] + {3'd0, part_count_add[1]};
    count_after[1] = part_closes[1] ? {3'd0, part_spill[1]} : close_count[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= '0;
    end else if (execute) begin
      if (part_valid[0]) begin
        open_count[part_queue[0]] <= count_after[0];
      end
      if (part_valid[1]) begin
        open_count[part_queue[1]] <= count_after[1];
      end
    end
  end

  // Link writes: part 0 current and new cell, part 1 current and new cell
  logic [3:0][47:0] entry_marks;
  logic [1:0][47:0] update_mask;
  logic [1:0]       update_close;
  logic [1:0][8:0]  update_next;
  logic [1:0][3:0]  update_count;

  always_comb begin
    entry_marks = '0;
    update_mask = '0;
    for (int c = 0; c < 8; c++) begin
      if (column_valid[0][c] && !column_new[0][c]) begin
        entry_marks[0][6*c +: 6] = column_mark[0][c];
        update_mask[0][6*c +: 6] = '1;
      end
      if (column_valid[0][c] && column_new[0][c]) begin
        entry_marks[1][6*c +: 6] = column_mark[0][c];
      end
      if (column_valid[1][c] && !column_new[1][c]) begin
        if (part_merge && !part_closes[0]) begin
          entry_marks[0][6*c +: 6] = column_mark[1][c];
          update_mask[0][6*c +: 6] = '1;
        end else if (part_merge) begin
          entry_marks[1][6*c +: 6] = column_mark[1][c];
        end else begin
          entry_marks[2][6*c +: 6] = column_mark[1][c];
          update_mask[1][6*c +: 6] = '1;
        end
      end
      if (column_valid[1][c] && column_new[1][c]) begin
        entry_marks[3][6*c +: 6] = column_mark[1][c];
      end
    end
    update_close[0] = part_closes[0] || (part_merge && part_closes[1]);
    update_next[0] = part_closes[0] ? new_cell[0] : new_cell[1];
    update_count[0] = part_closes[0] ? close_count[0] : close_count[1];
    update_close[1] = part_closes[1];
    update_next[1] = new_cell[1];
    update_count[1] = close_count[1];
  end

  assign link_write_valid[0] = stage_valid && part_valid[0];
  assign link_write_valid[1] = need[0];
  assign link_write_valid[2] = stage_valid && part_valid[1] && !part_merge;
  assign link_write_valid[3] = need[1];
  assign link_write_cell[0] = current_cell[0];
  assign link_write_cell[1] = new_cell[0];
  assign link_write_cell[2] = current_cell[1];
  assign link_write_cell[3] = new_cell[1];

  // A new cell's first write clears its next cell and count along with every mark
  for (genvar p = 0; p < 2; p++) begin : g_entry
    assign link_write_data[2*p] = {3'd0, entry_marks[2*p], update_count[p], update_next[p]};
    assign link_write_mask[2*p] = {3'd0, update_mask[p], {13{update_close[p]}}};
    assign link_write_data[2*p+1] = {3'd0, entry_marks[2*p+1], 13'd0};
    assign link_write_mask[2*p+1] = '1;
  end

  // Tail state updates at packet ends
  for (genvar p = 0; p < 2; p++) begin : g_update
    assign update_valid[p] = stage_valid && part_valid[p] && part_end[p];
    assign update_queue[p] = part_queue[p];
    assign update_cell[p] = part_closes[p] ? new_cell[p] : current_cell[p];
    assign update_offset[p] = part_post_offset[p];
  end

  // Commit and reports. A beat is held for COMMIT_DELAY cycles after execution, one
  // more than the data macros' deferred write deadline, and its reports are pushed a
  // cycle earlier because the report queue adds a register.
  localparam int COMMIT_DELAY = 5;
  localparam int HOLD = COMMIT_DELAY - 1;

  logic [HOLD-1:0][1:0]       ended_valid;
  logic [HOLD-1:0][1:0][4:0]  ended_queue;
  logic [HOLD-1:0][1:0][13:0] ended_bytes;

  // A packet that ends alone goes to element 0, even when it is part 1
  logic [1:0] part_ends;

  assign part_ends = part_valid & part_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      ended_valid <= '0;
      commit_valid <= '0;
    end else begin
      ended_valid[0] <= execute ? {&part_ends, |part_ends} : 2'b00;
      for (int k = 1; k < HOLD; k++) begin
        ended_valid[k] <= ended_valid[k-1];
      end
      commit_valid <= ended_valid[HOLD-1];
    end
  end

  always_ff @(posedge clk) begin
    ended_queue[0][0] <= part_ends[0] ? part_queue[0] : part_queue[1];
    ended_bytes[0][0] <= part_ends[0] ? part_bytes[0] : part_bytes[1];
    ended_queue[0][1] <= part_queue[1];
    ended_bytes[0][1] <= part_bytes[1];
    for (int k = 1; k < HOLD; k++) begin
      ended_queue[k] <= ended_queue[k-1];
      ended_bytes[k] <= ended_bytes[k-1];
    end
    commit_queue <= ended_queue[HOLD-1];
  end

  // Cell closes, reported with the commits of their beat
  logic [HOLD-1:0][1:0]      closed_valid;
  logic [HOLD-1:0][1:0][4:0] closed_queue;
  logic [HOLD-1:0][1:0][8:0] closed_cell;
  logic [HOLD-1:0][1:0][8:0] closed_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      closed_valid <= '0;
      close_valid <= '0;
    end else begin
      closed_valid[0] <= execute ? need : 2'b00;
      for (int k = 1; k < HOLD; k++) begin
        closed_valid[k] <= closed_valid[k-1];
      end
      close_valid <= closed_valid[HOLD-1];
    end
  end

  always_ff @(posedge clk) begin
    closed_queue[0] <= part_queue;
    closed_cell[0] <= current_cell;
    closed_next[0] <= new_cell;
    for (int k = 1; k < HOLD; k++) begin
      closed_queue[k] <= closed_queue[k-1];
      closed_cell[k] <= closed_cell[k-1];
      closed_next[k] <= closed_next[k-1];
    end
    close_queue <= closed_queue[HOLD-1];
    close_cell <= closed_cell[HOLD-1];
    close_next <= closed_next[HOLD-1];
  end

  pb_report_fifo u_reports (
    .clk         (clk),
    .reset       (reset),
    .push_valid  (ended_valid[HOLD-1]),
    .push_queue  (ended_queue[HOLD-1]),
    .push_bytes  (ended_bytes[HOLD-1]),
    .report_valid(scheduler_enqueue_valid),
    .report_queue(scheduler_enqueue_queue),
    .report_bytes(scheduler_enqueue_bytes),
    .almost_full (fifo_almost_full)
  );

endmodule
