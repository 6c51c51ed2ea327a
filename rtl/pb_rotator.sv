// Rotator of eight chunk slots: output slot c takes input slot c - amount, modulo 8.
// Each output slot is a flat select of its own over all eight inputs, so that it can be
// placed above its column and the inputs cross the datapath once. Three levels of 2:1
// muxes mix the columns at every level and overfill the centre cut (Design review,
// row G3).
module pb_rotator #(
  parameter int WIDTH = 128
) (
  input  logic [7:0][WIDTH-1:0] slot_in,
  input  logic [2:0]            amount,
  output logic [7:0][WIDTH-1:0] slot_out
);

  logic [7:0] pick;

  // One-hot amount
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      pick[a] = amount == 3'(a);
    end
  end

  // Select per output slot
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      slot_out[c] = '0;
      for (int k = 0; k < 8; k++) begin
        slot_out[c] |= {WIDTH{pick[(c - k + 8) % 8]}} & slot_in[k];
      end
    end
  end

endmodule
