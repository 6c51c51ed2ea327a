// Packet buffer slice for one 800GbE port with 32 egress queues
//
// The packer writes ingress beats into the cell store and commits whole
// packets, the unpacker reads them back out on dequeue requests, and the
// registers sit behind an APB bridge in the pclk domain. Both resets are
// synchronized here.
module packet_buffer #(
  parameter int READ_AHEAD_CELLS = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          ingress_valid,
  input  logic [4:0]    ingress_queue,
  input  logic [1023:0] ingress_data,
  input  logic [7:0]    ingress_chunk_valid,
  input  logic [7:0]    ingress_start,
  input  logic [7:0]    ingress_end,
  input  logic [31:0]   ingress_bytes,
  output logic          ingress_ready,

  output logic          egress_valid,
  output logic [4:0]    egress_queue,
  output logic [1023:0] egress_data,
  output logic [7:0]    egress_chunk_valid,
  output logic [7:0]    egress_start,
  output logic [7:0]    egress_end,
  output logic [31:0]   egress_bytes,

  input  logic          scheduler_dequeue_valid,
  input  logic [4:0]    scheduler_dequeue_queue,
  output logic          scheduler_dequeue_ready,
  output logic          scheduler_enqueue_valid,
  output logic [4:0]    scheduler_enqueue_queue,
  output logic [13:0]   scheduler_enqueue_bytes,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Resets
  logic reset;
  logic apb_reset;

  // Initialization
  logic init_busy;
  logic [4:0] init_queue;

  // Data and link writes
  logic [1:0][7:0] write_valid;
  logic [1:0][7:0][8:0] write_cell;
  logic [1:0][7:0][127:0] write_data;
  logic write_go;
  logic write_stall;
  logic [3:0] link_write_valid;
  logic [3:0][8:0] link_write_cell;
  logic [3:0][63:0] link_write_data;
  logic [3:0][63:0] link_write_mask;
  logic link_stall;
  logic [3:0] link_busy;

  // Allocation and admission
  logic [1:0][1:0] spare_valid;
  logic [1:0][1:0][8:0] spare_cell;
  logic [1:0][1:0] spare_take;
  logic [1:0][1:0][4:0] spare_take_queue;
  logic [31:0][9:0] occupancy;
  logic [1:0][8:0] bank_free;
  logic [31:0][9:0] limit;

  // Commits
  logic [1:0] commit_valid;
  logic [1:0][4:0] commit_queue;
  logic [1:0] close_valid;
  logic [1:0][4:0] close_queue;
  logic [1:0][8:0] close_cell;
  logic [1:0][8:0] close_next;

  // Data and link reads
  logic [7:0] read_valid;
  logic [7:0][8:0] read_cell;
  logic [7:0] read_grant;
  logic [7:0][127:0] read_data;
  logic [7:0] read_data_valid;
  logic [3:0] link_read_enable;
  logic [3:0][6:0] link_read_row;
  logic [3:0][63:0] link_read_data;

  // Frees
  logic free_valid;
  logic [8:0] free_cell;
  logic [4:0] free_queue;

  // Events
  logic drop_valid;
  logic [4:0] drop_queue;
  logic error_format;
  logic error_length;
  logic error_empty;
  logic error_count;

  // Register handshake
  logic register_request;
  logic [9:0] register_address;
  logic register_write;
  logic [31:0] register_write_data;
  logic register_acknowledge;
  logic [31:0] register_read_data;
  logic register_error;

  // Reset synchronizers
  pb_reset_sync u_core_reset_sync (
    .clk    (clk),
    .reset_n(rst_n),
    .reset  (reset)
  );

  pb_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .reset_n(presetn),
    .reset  (apb_reset)
  );

  // Scan chains are inserted and stitched after synthesis
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // Ingress
  pb_packer u_packer (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .ingress_valid          (ingress_valid),
    .ingress_queue          (ingress_queue),
    .ingress_data           (ingress_data),
    .ingress_chunk_valid    (ingress_chunk_valid),
    .ingress_start          (ingress_start),
    .ingress_end            (ingress_end),
    .ingress_bytes          (ingress_bytes),
    .ingress_ready          (ingress_ready),
    .scheduler_enqueue_valid(scheduler_enqueue_valid),
    .scheduler_enqueue_queue(scheduler_enqueue_queue),
    .scheduler_enqueue_bytes(scheduler_enqueue_bytes),
    .init_busy              (init_busy),
    .init_queue             (init_queue),
    .write_valid            (write_valid),
    .write_cell             (write_cell),
    .write_data             (write_data),
    .write_go               (write_go),
    .write_stall            (write_stall),
    .link_write_valid       (link_write_valid),
    .link_write_cell        (link_write_cell),
    .link_write_data        (link_write_data),
    .link_write_mask        (link_write_mask),
    .link_stall             (link_stall),
    .link_busy              (link_busy),
    .spare_valid            (spare_valid),
    .spare_cell             (spare_cell),
    .spare_take             (spare_take),
    .spare_take_queue       (spare_take_queue),
    .occupancy              (occupancy),
    .bank_free              (bank_free),
    .limit                  (limit),
    .commit_valid           (commit_valid),
    .commit_queue           (commit_queue),
    .close_valid            (close_valid),
    .close_queue            (close_queue),
    .close_cell             (close_cell),
    .close_next             (close_next),
    .drop_valid             (drop_valid),
    .drop_queue             (drop_queue),
    .error_format           (error_format),
    .error_length           (error_length)
  );

  // Memories, allocator, queue counters and initialization
  pb_store u_store (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_cell       (write_cell),
    .write_data       (write_data),
    .write_go         (write_go),
    .write_stall      (write_stall),
    .link_write_valid (link_write_valid),
    .link_write_cell  (link_write_cell),
    .link_write_data  (link_write_data),
    .link_write_mask  (link_write_mask),
    .link_stall       (link_stall),
    .link_busy        (link_busy),
    .spare_take       (spare_take),
    .spare_take_queue (spare_take_queue),
    .spare_valid      (spare_valid),
    .spare_cell       (spare_cell),
    .occupancy        (occupancy),
    .bank_free        (bank_free),
    .read_valid       (read_valid),
    .read_cell        (read_cell),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .read_data_valid  (read_data_valid),
    .link_read_enable (link_read_enable),
    .link_read_row    (link_read_row),
    .link_read_data   (link_read_data),
    .free_valid       (free_valid),
    .free_cell        (free_cell),
    .free_queue       (free_queue),
    .init_busy        (init_busy),
    .init_queue       (init_queue)
  );

  // Egress
  pb_unpacker #(
    .READ_AHEAD_CELLS(READ_AHEAD_CELLS)
  ) u_unpacker (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .scheduler_dequeue_valid(scheduler_dequeue_valid),
    .scheduler_dequeue_queue(scheduler_dequeue_queue),
    .scheduler_dequeue_ready(scheduler_dequeue_ready),
    .egress_valid           (egress_valid),
    .egress_queue           (egress_queue),
    .egress_data            (egress_data),
    .egress_chunk_valid     (egress_chunk_valid),
    .egress_start           (egress_start),
    .egress_end             (egress_end),
    .egress_bytes           (egress_bytes),
    .init_busy              (init_busy),
    .init_queue             (init_queue),
    .commit_valid           (commit_valid),
    .commit_queue           (commit_queue),
    .close_valid            (close_valid),
    .close_queue            (close_queue),
    .close_cell             (close_cell),
    .close_next             (close_next),
    .read_valid             (read_valid),
    .read_cell              (read_cell),
    .read_grant             (read_grant),
    .read_data              (read_data),
    .read_data_valid        (read_data_valid),
    .link_read_enable       (link_read_enable),
    .link_read_row          (link_read_row),
    .link_read_data         (link_read_data),
    .free_valid             (free_valid),
    .free_cell              (free_cell),
    .free_queue             (free_queue),
    .error_empty            (error_empty),
    .error_count            (error_count)
  );

  // Registers
  pb_registers u_registers (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .register_request    (register_request),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_acknowledge(register_acknowledge),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .limit               (limit),
    .occupancy           (occupancy),
    .bank_free           (bank_free),
    .drop_valid          (drop_valid),
    .drop_queue          (drop_queue),
    .error_format        (error_format),
    .error_length        (error_length),
    .error_empty         (error_empty),
    .error_count         (error_count)
  );

  pb_apb_bridge u_apb_bridge (
    .pclk                (pclk),
    .reset               (apb_reset),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .register_request    (register_request),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_acknowledge(register_acknowledge),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

endmodule
