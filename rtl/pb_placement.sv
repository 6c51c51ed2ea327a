// Stage 2 of the packer: classifies the chunks of the head beat, decides admission of the
// packet that starts in it, and places each packet part at its queue's tail. Part 0 is the
// packet in progress, or the first packet when none is in progress; part 1 is the packet
// that starts after part 0 ends. The packet in progress keeps its queue, place_cell, offset and
// length here; its cell is left pending when the beat in stage 3 closes it, and is then
// taken from the cell that stage 3 allocates. The result is the stage 3 control register.
module pb_placement
  import pb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                head_valid,
  input  logic [4:0]          head_queue,
  input  logic [7:0]          head_chunk_valid,
  input  logic [7:0]          head_start,
  input  logic [7:0]          head_end,
  input  logic [31:0]         head_bytes,
  input  logic                advance,
  input  logic                stage_execute,
  input  logic [1:0][8:0]     stage_new_cell,
  input  logic [8:0]          tail_cell,
  input  logic [2:0]          tail_offset,
  input  logic [31:0][9:0]    occupancy,
  input  logic [31:0][9:0]    limit,
  input  logic [1:0][8:0]     bank_free,
  output logic                stage_valid,
  output logic [1:0]          stage_part_valid,
  output logic [1:0][4:0]     stage_queue,
  output logic [1:0][8:0]     stage_cell,
  output logic                stage_cell_from_new,
  output logic                stage_merge,
  output logic [1:0][2:0]     stage_offset,
  output logic [1:0][2:0]     stage_rotate,
  output logic [1:0]          stage_closes,
  output logic [1:0]          stage_spill,
  output logic [1:0]          stage_end,
  output logic [1:0]          stage_count_add,
  output logic [1:0][2:0]     stage_post_offset,
  output logic [1:0][13:0]    stage_bytes,
  output logic [1:0][7:0]     stage_position,
  output logic [7:0][5:0]     stage_mark,
  output logic                drop_valid,
  output logic [4:0]          drop_queue,
  output logic                error_format,
  output logic                error_length
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_ACTIVE,
    MODE_DROP,
    MODE_CUT
  } mode_t;

  localparam int CONTROL_BITS = 150;

  // Packet in progress
  mode_t       packet_mode;
  logic [9:0]  packet_length;
  logic [4:0]  packet_queue;
  logic [2:0]  packet_offset;
  logic [8:0]  packet_cell;
  logic        packet_pending;
  logic        packet_pending_part;
  logic [8:0]  packet_cell_now;
  logic        packet_stored;
  logic        packet_open;

  // Classification results
  mode_t       mode;
  logic [9:0]  length;
  logic        prefix;
  logic        seen_start;
  logic        killed;
  logic        first_chunk;
  logic        cut;
  logic        part;
  logic        format;
  logic        length_cut;
  logic        new_packet;
  logic        admitted;
  logic [1:0][7:0] position;
  logic [7:0][5:0] mark;
  logic [1:0]  ends;
  logic [1:0][9:0] end_length;
  logic [1:0][3:0] end_bytes;

  // Placement results
  logic [1:0][3:0] count;
  logic [1:0][2:0] first;
  logic [1:0][4:0] queue;
  logic [1:0][8:0] place_cell;
  logic [1:0][2:0] offset;
  logic [1:0][3:0] sum;
  logic [1:0]      closes;
  logic [1:0]      spill;
  logic [1:0][2:0] post_offset;
  logic [1:0][2:0] rotate;
  logic [1:0][13:0] bytes;
  logic [1:0]      count_add;
  logic            merge;
  logic            cell_from_new;
  logic            any_stored;

  // Admission
  assign admitted = occupancy[head_queue] < limit[head_queue]
                    && bank_free[0] >= 9'(BANK_RESERVE)
                    && bank_free[1] >= 9'(BANK_RESERVE);

  assign packet_stored = packet_mode == MODE_ACTIVE;
  assign packet_open = packet_mode == MODE_ACTIVE || packet_mode == MODE_DROP;
  assign packet_cell_now = packet_pending ? stage_new_cell[packet_pending_part] : packet_cell;

  // Length limit of the packet in progress, decided from its stored length alone. Without a
  // new packet in the beat, every chunk up to i that the scan takes in mode active adds one,
  // so the length at chunk i is packet_length + i + 1; a packet that starts in the beat has
  // at most 8 chunks in it and cannot reach the limit. The chunk scan thus needs no length
  // compare behind its own additions.
  logic [7:0] limit_at;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      limit_at[i] = packet_length == 10'(MAX_PACKET_CHUNKS - 1 - i);
    end
  end

  // Chunk classification in beat order
  // The scan takes a new packet as admitted and drops it at the end, to keep admission off
  // the long chain; a new packet cannot reach the length limit within its first beat.
  always_comb begin
    mode = packet_mode;
    length = packet_length;
    prefix = 1'b1;
    seen_start = 1'b0;
    killed = 1'b0;
    part = 1'b0;
    format = 1'b0;
    length_cut = 1'b0;
    new_packet = 1'b0;
    position = '0;
    mark = '0;
    ends = '0;
    end_length = '0;
    end_bytes = '0;
    for (int i = 0; i < 8; i++) begin
      first_chunk = 1'b0;
      cut = 1'b0;
      prefix = prefix && head_chunk_valid[i];
      if (head_valid && !prefix && head_chunk_valid[i]) begin
        format = 1'b1;
      end
      if (head_valid && prefix && !killed) begin
        if (head_start[i] && seen_start) begin
          killed = 1'b1;
          format = 1'b1;
        end else begin
          if (head_start[i]) begin
            seen_start = 1'b1;
            if (mode == MODE_ACTIVE || mode == MODE_DROP) begin
              format = 1'b1;
            end else begin
              new_packet = 1'b1;
              first_chunk = 1'b1;
              part = packet_open;
              mode = MODE_ACTIVE;
              length = '0;
            end
          end
          case (mode)
            MODE_IDLE: begin
              format = 1'b1;
            end
            MODE_CUT: begin
              if (head_end[i]) begin
                mode = MODE_IDLE;
              end
            end
            MODE_DROP: begin
              if (head_end[i]) begin
                mode = MODE_IDLE;
              end
            end
            default: begin
              length = length + 10'd1;
              cut = !head_end[i] && !new_packet && limit_at[i];
              position[part][i] = 1'b1;
              mark[i][0] = first_chunk;
              mark[i][1] = head_end[i] || cut;
              mark[i][5:2] = head_end[i] ? head_bytes[4*i +: 4] : {4{cut}};
              if (head_end[i] || cut) begin
                ends[part] = 1'b1;
                end_length[part] = length;
                end_bytes[part] = mark[i][5:2];
              end
              if (head_end[i]) begin
                mode = MODE_IDLE;
              end else if (cut) begin
                mode = MODE_CUT;
                length_cut = 1'b1;
              end
            end
          endcase
        end
      end
    end
    if (new_packet && !admitted) begin
      position[part] = '0;
      ends[part] = 1'b0;
      if (mode == MODE_ACTIVE) begin
        mode = MODE_DROP;
      end
    end
  end

  // Part extents
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      count[p] = '0;
      first[p] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (position[p][i]) begin
          first[p] = 3'(i);
        end
      end
      for (int i = 0; i < 8; i++) begin
        count[p] = count[p] + {3'd0, position[p][i]};
      end
    end
  end

  // Placement of part 0, and of part 1, which follows part 0 directly when both are of one queue
  assign merge = packet_stored && position[1] != 8'd0 && packet_queue == head_queue;

  always_comb begin
    if (packet_stored) begin
      queue[0] = packet_queue;
      place_cell[0] = packet_cell_now;
      offset[0] = packet_offset;
    end else begin
      queue[0] = head_queue;
      place_cell[0] = tail_cell;
      offset[0] = tail_offset;
    end
    sum[0] = {1'b0, offset[0]} + count[0];
    count_add[0] = !packet_stored || offset[0] == 3'd0;
    queue[1] = head_queue;
    if (merge) begin
      place_cell[1] = place_cell[0];
      offset[1] = sum[0][2:0];
      cell_from_new = sum[0][3];
    end else begin
      place_cell[1] = tail_cell;
      offset[1] = tail_offset;
      cell_from_new = 1'b0;
    end
    sum[1] = {1'b0, offset[1]} + count[1];
    count_add[1] = 1'b1;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      closes[p] = sum[p][3];
      spill[p] = sum[p] > 4'd8;
      post_offset[p] = sum[p][2:0];
      rotate[p] = offset[p] - first[p];
      bytes[p] = {end_length[p] - 10'd1, 4'd0} + {10'd0, end_bytes[p]} + 14'd1;
    end
  end

  assign any_stored = position != '0;

  // Packet in progress after the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_mode <= MODE_IDLE;
      packet_pending <= 1'b0;
    end else if (advance) begin
      packet_mode <= mode;
      packet_pending <= mode == MODE_ACTIVE && (closes[part] || (part && cell_from_new));
    end else if (stage_execute) begin
      packet_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      packet_length <= length;
      packet_queue <= queue[part];
      packet_offset <= post_offset[part];
      packet_cell <= place_cell[part];
      packet_pending_part <= closes[part] ? part : 1'b0;
    end else if (stage_execute && packet_pending) begin
      packet_cell <= stage_new_cell[packet_pending_part];
    end
  end

  // Stage 3 control register
  logic                    control_clk;
  logic [CONTROL_BITS-1:0] control_next;
  logic [CONTROL_BITS-1:0] control;

  assign control_next = {
    position[1] != 8'd0, position[0] != 8'd0, queue, place_cell,
    cell_from_new, merge, offset, rotate, closes, spill, ends, count_add, post_offset,
    bytes, position, mark
  };

  pb_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    control <= control_next;
  end

  assign {
    stage_part_valid, stage_queue, stage_cell,
    stage_cell_from_new, stage_merge, stage_offset, stage_rotate, stage_closes, stage_spill,
    stage_end, stage_count_add, stage_post_offset,
    stage_bytes, stage_position, stage_mark
  } = control;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= any_stored;
    end else if (stage_execute) begin
      stage_valid <= 1'b0;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
      error_format <= 1'b0;
      error_length <= 1'b0;
    end else begin
      drop_valid <= advance && new_packet && !admitted;
      error_format <= advance && format;
      error_length <= advance && length_cut;
    end
  end

  always_ff @(posedge clk) begin
    drop_queue <= head_queue;
  end

endmodule
