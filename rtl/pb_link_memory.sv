// The four link word macros with one deferred-write register each.
// A beat brings up to four masked link writes. Per macro the deferred write
// goes first, then the lowest-numbered new write, and one further new write can
// wait in the deferred register for the next cycle. A macro with a deferred
// write is reported busy to the packer. During initialization the write port
// clears the link word of each queue's first cell instead.
module pb_link_memory
  import pb_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write_go,
  input  logic [3:0]       link_write_valid,
  input  logic [3:0][8:0]  link_write_cell,
  input  logic [3:0][63:0] link_write_data,
  input  logic [3:0][63:0] link_write_mask,
  output logic             link_stall,
  output logic [3:0]       link_busy,
  input  logic [3:0]       link_read_enable,
  input  logic [3:0][6:0]  link_read_row,
  output logic [3:0][63:0] link_read_data,
  input  logic             init_busy,
  input  logic [4:0]       init_queue
);

  cell_t      init_cell;
  logic [3:0] macro_stall;

  assign init_cell = initial_cell(init_queue);

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [3:0]  hit;
    logic [3:0]  later_hit;
    logic [1:0]  first;
    logic [1:0]  second;
    logic        any_hit;
    logic        two_hits;
    logic        three_hits;
    logic        deferred_valid;
    logic [6:0]  deferred_row;
    logic [63:0] deferred_data;
    logic [63:0] deferred_mask;
    logic        defer_load;
    logic        defer_capture;
    logic [1:0]  defer_entry;
    logic        deferred_clk;
    logic        ram_write;
    logic [6:0]  ram_row;
    logic [63:0] ram_data;
    logic [63:0] ram_mask;

    // New writes aimed at this macro
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign hit[entry] = link_write_valid[entry] && (link_macro(link_write_cell[entry]) == 2'(macro));
    end

    always_comb begin
      first = 2'd0;
      for (int entry = 3; entry >= 0; entry--) begin
        if (hit[entry]) begin
          first = 2'(entry);
        end
      end
      later_hit = hit & ~(4'b0001 << first);
      second = 2'd0;
      for (int entry = 3; entry >= 0; entry--) begin
        if (later_hit[entry]) begin
          second = 2'(entry);
        end
      end
    end

    assign any_hit = hit != 4'b0000;
    assign link_busy[macro] = deferred_valid;
    assign two_hits = later_hit != 4'b0000;
    assign three_hits = (hit[0] && hit[1] && (hit[2] || hit[3])) || (hit[2] && hit[3] && (hit[0] || hit[1]));

    // Stall from the requests and the register only
    assign macro_stall[macro] = (deferred_valid && two_hits) || three_hits;

    // Deferred register
    assign defer_load = write_go && (deferred_valid ? any_hit : two_hits);
    assign defer_entry = deferred_valid ? first : second;

    always_ff @(posedge clk) begin
      if (reset) begin
        deferred_valid <= 1'b0;
      end else begin
        deferred_valid <= defer_load;
      end
    end

    // The register loads without write_go to keep the gate enable early
    assign defer_capture = deferred_valid ? any_hit : two_hits;

    pb_clock_gate u_deferred_gate (
      .clk      (clk),
      .enable   (defer_capture),
      .scan_en  (scan_en),
      .gated_clk(deferred_clk)
    );

    always_ff @(posedge deferred_clk) begin
      deferred_row <= link_write_cell[defer_entry][6:0];
      deferred_data <= link_write_data[defer_entry];
      deferred_mask <= link_write_mask[defer_entry];
    end

    // Write port: init, then deferred, then the first new write
    always_comb begin
      if (init_busy) begin
        ram_write = link_macro(init_cell) == 2'(macro);
        ram_row = init_cell[6:0];
        ram_data = '0;
        ram_mask = '1;
      end else if (deferred_valid) begin
        ram_write = 1'b1;
        ram_row = deferred_row;
        ram_data = deferred_data;
        ram_mask = deferred_mask;
      end else begin
        ram_write = write_go && any_hit;
        ram_row = link_write_cell[first][6:0];
        ram_data = link_write_data[first];
        ram_mask = link_write_mask[first];
      end
    end

    pb_link_ram u_ram (
      .clk         (clk),
      .read_enable (link_read_enable[macro]),
      .read_row    (link_read_row[macro]),
      .read_data   (link_read_data[macro]),
      .write_enable(ram_write),
      .write_row   (ram_row),
      .write_data  (ram_data),
      .write_mask  (ram_mask)
    );
  end

  assign link_stall = macro_stall != 4'b0000;

endmodule
