// Scan shift through all 16 chains of the packet buffer netlist at once
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam time PERIOD = 10ns;

  // Shift clock into both clock ports
  logic shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both resets are synchronous, so the chains shift the same at either level
  packet_buffer dut (
    .clk                     (shift_clock),
    .rst_n                   (1'b1),
    .pclk                    (shift_clock),
    .presetn                 (1'b1),
    .ingress_valid           (1'b0),
    .ingress_queue           ('0),
    .ingress_data            ('0),
    .ingress_chunk_valid     ('0),
    .ingress_start           ('0),
    .ingress_end             ('0),
    .ingress_bytes           ('0),
    .ingress_ready           (),
    .egress_valid            (),
    .egress_queue            (),
    .egress_data             (),
    .egress_chunk_valid      (),
    .egress_start            (),
    .egress_end              (),
    .egress_bytes            (),
    .scheduler_dequeue_valid (1'b0),
    .scheduler_dequeue_queue ('0),
    .scheduler_dequeue_ready (),
    .scheduler_enqueue_valid (),
    .scheduler_enqueue_queue (),
    .scheduler_enqueue_bytes (),
    .apb_psel                (1'b0),
    .apb_penable             (1'b0),
    .apb_pwrite              (1'b0),
    .apb_paddr               ('0),
    .apb_pwdata              ('0),
    .apb_prdata              (),
    .apb_pready              (),
    .apb_pslverr             (),
    .scan_en                 (1'b1),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // Chain lengths and inversion parities, {parity, length} per chain
  logic [16:0] chain_spec [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];

  bit sent [CHAINS][$];
  logic [30:0] lfsr [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];

  initial begin
    string spec_file;
    int longest;
    int cycles;
    int extra_bits;
    int seed;
    int failed_chains;
    int index;
    logic expected;
    bit failed;

    if (!$value$plusargs("chains=%s", spec_file)) begin
      $fatal(1, "no chain file (+chains=FILE)");
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    $readmemh(spec_file, chain_spec);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_spec[chain])) begin
        $fatal(1, "chain %0d has no length in %s", chain, spec_file);
      end
      length[chain] = chain_spec[chain][15:0];
      parity[chain] = chain_spec[chain][16];
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 31'(seed * 32'h9e3779b9 + chain * 32'h7f4a7c15) | 31'd1;
    end

    // Every compared bit has passed through every flop of its chain, and by
    // default each chain is compared over its whole length once more
    if (!$value$plusargs("extra_bits=%d", extra_bits)) extra_bits = longest;
    cycles = longest + extra_bits;
    $display("shifting %0d bits into every chain, longest chain %0d flops", cycles, longest);

    // Drive a new bit before each rising edge and read the chain ends before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end

      @(posedge shift_clock);
      @(negedge shift_clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain] + 1;
        if (index < 0) continue;
        expected = sent[chain][index] ^ parity[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] <= 3) begin
            $display("chain %0d: scan_out is %b at bit %0d", chain, scan_out[chain], index);
          end
        end else if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("chain %0d: scan_out is %b at bit %0d, expected %b", chain, scan_out[chain],
                     index, expected);
          end
        end
      end
    end

    // Per chain results
    failed_chains = 0;
    $display("");
    $display("chain  length  parity  compared  errors  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed = errors[chain] > 0 || unknown[chain] > 0 || compared[chain] == 0;
      failed_chains += failed;
      $display("%5d  %6d  %6d  %8d  %6d  %7d  %s", chain, length[chain], parity[chain],
               compared[chain], errors[chain], unknown[chain], failed ? "FAIL" : "ok");
    end
    $display("scan shift: %0d of %0d chains ok", CHAINS - failed_chains, CHAINS);
    if (failed_chains > 0) begin
      $error("SCAN SHIFT FAILED");
    end else begin
      $display("SCAN SHIFT PASSED");
    end
    $finish;
  end

endmodule
