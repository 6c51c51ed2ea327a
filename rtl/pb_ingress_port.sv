// Ingress port register and skid register. The port register takes every beat from the
// pins. When the head beat cannot move on to stage 3 and a new beat arrives, the held beat
// moves to the skid register, which is then the head. The ready register falls whenever
// the skid is occupied, so a beat offered while ready is high always finds a place.
module pb_ingress_port (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          ingress_valid,
  input  logic [4:0]    ingress_queue,
  input  logic [1023:0] ingress_data,
  input  logic [7:0]    ingress_chunk_valid,
  input  logic [7:0]    ingress_start,
  input  logic [7:0]    ingress_end,
  input  logic [31:0]   ingress_bytes,
  output logic          ingress_ready,
  input  logic          ready_block,
  input  logic          advance,
  output logic          head_valid,
  output logic [4:0]    head_queue,
  output logic [7:0]    head_chunk_valid,
  output logic [7:0]    head_start,
  output logic [7:0]    head_end,
  output logic [31:0]   head_bytes,
  output logic [1023:0] head_data,
  output logic [4:0]    lookup_queue
);

  localparam int CONTROL_BITS = 61;

  logic                    take;
  logic                    port_valid;
  logic                    skid_valid;
  logic                    port_leaves;
  logic                    skid_load;
  logic                    port_valid_next;
  logic                    skid_valid_next;
  logic [CONTROL_BITS-1:0] port_control;
  logic [CONTROL_BITS-1:0] skid_control;
  logic [CONTROL_BITS-1:0] head_control;
  logic [1023:0]           port_data;
  logic [1023:0]           skid_data;
  logic                    port_clk;
  logic                    skid_clk;

  // Occupancy
  assign take = ingress_valid && ingress_ready;
  assign port_leaves = advance && !skid_valid;
  assign skid_load = take && port_valid && !port_leaves;
  assign port_valid_next = take || (port_valid && !port_leaves);
  assign skid_valid_next = skid_load || (skid_valid && !advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ingress_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      ingress_ready <= !ready_block && !skid_valid_next;
    end
  end

  // Port register
  pb_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_control <= {ingress_queue, ingress_chunk_valid, ingress_start, ingress_end, ingress_bytes};
    port_data <= ingress_data;
  end

  // Skid register
  pb_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_control <= port_control;
    skid_data <= port_data;
  end

  // Head beat for stage 2
  assign head_valid = port_valid || skid_valid;
  assign head_control = skid_valid ? skid_control : port_control;
  assign head_data = skid_valid ? skid_data : port_data;
  assign {head_queue, head_chunk_valid, head_start, head_end, head_bytes} = head_control;

  // Tail state address for the beat that is the head after this edge
  always_comb begin
    if (skid_valid_next) begin
      lookup_queue = skid_load ? port_control[60:56] : skid_control[60:56];
    end else if (take) begin
      lookup_queue = ingress_queue;
    end else begin
      lookup_queue = port_control[60:56];
    end
  end

endmodule
