// One data bank under random writes, reads and stalls, against a reference of its arbitration
`timescale 1ns / 1ps

module pb_data_bank_tb;
  localparam int DEADLINE = 4;

  // Few rows, so that writes and reads meet on one row often
  localparam int ROWS = 8;

  int cycles = 200000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic              write_go;
  logic [1:0]        write_valid;
  logic [1:0][7:0]   write_row = '0;
  logic [1:0][127:0] write_data = '0;
  logic              read_valid = 1'b0;
  logic [7:0]        read_row = '0;
  logic              write_stall;
  logic              read_grant;
  logic [127:0]      read_data;

  // The beat in stage 3, its parts for this bank and stalls from elsewhere in the slice
  logic       beat_valid = 1'b0;
  logic [1:0] part_valid = '0;
  logic       other_stall = 1'b0;

  assign write_valid = beat_valid ? part_valid : 2'b00;
  assign write_go = beat_valid && !write_stall && !other_stall;

  always #0.5 clk = ~clk;

  pb_data_bank dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .write_go   (write_go),
    .write_valid(write_valid),
    .write_row  (write_row),
    .write_data (write_data),
    .read_valid (read_valid),
    .read_row   (read_row),
    .write_stall(write_stall),
    .read_grant (read_grant),
    .read_data  (read_data)
  );

  // Reference entries, oldest first
  typedef struct {
    logic [7:0]   row;
    logic [127:0] data;
    int           age;
    longint       beat;
  } entry_t;

  entry_t entries [$];
  logic [127:0] shadow [ROWS];
  bit known [ROWS];

  // Load of each phase, in percent
  int write_load;
  int read_load;
  int stall_load;

  // Counts
  longint cycle = 0;
  longint writes = 0;
  longint deferred = 0;
  longint reads = 0;
  longint stalls = 0;
  longint due_count = 0;
  longint full_reads = 0;
  longint checked_reads = 0;
  int longest_wait = 0;
  int errors = 0;

  bit read_pending = 1'b0;
  logic [127:0] read_expected;
  bit read_expected_known;

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
    if (errors >= 10) begin
      $fatal(1, "DATA BANK TEST FAILED after %0d cycles", cycle);
    end
  endtask

  // Reference decision and comparison at one edge
  task automatic check_edge();
    int requests;
    int count;
    bit due;
    bit room;
    bit grant;
    bit stall;
    bit land_entry;
    bit land_direct;
    int direct_part;
    entry_t landed;
    entry_t fresh;

    requests = int'(write_valid[0]) + int'(write_valid[1]);
    count = entries.size();
    due = (count >= 1 && entries[0].age >= DEADLINE - 1)
       || (count == 2 && entries[1].age >= DEADLINE - 2);
    room = count == 0 || (count == 1 && requests < 2) || (count == 2 && requests == 0);
    grant = read_valid && !due && room;
    stall = count == 2 && requests == 2;
    land_entry = !grant && count > 0;
    land_direct = !grant && count == 0 && write_go && requests > 0;
    direct_part = write_valid[0] ? 0 : 1;

    if (read_grant !== grant) fail($sformatf("read grant %b, reference %b", read_grant, grant));
    if (write_stall !== stall) fail($sformatf("write stall %b, reference %b", write_stall, stall));

    // Macro port
    if (dut.u_ram.write !== 1'b1 || dut.u_ram.enable !== 1'b1) begin
      if (land_entry || land_direct) fail("no macro write where the reference writes");
    end else if (land_entry) begin
      if (dut.u_ram.row !== entries[0].row || dut.u_ram.write_data !== entries[0].data) begin
        fail($sformatf("macro write of row %0d, reference lands row %0d", dut.u_ram.row, entries[0].row));
      end
    end else if (land_direct) begin
      if (dut.u_ram.row !== write_row[direct_part] || dut.u_ram.write_data !== write_data[direct_part]) begin
        fail("direct macro write differs from the new write");
      end
    end else begin
      fail("macro write where the reference has none");
    end
    if (grant && (dut.u_ram.enable !== 1'b1 || dut.u_ram.write !== 1'b0 || dut.u_ram.row !== read_row)) begin
      fail("granted read does not reach the macro");
    end

    // Read data from the shadow of the macro
    if (read_pending) begin
      checked_reads += read_expected_known;
      if (read_expected_known && read_data !== read_expected) fail("read data differs from the last write");
    end
    read_pending = grant;
    read_expected_known = grant && known[read_row % ROWS];
    read_expected = shadow[read_row % ROWS];

    // Landing and deadline
    if (land_entry) begin
      landed = entries.pop_front();
      if (cycle - landed.beat > DEADLINE) fail($sformatf("write of row %0d landed %0d cycles after its beat",
                                                         landed.row, cycle - landed.beat));
      if (cycle - landed.beat > longest_wait) longest_wait = int'(cycle - landed.beat);
      shadow[landed.row % ROWS] = landed.data;
      known[landed.row % ROWS] = 1'b1;
    end else if (land_direct) begin
      shadow[write_row[direct_part] % ROWS] = write_data[direct_part];
      known[write_row[direct_part] % ROWS] = 1'b1;
    end
    foreach (entries[i]) entries[i].age++;

    // New writes that did not land wait in order of their parts
    if (write_go) begin
      writes += requests;
      for (int part = 0; part < 2; part++) begin
        if (write_valid[part] && !(land_direct && part == direct_part)) begin
          fresh.row = write_row[part];
          fresh.data = write_data[part];
          fresh.age = 0;
          fresh.beat = cycle;
          entries.push_back(fresh);
          deferred++;
        end
      end
    end
    if (entries.size() > 2) fail("more than two writes waiting");

    reads += grant;
    stalls += stall;
    due_count += due && read_valid;
    full_reads += grant && count == 2;
  endtask

  // Next inputs: a held beat keeps its writes, a waiting read keeps its row
  task automatic next_inputs();
    if (cycle % 1000 == 0) begin
      write_load = $urandom_range(100, 20);
      read_load = $urandom_range(100, 0);
      stall_load = $urandom_range(40, 0);
    end
    if (!beat_valid || write_go) begin
      beat_valid <= $urandom_range(99) < write_load;
      for (int part = 0; part < 2; part++) begin
        part_valid[part] <= $urandom_range(2) != 0;
        write_row[part] <= 8'($urandom_range(ROWS - 1));
        write_data[part] <= random_data();
      end
    end
    if (!read_valid || read_grant) begin
      read_valid <= $urandom_range(99) < read_load;
      read_row <= 8'($urandom_range(ROWS - 1));
    end
    other_stall <= $urandom_range(99) < stall_load;
  endtask

  initial begin
    int seed;
    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    write_load = 50;
    read_load = 50;
    stall_load = 10;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    while (cycle < cycles) begin
      @(posedge clk);
      check_edge();
      next_inputs();
      cycle++;
    end
    $display("data bank: %0d cycles, %0d writes (%0d deferred), %0d reads (%0d checked, %0d over two waiting writes)",
             cycles, writes, deferred, reads, checked_reads, full_reads);
    $display("data bank: %0d stalls, %0d reads refused for a due write, longest wait %0d cycles",
             stalls, due_count, longest_wait);
    if (longest_wait != DEADLINE) fail($sformatf("longest wait %0d cycles, the test must reach %0d", longest_wait, DEADLINE));
    if (stalls == 0) fail("no write stall reached");
    if (errors != 0) $fatal(1, "DATA BANK TEST FAILED");
    $display("DATA BANK TEST PASSED");
    $finish;
  end

endmodule
