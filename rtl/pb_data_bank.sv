// One data macro with its access arbitration and a two-entry deferred write buffer.
// Each cycle the macro does one access: the oldest deferred write when it has reached
// its deadline, else the read, else the oldest deferred write, else one new write. New
// writes that lose are deferred, and each executes at most DEADLINE cycles after its own.
// The entries form a two-slot ring with a head pointer, so entries are never moved.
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

  // The packer commits a beat DEADLINE + 1 cycles after it writes
  localparam int DEADLINE = 4;
  localparam int AGE_BITS = $clog2(DEADLINE);

  logic [1:0]                entry_valid;
  logic                      head;
  logic [1:0][AGE_BITS-1:0]  entry_age;
  logic [1:0][7:0]           entry_row;
  logic [1:0][127:0]         entry_data;
  logic                      empty;
  logic                      full;
  logic                      both_requests;
  logic                      one_request;
  logic                      room;
  logic                      due;
  logic [1:0]                write_execute;
  logic                      deferred_execute;
  logic                      new_write;
  logic [1:0]                remain;
  logic [1:0]                append;
  logic [1:0]                entry_valid_next;
  logic                      head_next;
  logic [1:0]                entry_capture;
  logic [7:0]                single_row;
  logic [127:0]              single_data;
  logic                      macro_enable;
  logic                      macro_write;
  logic [7:0]                macro_row;
  logic [127:0]              macro_data;

  assign empty = entry_valid == 2'b00;
  assign full = entry_valid == 2'b11;
  assign both_requests = write_valid == 2'b11;
  assign one_request = write_valid[0] ^ write_valid[1];

  // Stall depends on the requests and the buffer state only
  assign write_stall = full && both_requests;

  // The oldest entry must go now when it is at its deadline, or when the buffer is
  // full and the younger entry needs the next cycle for its own deadline.
  assign due = (!empty && entry_age[head] >= AGE_BITS'(DEADLINE - 1))
             || (full && entry_age[!head] >= AGE_BITS'(DEADLINE - 2));

  // Arbitration. A read needs room for every requested write, with or without write_go.
  assign room = empty || (!full && !both_requests) || (full && write_valid == 2'b00);
  assign read_grant = read_valid && !due && room;

  assign write_execute = write_valid & {2{write_go}};
  assign deferred_execute = !empty && !read_grant;
  assign new_write = empty && !read_grant && (write_execute != 2'b00);

  // Buffer update
  assign remain = entry_valid & ~(deferred_execute ? (2'b01 << head) : 2'b00);

  // Two new writes have the same deadline, so part p always takes slot p. A single
  // new write takes slot 0 when the buffer is empty, else the slot the oldest entry
  // leaves free.
  always_comb begin
    append = 2'b00;
    if (write_execute == 2'b11) begin
      append = new_write ? 2'b10 : 2'b11;
    end else if (write_execute != 2'b00 && !new_write) begin
      if (empty) begin
        append = 2'b01;
      end else if (full) begin
        append = 2'b01 << head;
      end else begin
        append = 2'b01 << !head;
      end
    end
  end

  assign entry_valid_next = remain | append;

  always_comb begin
    if (remain[head]) begin
      head_next = head;
    end else if (remain[!head]) begin
      head_next = !head;
    end else begin
      head_next = !append[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      head <= 1'b0;
      entry_age <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      head <= head_next;
      for (int slot = 0; slot < 2; slot++) begin
        if (append[slot]) begin
          entry_age[slot] <= '0;
        end else if (entry_valid[slot]) begin
          entry_age[slot] <= entry_age[slot] + 1'b1;
        end
      end
    end
  end

  // Entry registers
  assign single_row = write_valid[0] ? write_row[0] : write_row[1];
  assign single_data = write_valid[0] ? write_data[0] : write_data[1];

  // A slot loads whenever a request may be deferred into it, before write_go is known.
  // Loading a free slot that then stays free is harmless. An occupied slot loads only
  // when the requests leave no room for a read, which makes its entry execute now.
  always_comb begin
    entry_capture = 2'b00;
    if (both_requests) begin
      if (empty) begin
        entry_capture = {1'b1, read_valid};
      end else if (!full) begin
        entry_capture = 2'b11;
      end
    end else if (one_request) begin
      if (empty) begin
        entry_capture = {1'b0, read_valid};
      end else if (full) begin
        entry_capture = 2'b01 << head;
      end else begin
        entry_capture = 2'b01 << !head;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   row;
    logic [127:0] data;

    pb_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_capture[slot]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    // Two requests put part p in slot p, a single request goes to either slot
    always_ff @(posedge entry_clk) begin
      if (both_requests) begin
        row <= write_row[slot];
        data <= write_data[slot];
      end else begin
        row <= single_row;
        data <= single_data;
      end
    end

    assign entry_row[slot] = row;
    assign entry_data[slot] = data;
  end

  // Macro port
  assign macro_enable = read_grant || deferred_execute || new_write;
  assign macro_write = deferred_execute || new_write;

  always_comb begin
    if (read_grant) begin
      macro_row = read_row;
    end else if (!empty) begin
      macro_row = entry_row[head];
    end else begin
      macro_row = single_row;
    end
  end

  // The data select leaves out write_go and the read, which only gate the strobe
  always_comb begin
    if (!empty) begin
      macro_data = entry_data[head];
    end else begin
      macro_data = single_data;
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
