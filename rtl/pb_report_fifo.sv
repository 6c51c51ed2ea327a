// Report queue for the scheduler: up to two pushes a cycle in order, one registered report
// a cycle. A beat can commit two packets only after a beat that committed none, so the
// queue holds at most one waiting report in operation; almost_full stops ingress anyway.
module pb_report_fifo (
  input  logic            clk,
  input  logic            reset,
  input  logic [1:0]      push_valid,
  input  logic [1:0][4:0] push_queue,
  input  logic [1:0][13:0] push_bytes,
  output logic            report_valid,
  output logic [4:0]      report_queue,
  output logic [13:0]     report_bytes,
  output logic            almost_full
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][18:0] entry;
  logic [2:0]             fill;
  logic [DEPTH+1:0][18:0] line;
  logic [18:0]            first_push;
  logic [3:0]             total;
  logic [2:0]             fill_next;

  // Waiting entries followed by this cycle's pushes
  assign first_push = push_valid[0] ? {push_queue[0], push_bytes[0]} : {push_queue[1], push_bytes[1]};
  assign total = {1'b0, fill} + {3'd0, push_valid[0]} + {3'd0, push_valid[1]};

  always_comb begin
    for (int k = 0; k < DEPTH + 2; k++) begin
      if (k < int'(fill)) begin
        line[k] = k < DEPTH ? entry[k % DEPTH] : '0;
      end else if (k == int'(fill)) begin
        line[k] = first_push;
      end else begin
        line[k] = {push_queue[1], push_bytes[1]};
      end
    end
  end

  assign fill_next = total == 4'd0 ? 3'd0 : 3'(total - 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
      report_valid <= 1'b0;
    end else begin
      fill <= fill_next;
      report_valid <= total != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    {report_queue, report_bytes} <= line[0];
    for (int k = 0; k < DEPTH; k++) begin
      entry[k] <= line[k + 1];
    end
  end

  assign almost_full = fill >= 3'(DEPTH - 2);

endmodule
