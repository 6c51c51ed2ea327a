// Two-flop synchronizer for a level from another clock domain
module pb_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    sync_out <= stage1;
  end

endmodule
