// Per-queue cell occupancy, per-bank free cell counts and the initialization sequencer.
// A cycle can take up to four spares and free one cell, and both count at the
// same edge. The sums with and without the takes are both built, and write_go,
// which arrives late from the packer, only selects between them.
module pb_queue_manager (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 write_go,
  input  logic [1:0][1:0]      spare_take,
  input  logic [1:0][1:0][4:0] spare_take_queue,
  input  logic                 free_valid,
  input  logic                 free_bank,
  input  logic [4:0]           free_queue,
  output logic [31:0][9:0]     occupancy,
  output logic [1:0][8:0]      bank_free,
  output logic                 init_busy,
  output logic [4:0]           init_queue
);

  logic [3:0]      take_flat;
  logic [3:0][4:0] take_queue_flat;

  assign take_flat = spare_take;
  assign take_queue_flat = spare_take_queue;

  // Initialization, one queue a cycle after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_queue <= '0;
    end else if (init_busy) begin
      init_queue <= init_queue + 5'd1;
      if (init_queue == 5'd31) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Occupancy
  for (genvar queue = 0; queue < 32; queue++) begin : g_queue
    logic [2:0] take_count;
    logic       freed;
    logic [9:0] held;
    logic [9:0] taken;

    always_comb begin
      take_count = '0;
      for (int take = 0; take < 4; take++) begin
        take_count = take_count + 3'(take_flat[take] && (take_queue_flat[take] == 5'(queue)));
      end
    end

    assign freed = free_valid && (free_queue == 5'(queue));
    assign held = occupancy[queue] - {9'd0, freed};
    assign taken = held + {7'd0, take_count};

    always_ff @(posedge clk) begin
      if (reset) begin
        occupancy[queue] <= 10'd1;
      end else if (write_go) begin
        occupancy[queue] <= taken;
      end else begin
        occupancy[queue] <= held;
      end
    end
  end

  // Free cells per bank, spares included
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0] take_count;
    logic       freed;
    logic [8:0] held;
    logic [8:0] taken;

    assign take_count = {1'b0, spare_take[bank][0]} + {1'b0, spare_take[bank][1]};
    assign freed = free_valid && (free_bank == 1'(bank));
    assign held = bank_free[bank] + {8'd0, freed};
    assign taken = held - {7'd0, take_count};

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_free[bank] <= 9'd240;
      end else if (write_go) begin
        bank_free[bank] <= taken;
      end else begin
        bank_free[bank] <= held;
      end
    end
  end

endmodule
