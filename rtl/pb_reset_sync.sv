// Reset port synchronizer; the output is an active-high synchronous reset
module pb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
