// One data macro with its access arbitration and deferred-write register.
// Each cycle the macro does one access: a deferred write that has reached its
// deadline, else the read, else a deferred write that can still wait, else one
// new write. A new write that loses is deferred and executes at the latest two
// cycles later, so a read arriving meanwhile usually finds a free slot first.
module pb_data_bank (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 write_go,
  input  logic [1:0]           write_valid,
  input  logic [1:0][7:0]      write_row,
  input  logic [1:0][127:0]    write_data,
  input  logic                 read_valid,
  input  logic [7:0]           read_row,
  output logic                 write_stall,
  output logic                 read_grant,
  output logic [127:0]         read_data
);

  logic         deferred_valid;
  logic         deferred_due;
  logic [7:0]   deferred_row;
  logic [127:0] deferred_data;
  logic [1:0]   write_execute;
  logic         both_writes;
  logic         write_waiting;
  logic         new_write;
  logic         deferred_execute;
  logic         deferred_hold;
  logic         defer_load;
  logic         defer_capture;
  logic [7:0]   defer_row_next;
  logic [127:0] defer_data_next;
  logic         deferred_clk;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_row;
  logic [127:0] macro_data;

  // Stall depends on the requests and the register only
  assign write_stall = deferred_valid && write_valid[0] && write_valid[1];

  // Arbitration
  assign write_execute = write_valid & {2{write_go}};
  assign both_writes = write_execute[0] && write_execute[1];
  assign write_waiting = write_valid != 2'b00;

  // A waiting deferred write gives way to the read only when no new write
  // shows up. A new write, even one held back by write_go, makes the deferred
  // write execute now, so the register is free for it and the hold below
  // never has to look at write_go.
  always_comb begin
    if (deferred_valid) begin
      read_grant = read_valid && !deferred_due && !write_waiting;
    end else begin
      read_grant = read_valid && !both_writes;
    end
  end

  assign deferred_execute = deferred_valid && !read_grant;
  assign deferred_hold = deferred_valid && read_grant;
  assign new_write = !deferred_valid && !read_grant && (write_execute != 2'b00);
  assign defer_load = (write_execute != 2'b00) && (deferred_valid || read_grant || both_writes);

  // Deferred entry: the single new write, or part 1 when both parts write
  assign defer_row_next = (write_valid[0] && !write_valid[1]) ? write_row[0] : write_row[1];
  assign defer_data_next = (write_valid[0] && !write_valid[1]) ? write_data[0] : write_data[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_valid <= 1'b0;
      deferred_due <= 1'b0;
    end else begin
      deferred_valid <= defer_load || deferred_hold;
      deferred_due <= deferred_hold;
    end
  end

  // The data register loads whenever a write may lose, without waiting for
  // write_go, so the gate enable is early. A held entry is never overwritten,
  // because a hold needs a cycle without write requests.
  assign defer_capture = write_waiting && (deferred_valid || read_valid || (write_valid == 2'b11));

  pb_clock_gate u_deferred_gate (
    .clk      (clk),
    .enable   (defer_capture),
    .scan_en  (scan_en),
    .gated_clk(deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_row <= defer_row_next;
    deferred_data <= defer_data_next;
  end

  // Macro port
  assign macro_enable = deferred_valid || read_grant || new_write;
  assign macro_write = deferred_execute || new_write;

  always_comb begin
    if (read_grant) begin
      macro_row = read_row;
    end else if (deferred_valid) begin
      macro_row = deferred_row;
    end else if (write_valid[0]) begin
      macro_row = write_row[0];
    end else begin
      macro_row = write_row[1];
    end
  end

  // The data select leaves out write_go and the read, which only gate the strobe
  always_comb begin
    if (deferred_valid) begin
      macro_data = deferred_data;
    end else if (write_valid[0]) begin
      macro_data = write_data[0];
    end else begin
      macro_data = write_data[1];
    end
  end

  pb_data_ram u_ram (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .row       (macro_row),
    .write_data(macro_data),
    .read_data (read_data)
  );

endmodule
