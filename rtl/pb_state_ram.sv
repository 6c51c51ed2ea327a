// One 32x46 queue state memory with one read and one write port
module pb_state_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_queue,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_queue,
  input  logic [45:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_queue),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_queue),
    .wdata_in (write_data),
    .wmask_in ({46{1'b1}})
  );

endmodule
