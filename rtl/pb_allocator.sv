// Free cell bitmaps and the four spare cells handed to the packer.
// Each link macro {bank, row bit 7} has a bitmap of its 128 cells and one spare
// register. A spare that is empty or taken is refilled at the same edge with the
// lowest free cell of its own half, so a half hands out one cell every cycle.
// When its own half is empty, the spare takes the highest free cell of the other
// half of the bank instead, so two spares of a bank stay available as long as
// the bank has two free cells. Freed cells set their bitmap bit again.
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
    logic [1:0][127:0] free_map;
    logic [1:0]        lowest_found;
    logic [1:0][6:0]   lowest_row;
    logic [1:0][127:0] lowest_mask;
    logic [1:0]        highest_found;
    logic [1:0][6:0]   highest_row;
    logic [1:0][127:0] highest_mask;
    logic [1:0]        refill;
    logic [1:0]        cross_refill;
    logic [1:0]        map_change;

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int OTHER = 1 - half;

      logic [127:0] map;
      logic [127:0] reversed_map;
      logic [127:0] reversed_mask;
      logic [6:0]   reversed_row;
      logic         other_single;
      logic [7:0]   spare_row;
      logic [127:0] own_clear;
      logic [127:0] cross_clear;
      logic [127:0] free_set;
      logic         free_hit;
      logic         map_clk;

      // Lowest free cell, for this half's own spare
      pb_first_set #(
        .WIDTH(128)
      ) u_lowest (
        .bits  (free_map[half]),
        .found (lowest_found[half]),
        .index (lowest_row[half]),
        .lowest(lowest_mask[half])
      );

      // Highest free cell, for the other half's spare
      for (genvar row = 0; row < 128; row++) begin : g_reverse
        assign reversed_map[row] = free_map[half][127 - row];
        assign highest_mask[half][row] = reversed_mask[127 - row];
      end

      pb_first_set #(
        .WIDTH(128)
      ) u_highest (
        .bits  (reversed_map),
        .found (highest_found[half]),
        .index (reversed_row),
        .lowest(reversed_mask)
      );

      assign highest_row[half] = ~reversed_row;

      // Refill when empty or taken
      assign refill[half] = !spare_valid[bank][half] || (write_go && spare_take[bank][half]);

      // A cross refill waits while the other half's own refill takes its last free cell
      assign other_single = lowest_row[OTHER] == highest_row[OTHER];
      assign cross_refill[half] = refill[half] && !lowest_found[half] && highest_found[OTHER]
                                  && !(refill[OTHER] && other_single);

      always_ff @(posedge clk) begin
        if (reset) begin
          spare_valid[bank][half] <= 1'b0;
          spare_row <= '0;
        end else if (refill[half]) begin
          if (lowest_found[half]) begin
            spare_valid[bank][half] <= 1'b1;
            spare_row <= {1'(half), lowest_row[half]};
          end else begin
            spare_valid[bank][half] <= cross_refill[half];
            spare_row <= {1'(OTHER), highest_row[OTHER]};
          end
        end
      end

      // The spare carries its own row bit 7, which can name the other half
      assign spare_cell[bank][half] = {1'(bank), spare_row};

      // Bitmap update
      assign free_hit = free_valid && (free_cell[8:7] == {1'(bank), 1'(half)});
      assign own_clear = lowest_mask[half] & {128{refill[half]}};
      assign cross_clear = highest_mask[half] & {128{cross_refill[OTHER]}};
      assign free_set = {127'd0, free_hit} << free_cell[6:0];

      // Gate enable leaves out the late write_go and covers both spares of the bank
      assign map_change[half] = !spare_valid[bank][half] || spare_take[bank][half];

      pb_clock_gate u_map_gate (
        .clk      (clk),
        .enable   (reset || map_change[half] || map_change[OTHER] || free_hit),
        .scan_en  (scan_en),
        .gated_clk(map_clk)
      );

      // Queue q starts with cell {q[0], row q[4:1]}, so rows 0 to 15 of half 0 are in use after reset
      always_ff @(posedge map_clk) begin
        if (reset) begin
          map <= (half == 0) ? {{112{1'b1}}, 16'h0000} : {128{1'b1}};
        end else begin
          map <= (map & ~own_clear & ~cross_clear) | free_set;
        end
      end

      assign free_map[half] = map;
    end
  end

endmodule
