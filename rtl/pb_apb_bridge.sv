// APB3 slave that passes each register access to the core clock domain
//
// An access is captured at the first edge of its access phase and handed to the
// core over a four-phase request and acknowledge handshake. The captured
// address, write flag and write data stay still while the request is high, so
// the core reads them directly once it has synchronized the request. When the
// acknowledge comes back we latch the core's answer, raise apb_pready for one
// cycle, drop the request and take no new access until the acknowledge has
// fallen.
module pb_apb_bridge (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        register_request,
  output logic [9:0]  register_address,
  output logic        register_write,
  output logic [31:0] register_write_data,
  input  logic        register_acknowledge,
  input  logic [31:0] register_read_data,
  input  logic        register_error
);

  logic acknowledge_sync;
  logic holdoff;
  logic start;
  logic complete;
  logic write_data_clk;
  logic read_data_clk;

  logic unused_address;
  assign unused_address = ^apb_paddr[1:0];

  pb_sync u_acknowledge_sync (
    .clk     (pclk),
    .async_in(register_acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Handshake control
  // We start in the access phase rather than the setup phase. The core answers
  // within a few core cycles, so an answer launched from the setup phase is
  // already in the synchronizer when the access phase begins, and a core reset
  // in the access phase could no longer turn it back.
  assign start = apb_psel && apb_penable && !register_request && !holdoff && !apb_pready && !acknowledge_sync;
  assign complete = register_request && acknowledge_sync;

  // After a reset we skip one cycle before looking at the acknowledge. An
  // acknowledge pulse for a request cut by the reset can still be in the
  // synchronizer, and it must not be taken as the answer to a new request.
  always_ff @(posedge pclk) begin
    if (reset) begin
      register_request <= 1'b0;
      holdoff <= 1'b1;
      apb_pready <= 1'b0;
    end else begin
      holdoff <= 1'b0;
      apb_pready <= complete;
      if (start) begin
        register_request <= 1'b1;
      end else if (complete) begin
        register_request <= 1'b0;
      end
    end
  end

  // Captured access
  always_ff @(posedge pclk) begin
    if (start) begin
      register_address <= apb_paddr[11:2];
      register_write <= apb_pwrite;
    end
  end

  pb_clock_gate u_write_data_gate (
    .clk      (pclk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    register_write_data <= apb_pwdata;
  end

  // Answer to the bus
  pb_clock_gate u_read_data_gate (
    .clk      (pclk),
    .enable   (complete),
    .scan_en  (scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    apb_prdata <= register_read_data;
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pslverr <= 1'b0;
    end else if (complete) begin
      apb_pslverr <= register_error;
    end
  end

endmodule
