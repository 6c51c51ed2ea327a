// Control outputs of the packet buffer netlist after reset, from an unknown start
`timescale 1ns / 1ps

module four_state_tb;
  localparam realtime CLK_PERIOD = 0.941ns;
  localparam realtime PCLK_PERIOD = 10ns;

  // Cycles of pclk with both resets low, and cycles of clk after their release
  localparam int RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 64;

  // The core outputs must be known from the third clk edge after rst_n is first
  // sampled low, and the APB outputs from the third pclk edge after presetn is
  localparam int KNOWN_AFTER_EDGES = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // pclk starts a little late so that the two clocks never share an edge
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(PCLK_PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  wire          ingress_ready;
  wire          egress_valid;
  wire [4:0]    egress_queue;
  wire [1023:0] egress_data;
  wire [7:0]    egress_chunk_valid;
  wire [7:0]    egress_start;
  wire [7:0]    egress_end;
  wire [31:0]   egress_bytes;
  wire          scheduler_dequeue_ready;
  wire          scheduler_enqueue_valid;
  wire [4:0]    scheduler_enqueue_queue;
  wire [13:0]   scheduler_enqueue_bytes;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [15:0]   scan_out;

  // Idle inputs: valids and psel low, data at zero, mission mode
  packet_buffer dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .pclk                    (pclk),
    .presetn                 (presetn),
    .ingress_valid           (1'b0),
    .ingress_queue           ('0),
    .ingress_data            ('0),
    .ingress_chunk_valid     ('0),
    .ingress_start           ('0),
    .ingress_end             ('0),
    .ingress_bytes           ('0),
    .ingress_ready           (ingress_ready),
    .egress_valid            (egress_valid),
    .egress_queue            (egress_queue),
    .egress_data             (egress_data),
    .egress_chunk_valid      (egress_chunk_valid),
    .egress_start            (egress_start),
    .egress_end              (egress_end),
    .egress_bytes            (egress_bytes),
    .scheduler_dequeue_valid (1'b0),
    .scheduler_dequeue_queue ('0),
    .scheduler_dequeue_ready (scheduler_dequeue_ready),
    .scheduler_enqueue_valid (scheduler_enqueue_valid),
    .scheduler_enqueue_queue (scheduler_enqueue_queue),
    .scheduler_enqueue_bytes (scheduler_enqueue_bytes),
    .apb_psel                (1'b0),
    .apb_penable             (1'b0),
    .apb_pwrite              (1'b0),
    .apb_paddr               ('0),
    .apb_pwdata              ('0),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .scan_en                 (1'b0),
    .scan_in                 ('0),
    .scan_out                (scan_out)
  );

  // Control outputs must be known. Data outputs may be unknown while their
  // valid is low, so they are only counted.
  wire [0:3] core_control = {ingress_ready, egress_valid, scheduler_dequeue_ready,
                             scheduler_enqueue_valid};
  wire [0:1] apb_control = {apb_pready, apb_pslverr};
  string core_names [4] = '{"ingress_ready", "egress_valid", "scheduler_dequeue_ready",
                            "scheduler_enqueue_valid"};
  string apb_names [2] = '{"apb_pready", "apb_pslverr"};

  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int core_unknown [4];
  int apb_unknown [2];
  int egress_data_unknown = 0;
  int enqueue_data_unknown = 0;
  int prdata_unknown = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      for (int index = 0; index < 4; index++) begin
        if ($isunknown(core_control[index])) begin
          core_unknown[index]++;
          if (core_unknown[index] <= 3) begin
            $display("%t %s is %b", $realtime, core_names[index], core_control[index]);
          end
        end
      end
      if (egress_valid !== 1'b1 && $isunknown({egress_queue, egress_data, egress_chunk_valid,
                                                egress_start, egress_end, egress_bytes})) begin
        egress_data_unknown++;
      end
      if (scheduler_enqueue_valid !== 1'b1
          && $isunknown({scheduler_enqueue_queue, scheduler_enqueue_bytes})) begin
        enqueue_data_unknown++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      for (int index = 0; index < 2; index++) begin
        if ($isunknown(apb_control[index])) begin
          apb_unknown[index]++;
          if (apb_unknown[index] <= 3) begin
            $display("%t %s is %b", $realtime, apb_names[index], apb_control[index]);
          end
        end
      end
      if (apb_pready !== 1'b1 && $isunknown(apb_prdata)) prdata_unknown++;
    end
  end

  // Reset of each domain, checked from the edge at which its outputs are held
  initial begin
    repeat (KNOWN_AFTER_EDGES) @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    repeat (KNOWN_AFTER_EDGES) @(posedge pclk);
    apb_checked = 1'b1;
  end

  initial begin
    int failures;
    bit ingress_rose;
    bit dequeue_rose;

    $timeformat(-9, 3, " ns", 10);

    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    ingress_rose = 1'b0;
    dequeue_rose = 1'b0;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      ingress_rose |= ingress_ready === 1'b1;
      dequeue_rose |= scheduler_dequeue_ready === 1'b1;
    end
    repeat (2) @(negedge pclk);

    // Results
    failures = 0;
    $display("");
    $display("output                   samples  unknown");
    for (int index = 0; index < 4; index++) begin
      $display("%23s  %7d  %7d", core_names[index], core_samples, core_unknown[index]);
      failures += core_unknown[index];
    end
    for (int index = 0; index < 2; index++) begin
      $display("%23s  %7d  %7d", apb_names[index], apb_samples, apb_unknown[index]);
      failures += apb_unknown[index];
    end
    $display("");
    $display("unknown data with its valid low: egress %0d of %0d, enqueue %0d of %0d, prdata %0d of %0d",
             egress_data_unknown, core_samples, enqueue_data_unknown, core_samples,
             prdata_unknown, apb_samples);
    $display("readies high within %0d cycles of the release: ingress_ready %0d, scheduler_dequeue_ready %0d",
             RUN_CYCLES, ingress_rose, dequeue_rose);
    if (failures > 0) begin
      $error("FOUR STATE CHECK FAILED");
    end else begin
      $display("FOUR STATE CHECK PASSED");
    end
    $finish;
  end

endmodule
