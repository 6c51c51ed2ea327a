// Dequeue request port, committed packet counts and the request FIFO.
// A request is checked against its queue's committed count in the cycle after
// it is taken, so the FIFO holds accepted requests only. An empty FIFO passes
// the checked request straight on to the head state read.
module pb_dequeue_port (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         init_busy,
  input  logic                                         scheduler_dequeue_valid,
  input  pb_pkg::queue_t                               scheduler_dequeue_queue,
  output logic                                         scheduler_dequeue_ready,
  input  logic [1:0]                                   commit_valid,
  input  pb_pkg::queue_t [1:0]                         commit_queue,
  output logic                                         request_valid,
  output pb_pkg::queue_t                               request_queue,
  input  logic                                         request_take,
  output logic                                         error_empty
);

  import pb_pkg::*;

  localparam int FIFO_DEPTH = 4;

  logic port_valid;
  queue_t port_queue;
  logic [QUEUES-1:0][PACKET_COUNT_WIDTH-1:0] packet_count;
  logic [QUEUES-1:0] packet_present;
  logic [QUEUES-1:0][PACKET_COUNT_WIDTH-1:0] count_up;
  logic [QUEUES-1:0][PACKET_COUNT_WIDTH-1:0] count_up_two;
  logic [QUEUES-1:0][PACKET_COUNT_WIDTH-1:0] count_down;
  logic [QUEUES-1:0][1:0] commits;
  logic [QUEUES-1:0] taken;
  logic accept;
  logic fifo_push;
  logic fifo_pop;
  queue_t fifo_head;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic port_taken;

  // Port register
  assign port_taken = scheduler_dequeue_valid && scheduler_dequeue_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (port_taken) begin
      port_queue <= scheduler_dequeue_queue;
    end
  end

  // Count check
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      packet_present[q] = packet_count[q] != '0;
    end
  end

  assign accept = port_valid && packet_present[port_queue];

  always_ff @(posedge clk) begin
    if (reset) begin
      error_empty <= 1'b0;
    end else begin
      error_empty <= port_valid && !accept;
    end
  end

  // Committed packet counts
  // The candidates are formed from the count alone and the decoded step only selects,
  // which keeps the 32-way decode out of the carry chain.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      count_up[q] = packet_count[q] + PACKET_COUNT_WIDTH'(1);
      count_up_two[q] = {packet_count[q][PACKET_COUNT_WIDTH-1:1] + (PACKET_COUNT_WIDTH-1)'(1), packet_count[q][0]};
      count_down[q] = packet_count[q] - PACKET_COUNT_WIDTH'(1);
      commits[q] = 2'(commit_valid[0] && commit_queue[0] == QUEUE_WIDTH'(q))
                 + 2'(commit_valid[1] && commit_queue[1] == QUEUE_WIDTH'(q));
      taken[q] = port_valid && port_queue == QUEUE_WIDTH'(q) && packet_present[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_count <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        case ({commits[q], taken[q]})
          3'b001:  packet_count[q] <= count_down[q];
          3'b010:  packet_count[q] <= count_up[q];
          3'b100:  packet_count[q] <= count_up_two[q];
          3'b101:  packet_count[q] <= count_up[q];
          default: packet_count[q] <= packet_count[q];
        endcase
      end
    end
  end

  // Request FIFO with pass-through
  assign request_valid = fifo_count != '0 || accept;
  assign request_queue = fifo_count != '0 ? fifo_head : port_queue;
  assign fifo_pop = request_take && fifo_count != '0;
  assign fifo_push = accept && !(request_take && fifo_count == '0);

  pb_unpacker_fifo #(
    .WIDTH(QUEUE_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk      (clk),
    .reset    (reset),
    .push     (fifo_push),
    .push_data(port_queue),
    .pop      (fifo_pop),
    .head     (fifo_head),
    .count    (fifo_count)
  );

  // Ready leaves room for the port register and one more request
  assign fifo_count_next = fifo_count - 3'(fifo_pop) + 3'(fifo_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      scheduler_dequeue_ready <= 1'b0;
    end else begin
      scheduler_dequeue_ready <= !init_busy && fifo_count_next + 3'(port_taken) <= 3'(FIFO_DEPTH - 1);
    end
  end

endmodule
