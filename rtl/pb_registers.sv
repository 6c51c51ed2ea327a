// Core side of the APB registers
//
// The register file lives in the core clock domain. Once the bridge's request
// is synchronized, the access is done in a single cycle: writes take effect,
// and the read result and error are loaded into registers that stay still
// while the acknowledge is high. The address and write data are used straight
// from the bridge's registers, which hold still while the request is high.
module pb_registers (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   register_request,
  input  logic [9:0]             register_address,
  input  logic                   register_write,
  input  logic [31:0]            register_write_data,
  output logic                   register_acknowledge,
  output logic [31:0]            register_read_data,
  output logic                   register_error,

  output logic [31:0][9:0]       limit,
  input  logic [31:0][9:0]       occupancy,
  input  logic [1:0][8:0]        bank_free,

  input  logic                   drop_valid,
  input  logic [4:0]             drop_queue,
  input  logic                   error_format,
  input  logic                   error_length,
  input  logic                   error_empty,
  input  logic                   error_count
);

  localparam logic [31:0] ID_VALUE = 32'h5042_0001;
  localparam logic [9:0] LIMIT_RESET = 10'd512;

  // Word addresses, byte address bits 11:2
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] ERROR_ADDRESS = 10'h001;
  localparam logic [9:0] FREE_ADDRESS = 10'h002;
  localparam logic [4:0] LIMIT_BLOCK = 5'b00010;
  localparam logic [4:0] OCCUPY_BLOCK = 5'b00100;
  localparam logic [4:0] DROPS_BLOCK = 5'b00110;

  logic request_sync;
  logic settled;
  logic [4:0] settle_count;
  logic access;

  logic id_hit;
  logic error_hit;
  logic free_hit;
  logic limit_hit;
  logic occupy_hit;
  logic drops_hit;
  logic read_only;
  logic access_error;
  logic [4:0] queue;
  logic write_enable;

  logic [3:0] error_flags;
  logic [31:0][15:0] drops;
  logic drop_pending;
  logic [4:0] drop_pending_queue;
  logic [15:0] drop_selected;
  logic [15:0] drop_next;

  logic [31:0] read_value;
  logic read_data_clk;

  // Write data bits 31:10 are reserved in every register
  logic unused_write_data;
  assign unused_write_data = ^register_write_data[31:10];

  pb_sync u_request_sync (
    .clk     (clk),
    .async_in(register_request),
    .sync_out(request_sync)
  );

  // Hold-off after reset
  // An acknowledge cut by a core reset may still be in the bridge's
  // synchronizer, and the bridge then loads our read data and error flag up
  // to two pclk periods later. We wait 32 cycles (about three pclk periods)
  // before the first access after a reset, so a repeated access cannot change
  // the answer under that load.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
      settled <= &settle_count;
    end
  end

  // Handshake
  assign access = request_sync && !register_acknowledge && settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      register_acknowledge <= 1'b0;
    end else if (access) begin
      register_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      register_acknowledge <= 1'b0;
    end
  end

  // Address decode
  assign queue = register_address[4:0];
  assign id_hit = register_address == ID_ADDRESS;
  assign error_hit = register_address == ERROR_ADDRESS;
  assign free_hit = register_address == FREE_ADDRESS;
  assign limit_hit = register_address[9:5] == LIMIT_BLOCK;
  assign occupy_hit = register_address[9:5] == OCCUPY_BLOCK;
  assign drops_hit = register_address[9:5] == DROPS_BLOCK;
  assign read_only = id_hit || free_hit || occupy_hit;
  assign access_error = !(read_only || error_hit || limit_hit || drops_hit) || (register_write && read_only);
  assign write_enable = access && register_write;

  // Sticky error flags
  // A flag raised in the cycle of a write 1 to clear stays set, so no event is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= '0;
    end else begin
      if (write_enable && error_hit) begin
        error_flags <= (error_flags & ~register_write_data[3:0]) | {error_count, error_empty, error_length, error_format};
      end else begin
        error_flags <= error_flags | {error_count, error_empty, error_length, error_format};
      end
    end
  end

  // Queue limits
  always_ff @(posedge clk) begin
    if (reset) begin
      limit <= {32{LIMIT_RESET}};
    end else if (write_enable && limit_hit) begin
      limit[queue] <= register_write_data[9:0];
    end
  end

  // Drop counters
  // The drop event is registered once to keep the packer's decode off the
  // counters. A drop in the cycle of a clearing write counts after the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      drop_pending_queue <= drop_queue;
    end
  end

  // One shared saturating increment, since at most one drop comes a cycle
  assign drop_selected = drops[drop_pending_queue];
  assign drop_next = &drop_selected ? drop_selected : drop_selected + 16'd1;

  for (genvar q = 0; q < 32; q++) begin : g_drops
    logic counted;
    logic cleared;

    assign counted = drop_pending && drop_pending_queue == q;
    assign cleared = write_enable && drops_hit && queue == q;

    always_ff @(posedge clk) begin
      if (reset) begin
        drops[q] <= '0;
      end else if (cleared) begin
        drops[q] <= {15'd0, counted};
      end else if (counted) begin
        drops[q] <= drop_next;
      end
    end
  end

  // Read mux
  // An AND-OR mux over the decoded groups. The queue select comes straight
  // from the bridge's address register, which settles at least a cycle before
  // the request is seen here.
  always_comb begin
    read_value = '0;
    if (id_hit) begin
      read_value = read_value | ID_VALUE;
    end
    if (error_hit) begin
      read_value = read_value | {28'd0, error_flags};
    end
    if (free_hit) begin
      read_value = read_value | {7'd0, bank_free[1], 7'd0, bank_free[0]};
    end
    if (limit_hit) begin
      read_value = read_value | {22'd0, limit[queue]};
    end
    if (occupy_hit) begin
      read_value = read_value | {22'd0, occupancy[queue]};
    end
    if (drops_hit) begin
      read_value = read_value | {16'd0, drops[queue]};
    end
  end

  // Answer to the bridge
  pb_clock_gate u_read_data_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(read_data_clk)
  );

  // No reset here: a core reset must leave the answer as it was while the
  // bridge may still be loading it
  always_ff @(posedge read_data_clk) begin
    register_read_data <= register_write ? '0 : read_value;
    register_error <= access_error;
  end

endmodule
