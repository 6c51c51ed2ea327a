// Egress beat builder over the heads of the column data FIFOs.
// One cycle plans a beat from the FIFO levels and end marks that will be held
// in the next cycle: the rest of the packet in progress (first part) and, when
// that part ends and did not start in the beat, the first chunks of the next
// packet (second part). The next cycle rotates the data into the egress
// registers and the columns drop the levels taken.
module pb_aligner #(
  parameter int DESCRIPTOR_DEPTH = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  descriptor_push,
  input  pb_pkg::queue_t                        descriptor_queue,
  input  pb_pkg::offset_t                       descriptor_start,
  output logic                                  descriptor_room,
  input  logic [7:0][1:0]                       level_count_next,
  input  logic [7:0][1:0]                       level_end_next,
  input  logic [7:0][1:0][3:0]                  level_bytes_next,
  input  logic [7:0][1:0][127:0]                level_data,
  output logic [7:0][1:0]                       take_count,
  output logic [7:0][1:0]                       take_count_next,
  output logic                                  egress_valid,
  output pb_pkg::queue_t                        egress_queue,
  output logic [1023:0]                         egress_data,
  output logic [7:0]                            egress_chunk_valid,
  output logic [7:0]                            egress_start,
  output logic [7:0]                            egress_end,
  output logic [31:0]                           egress_bytes
);

  import pb_pkg::*;

  localparam int DESCRIPTOR_COUNT_WIDTH = $clog2(DESCRIPTOR_DEPTH + 1);

  // Descriptor FIFO
  logic descriptor_valid;
  logic descriptor_pop;
  queue_t next_queue;
  offset_t next_start;
  logic [DESCRIPTOR_COUNT_WIDTH-1:0] descriptor_count;

  // Packet in progress
  logic active;
  offset_t cursor;
  queue_t active_queue;

  // Planning
  logic [7:0] valid0;
  logic [7:0] valid1;
  logic [7:0] end0;
  logic [7:0] end1;
  offset_t first_start;
  logic [7:0] first_valid;
  logic [7:0] first_mark;
  logic [7:0][3:0] first_bytes;
  logic [7:0] first_take;
  logic first_ends;
  logic first_starts;
  logic [3:0] first_length;
  logic [7:0] first_used;
  offset_t start_difference;
  logic [7:0] column_used;
  logic second_allowed;
  logic [7:0] second_valid;
  logic [7:0] second_mark;
  logic [7:0][3:0] second_bytes;
  logic [7:0] second_take;
  logic second_ends;
  logic [2:0] second_length;
  logic [7:0] second_used;
  logic [7:0] second_out;
  logic [7:0] beat_valid;
  logic [7:0] beat_start;
  logic [7:0] beat_end;
  logic [31:0] beat_bytes;
  queue_t beat_queue;

  // Planned beat
  logic plan_valid;
  logic [7:0] plan_chunk_valid;
  logic [7:0] plan_second;
  logic [7:0] plan_level;
  offset_t plan_rotate_first;
  offset_t plan_rotate_second;
  queue_t plan_queue;
  logic [7:0] plan_start;
  logic [7:0] plan_end;
  logic [31:0] plan_bytes;

  logic [7:0][127:0] row_first;
  logic [7:0][127:0] row_second;
  logic [7:0][127:0] beat_data;

  // Length of a taken prefix, read from its edge rather than counted
  function automatic logic [3:0] prefix_length(input logic [7:0] taken);
    logic [6:0] edge_bits;
    edge_bits = taken[6:0] & ~taken[7:1];
    return {taken[7],
            edge_bits[3] | edge_bits[4] | edge_bits[5] | edge_bits[6],
            edge_bits[1] | edge_bits[2] | edge_bits[5] | edge_bits[6],
            edge_bits[0] | edge_bits[2] | edge_bits[4] | edge_bits[6]};
  endfunction

  // Descriptor FIFO
  pb_unpacker_fifo #(
    .WIDTH(QUEUE_WIDTH + OFFSET_WIDTH),
    .DEPTH(DESCRIPTOR_DEPTH)
  ) u_descriptors (
    .clk      (clk),
    .reset    (reset),
    .push     (descriptor_push),
    .push_data({descriptor_queue, descriptor_start}),
    .pop      (descriptor_pop),
    .head     ({next_queue, next_start}),
    .count    (descriptor_count)
  );

  assign descriptor_valid = descriptor_count != '0;
  assign descriptor_room = descriptor_count < DESCRIPTOR_COUNT_WIDTH'(DESCRIPTOR_DEPTH);

  // Levels held in the next cycle
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      valid0[c] = level_count_next[c] >= 2'd1;
      valid1[c] = level_count_next[c] >= 2'd2;
      end0[c] = level_end_next[c][0];
      end1[c] = level_end_next[c][1];
    end
  end

  // First part: the packet in progress, or a new packet when none is
  assign first_start = active ? cursor : next_start;

  always_comb begin
    for (int j = 0; j < CHUNKS; j++) begin
      first_valid[j] = valid0[3'(first_start + 3'(j))];
      first_mark[j] = end0[3'(first_start + 3'(j))];
      first_bytes[j] = level_bytes_next[3'(first_start + 3'(j))][0];
    end
    first_take = '0;
    for (int j = 0; j < CHUNKS; j++) begin
      if (j == 0) begin
        first_take[j] = (active || descriptor_valid) && first_valid[j];
      end else begin
        first_take[j] = first_take[j-1] && first_valid[j] && !first_mark[j-1];
      end
    end
    first_length = prefix_length(first_take);
    for (int c = 0; c < CHUNKS; c++) begin
      first_used[c] = first_take[3'(3'(c) - first_start)];
    end
  end

  assign first_ends = (first_take & first_mark) != '0;
  assign first_starts = !active && first_take[0];

  // Second part: the next packet, from level 1 where the first part takes level 0
  assign second_allowed = active && first_ends && descriptor_valid;

  // Level choice for the second part, rotated by the early start difference
  // rather than through the first part's columns, to shorten the planning path
  assign start_difference = next_start - first_start;

  always_comb begin
    for (int i = 0; i < CHUNKS; i++) begin
      column_used[i] = first_take[3'(3'(i) + start_difference)];
      second_valid[i] = (column_used[i] ? valid1[3'(next_start + 3'(i))] : valid0[3'(next_start + 3'(i))])
                     && !first_take[7 - i];
      second_mark[i] = column_used[i] ? end1[3'(next_start + 3'(i))] : end0[3'(next_start + 3'(i))];
      second_bytes[i] = level_bytes_next[3'(next_start + 3'(i))][column_used[i]];
    end
    second_take = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      if (i == 0) begin
        second_take[i] = second_allowed && second_valid[i];
      end else begin
        second_take[i] = second_take[i-1] && second_valid[i] && !second_mark[i-1];
      end
    end
    second_length = 3'(prefix_length(second_take));
    for (int c = 0; c < CHUNKS; c++) begin
      second_used[c] = second_take[3'(3'(c) - next_start)];
      take_count_next[c] = 2'(first_used[c]) + 2'(second_used[c]);
    end
  end

  assign second_ends = (second_take & second_mark) != '0;
  assign descriptor_pop = first_starts || second_take[0];

  // Beat fields
  always_comb begin
    beat_bytes = '0;
    for (int j = 0; j < CHUNKS; j++) begin
      second_out[j] = second_take[3'(3'(j) - first_length[2:0])];
      beat_valid[j] = first_take[j] || second_out[j];
      beat_start[j] = (first_starts && j == 0) || (second_take[0] && 4'(j) == first_length);
      beat_end[j] = (first_take[j] && first_mark[j])
                 || (second_out[j] && second_mark[3'(3'(j) - first_length[2:0])]);
      if (first_take[j] && first_mark[j]) begin
        beat_bytes[4*j +: 4] = first_bytes[j];
      end else if (second_out[j] && second_mark[3'(3'(j) - first_length[2:0])]) begin
        beat_bytes[4*j +: 4] = second_bytes[3'(3'(j) - first_length[2:0])];
      end
    end
  end

  assign beat_queue = descriptor_pop ? next_queue : active_queue;

  // Packet in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (second_take[0]) begin
      active <= !second_ends;
    end else if (first_take[0]) begin
      active <= !first_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (second_take[0]) begin
      cursor <= next_start + second_length;
      active_queue <= next_queue;
    end else if (first_take[0]) begin
      cursor <= first_start + first_length[2:0];
      active_queue <= beat_queue;
    end
  end

  // Plan registers
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid <= 1'b0;
      plan_chunk_valid <= '0;
      take_count <= '0;
    end else begin
      plan_valid <= first_take[0];
      plan_chunk_valid <= beat_valid;
      take_count <= take_count_next;
    end
  end

  always_ff @(posedge clk) begin
    plan_second <= ~first_take;
    plan_level <= first_used;
    plan_rotate_first <= first_start;
    plan_rotate_second <= next_start - first_length[2:0];
    plan_queue <= beat_queue;
    plan_start <= beat_start;
    plan_end <= beat_end;
    plan_bytes <= beat_bytes;
  end

  // Rotation into the beat
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      row_first[c] = level_data[c][0];
      row_second[c] = level_data[c][plan_level[c]];
    end
    for (int j = 0; j < CHUNKS; j++) begin
      beat_data[j] = plan_second[j] ? row_second[3'(plan_rotate_second + 3'(j))]
                                    : row_first[3'(plan_rotate_first + 3'(j))];
    end
  end

  // Egress registers
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    egress_queue <= plan_queue;
    egress_chunk_valid <= plan_chunk_valid;
    egress_start <= plan_start;
    egress_end <= plan_end;
    egress_bytes <= plan_bytes;
  end

  for (genvar j = 0; j < CHUNKS; j++) begin : g_chunk
    logic chunk_clk;
    logic [127:0] chunk_data;

    pb_clock_gate u_gate (
      .clk      (clk),
      .enable   (plan_chunk_valid[j]),
      .scan_en  (scan_en),
      .gated_clk(chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_data <= beat_data[j];
    end

    assign egress_data[128*j +: 128] = chunk_data;
  end

endmodule
