// Free cell bitmaps and the four spare cells handed to the packer.
// Each link macro {bank, row bit 7} has its own half bitmap of 128 cells and
// one spare register. A spare that is empty or taken in this cycle is refilled
// at the same edge with the lowest free cell of its half, so a half can hand
// out one cell every cycle. Freed cells set their bitmap bit again.
module pb_allocator (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 write_go,
  input  logic [1:0][1:0]      spare_take,
  output logic [1:0][1:0]      spare_valid,
  output logic [1:0][1:0][8:0] spare_cell,
  input  logic                 free_valid,
  input  logic [8:0]           free_cell
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [127:0] free_map;
      logic [127:0] free_map_next;
      logic [127:0] refill_clear;
      logic [127:0] free_set;
      logic         candidate_found;
      logic [6:0]   candidate_row;
      logic [127:0] candidate_mask;
      logic         refill;
      logic         free_hit;
      logic         map_clk;
      logic [6:0]   spare_row;

      // Lowest free cell of the half
      pb_first_set #(
        .WIDTH(128)
      ) u_first_set (
        .bits  (free_map),
        .found (candidate_found),
        .index (candidate_row),
        .lowest(candidate_mask)
      );

      // Refill when empty or taken
      assign refill = !spare_valid[bank][half] || (write_go && spare_take[bank][half]);

      always_ff @(posedge clk) begin
        if (reset) begin
          spare_valid[bank][half] <= 1'b0;
          spare_row <= '0;
        end else if (refill) begin
          spare_valid[bank][half] <= candidate_found;
          spare_row <= candidate_row;
        end
      end

      assign spare_cell[bank][half] = {1'(bank), 1'(half), spare_row};

      // Bitmap update, with a gate enable that leaves out the late write_go
      assign free_hit = free_valid && (free_cell[8:7] == {1'(bank), 1'(half)});
      assign refill_clear = candidate_mask & {128{refill}};
      assign free_set = {127'd0, free_hit} << free_cell[6:0];
      assign free_map_next = (free_map & ~refill_clear) | free_set;

      pb_clock_gate u_map_gate (
        .clk      (clk),
        .enable   (reset || !spare_valid[bank][half] || spare_take[bank][half] || free_hit),
        .scan_en  (scan_en),
        .gated_clk(map_clk)
      );

      // Queue q starts with cell {q[0], row q[4:1]}, so rows 0 to 15 of half 0 are in use after reset
      always_ff @(posedge map_clk) begin
        if (reset) begin
          free_map <= (half == 0) ? {{112{1'b1}}, 16'h0000} : {128{1'b1}};
        end else begin
          free_map <= free_map_next;
        end
      end
    end
  end

endmodule
