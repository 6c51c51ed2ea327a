// Barrel rotator of eight chunk slots: output slot c takes input slot c - amount, modulo 8
module pb_rotator #(
  parameter int WIDTH = 128
) (
  input  logic [7:0][WIDTH-1:0] slot_in,
  input  logic [2:0]            amount,
  output logic [7:0][WIDTH-1:0] slot_out
);

  logic [7:0][WIDTH-1:0] by_one;
  logic [7:0][WIDTH-1:0] by_two;

  // Three levels of 2:1 muxes
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      by_one[c] = amount[0] ? slot_in[(c + 7) % 8] : slot_in[c];
    end
    for (int c = 0; c < 8; c++) begin
      by_two[c] = amount[1] ? by_one[(c + 6) % 8] : by_one[c];
    end
    for (int c = 0; c < 8; c++) begin
      slot_out[c] = amount[2] ? by_two[(c + 4) % 8] : by_two[c];
    end
  end

endmodule
