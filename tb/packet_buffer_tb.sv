// Self-checking testbench of the packet buffer slice, one test a run (+test=NAME)
`ifndef PACKET_BUFFER_TB_SV
`define PACKET_BUFFER_TB_SV

// The bench files may come in any order on the command line, so each one is guarded
// and pulls in what it needs, by its path from the repository root
`include "tb/pb_reference_pkg.sv"
`include "tb/pb_bench_pkg.sv"

module packet_buffer_tb;
  import pb_reference_pkg::*;
  import pb_bench_pkg::*;

  // Registers
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_ERROR = 'h004;
  localparam int ADDRESS_FREE = 'h008;
  localparam int ID_VALUE = 32'h50420001;
  localparam int FREE_AT_RESET = 32'h00f000f0;

  // Cycles with an offer not taken before the run is abandoned
  localparam int STALL_LIMIT = 5000;

  // Edges after the one that first samples a reset low until the outputs must be held low
  localparam longint RESET_HOLD_EDGES = 3;
  localparam int APB_RESET_HOLD_EDGES = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic          ingress_valid = 1'b0;
  logic [4:0]    ingress_queue = '0;
  logic [1023:0] ingress_data = '0;
  logic [7:0]    ingress_chunk_valid = '0;
  logic [7:0]    ingress_start = '0;
  logic [7:0]    ingress_end = '0;
  logic [31:0]   ingress_bytes = '0;
  logic          ingress_ready;

  logic          egress_valid;
  logic [4:0]    egress_queue;
  logic [1023:0] egress_data;
  logic [7:0]    egress_chunk_valid;
  logic [7:0]    egress_start;
  logic [7:0]    egress_end;
  logic [31:0]   egress_bytes;

  logic          scheduler_dequeue_valid = 1'b0;
  logic [4:0]    scheduler_dequeue_queue = '0;
  logic          scheduler_dequeue_ready;
  logic          scheduler_enqueue_valid;
  logic [4:0]    scheduler_enqueue_queue;
  logic [13:0]   scheduler_enqueue_bytes;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  packet_buffer dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .pclk                   (pclk),
    .presetn                (presetn),
    .ingress_valid          (ingress_valid),
    .ingress_queue          (ingress_queue),
    .ingress_data           (ingress_data),
    .ingress_chunk_valid    (ingress_chunk_valid),
    .ingress_start          (ingress_start),
    .ingress_end            (ingress_end),
    .ingress_bytes          (ingress_bytes),
    .ingress_ready          (ingress_ready),
    .egress_valid           (egress_valid),
    .egress_queue           (egress_queue),
    .egress_data            (egress_data),
    .egress_chunk_valid     (egress_chunk_valid),
    .egress_start           (egress_start),
    .egress_end             (egress_end),
    .egress_bytes           (egress_bytes),
    .scheduler_dequeue_valid(scheduler_dequeue_valid),
    .scheduler_dequeue_queue(scheduler_dequeue_queue),
    .scheduler_dequeue_ready(scheduler_dequeue_ready),
    .scheduler_enqueue_valid(scheduler_enqueue_valid),
    .scheduler_enqueue_queue(scheduler_enqueue_queue),
    .scheduler_enqueue_bytes(scheduler_enqueue_bytes),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // Bench state
  pb_reference model;
  pb_source source;
  pb_scheduler scheduler;
  pb_egress_checker scoreboard;
  string test_name;
  real period_ns = 0.941;
  longint edge_count = 0;
  bit judging = 0;
  int unsigned next_packet_id = 1;
  int current_phase = 0;
  bit finished = 0;

  // Egress beats of one case, kept while egress_record is set
  bit egress_record = 0;
  longint egress_beat_edges [$];
  logic [7:0] egress_beat_valid [$];

  // Core reset and ready bookkeeping
  int reset_request = 0;
  int reset_low_left = 0;
  bit reset_pending = 0;
  longint reset_edge = -1;
  longint release_edge = -1;
  longint reset_fall_ps = -1;
  longint ingress_back_edge = -1;
  longint dequeue_back_edge = -1;
  longint last_ingress_back_edge = -1;
  longint last_dequeue_back_edge = -1;
  bit reset_deadline_checked = 0;
  int ingress_stall = 0;
  int dequeue_stall = 0;
  int longest_ingress_stall = 0;
  int ingress_pauses = 0;
  bit rst_n_sampled = 1'b0;

  // Offers made while a core reset takes effect, all of them lost
  bit offer_in_reset = 0;
  int doomed_beats_taken = 0;
  int doomed_requests_taken = 0;

  // APB driver state
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_COMPLETE} apb_state_e;
  apb_state_e apb_state = APB_IDLE;
  pb_apb_command apb_commands [$];
  pb_apb_command apb_current;
  int apb_reset_request = 0;
  int apb_reset_left = 5;
  int apb_wait = 0;
  int apb_reset_judged = 0;
  bit presetn_sampled = 1'b0;
  bit rst_n_low_seen_by_pclk = 1'b0;

  // Clocks
  initial begin : core_clock
    longint unsigned half_periods;
    longint unsigned edge_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    half_periods = 0;
    forever begin
      half_periods++;
      edge_ps = longint'(real'(half_periods) * period_ns * 500.0);
      /* verilator lint_off ZERODLY */
      #((edge_ps - $time) * 1ps);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // The APB clock runs at 10 ns with an odd offset to the core clock
  initial begin : apb_clock
    #3170ps;
    forever begin
      pclk = 1'b1;
      #5000ps;
      pclk = 1'b0;
      #5000ps;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    rst_n_sampled <= rst_n;
  end

  longint pclk_edge_count = 0;
  longint presetn_low_edge = -1;

  int presetn_low_count = 0;

  always @(posedge pclk) begin
    pclk_edge_count <= pclk_edge_count + 1;
    presetn_sampled <= presetn;
    presetn_low_count <= presetn ? 0 : presetn_low_count + 1;
    if (!presetn && (presetn_sampled || pclk_edge_count == 0)) presetn_low_edge <= pclk_edge_count + 1;
  end

  // Run end
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("SUMMARY test %s: packets offered %0d, reported %0d, dropped %0d (%0d named by payload), requested %0d, ignored requests %0d, sent %0d, lost in reset %0d, egress beats %0d, checks %0d, failures %0d",
             test_name, model.started_count, model.reported_count, model.dropped_count, model.reidentified_count,
             model.requested_count, model.empty_count, model.sent_count, model.lost_count, scoreboard.beats,
             pb_log::checks, pb_log::errors);
    if (pb_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void abort_run(string message);
    pb_log::fail(message);
    finish_run();
  endfunction

  initial begin : watchdog
    #5ms;
    abort_run("watchdog: the run did not end within 5 ms of simulated time");
  end

  // Core side, once a cycle at the falling edge: judge what was launched at the last
  // rising edge, then drive what the next rising edge samples
  always @(negedge clk) begin : core_engine
    longint now;
    now = edge_count;
    pb_log::edge_now = now;
    if (model != null && !finished) begin
      if (!judging && reset_edge >= 0 && now >= reset_edge + RESET_HOLD_EDGES) judging = 1;
      if (judging) monitor_core(now);
      drive_core(now);
      model.tick(now);
      if (pb_log::errors > 25) abort_run("too many failures");
    end
  end

  function automatic void monitor_core(longint now);
    bit held;

    // Readies, egress and reports across a core reset. What the slice launches at the edge
    // that first samples rst_n low and at the two after it belongs to traffic that the reset
    // throws away, so it is neither judged nor scored.
    if (reset_edge >= 0 && now >= reset_edge) begin
      if (now < reset_edge + RESET_HOLD_EDGES) return;
      held = release_edge < 0 || now < release_edge;
      if (held) begin
        if (ingress_ready) held_output_fail("ingress_ready", now);
        if (scheduler_dequeue_ready) held_output_fail("scheduler_dequeue_ready", now);
        if (egress_valid) held_output_fail("egress_valid", now);
        if (scheduler_enqueue_valid) held_output_fail("scheduler_enqueue_valid", now);
        pb_log::checks++;
        return;
      end
      if (ingress_back_edge < 0 && ingress_ready) ingress_back_edge = now;
      if (dequeue_back_edge < 0 && scheduler_dequeue_ready) dequeue_back_edge = now;
      if (ingress_back_edge < 0 && scheduler_enqueue_valid) begin
        pb_log::fail("scheduler_enqueue_valid high before initialization ends");
      end
      if (dequeue_back_edge < 0 && egress_valid) pb_log::fail("egress_valid high before initialization ends");
      if (ingress_back_edge < 0 || dequeue_back_edge < 0) begin
        if (now >= release_edge + 40 && !reset_deadline_checked) begin
          reset_deadline_checked = 1;
          pb_log::fail($sformatf("readies not back 40 cycles after rst_n was sampled high (ingress %0d, dequeue %0d)",
                                 ingress_back_edge, dequeue_back_edge));
        end
      end else begin
        last_ingress_back_edge = ingress_back_edge;
        last_dequeue_back_edge = dequeue_back_edge;
        reset_edge = -1;
      end
    end

    if (scheduler_enqueue_valid && (reset_edge < 0 || ingress_back_edge >= 0)) begin
      model.report(int'(scheduler_enqueue_queue), int'(scheduler_enqueue_bytes), now);
    end
    if (egress_valid && (reset_edge < 0 || dequeue_back_edge >= 0)) begin
      scoreboard.beat(model, now, egress_queue, egress_data, egress_chunk_valid, egress_start, egress_end, egress_bytes);
      if (egress_record) begin
        egress_beat_edges.push_back(now);
        egress_beat_valid.push_back(egress_chunk_valid);
      end
    end
  endfunction

  function automatic string ingress_progress();
    string text;
    text = $sformatf("%0d beats taken", source.beats_taken);
    if (source.current != null) begin
      text = {text, $sformatf(", %s taken up to chunk %0d of %0d from edge %0d", source.current.describe(),
                              source.current_index, source.current.chunks, source.current.start_edge)};
    end
    if (model.unreported.size() > 0) begin
      text = {text, $sformatf(", oldest unreported %s ended at edge %0d", model.unreported[0].describe(),
                              model.unreported[0].end_edge)};
    end
    return text;
  endfunction

  function automatic void held_output_fail(string name, longint now);
    pb_log::fail($sformatf("%s high at edge %0d, %0d edges after rst_n was first sampled low (edge %0d)",
                           name, now, now - reset_edge, reset_edge));
  endfunction

  function automatic void drive_beat(pb_beat beat);
    ingress_valid = 1'b1;
    ingress_queue = beat.queue_id;
    ingress_data = beat.data;
    ingress_chunk_valid = beat.chunk_valid;
    ingress_start = beat.start;
    ingress_end = beat.last;
    ingress_bytes = beat.bytes;
  endfunction

  // Random contents on the ingress bus, never taken
  function automatic void drive_noise(bit valid);
    ingress_valid = valid;
    ingress_queue = 5'($urandom());
    for (int slot = 0; slot < CHUNKS; slot++) ingress_data[slot*128 +: 128] = random_chunk();
    ingress_chunk_valid = 8'($urandom());
    ingress_start = 8'($urandom());
    ingress_end = 8'($urandom());
    ingress_bytes = $urandom();
  endfunction

  function automatic void record_ingress(pb_beat beat, longint at_edge);
    foreach (beat.starts[i]) begin
      int phase;
      phase = beat.starts[i].phase;
      if (phase > 0 && phase <= scoreboard.phases.size()) begin
        scoreboard.phases[phase - 1].ingress_edges.push_back(at_edge);
        scoreboard.phases[phase - 1].ingress_bytes.push_back(beat.starts[i].length);
      end
    end
  endfunction

  function automatic void drive_core(longint now);
    pb_beat beat;
    int queue_id;
    bit lost;
    bit request_done;

    // Core reset, owned here so that it lines up with the traffic
    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_fall_ps = longint'($time);
      reset_low_left = reset_request;
      reset_request = 0;
      reset_edge = now + 1;
      release_edge = -1;
      ingress_back_edge = -1;
      dequeue_back_edge = -1;
      reset_deadline_checked = 0;
      reset_pending = 1;
    end else if (reset_low_left > 0) begin
      reset_low_left--;
      if (reset_low_left == 0) begin
        rst_n = 1'b1;
        release_edge = now + 1;
      end
    end
    lost = reset_edge >= 0 && now + 1 >= reset_edge && (release_edge < 0 || now + 1 < release_edge);
    request_done = 0;

    // Ingress
    beat = source.peek();
    if (beat != null && beat.has_request) begin
      if (ingress_ready && scheduler_dequeue_ready && !lost) begin
        drive_beat(beat);
        scheduler_dequeue_valid = 1'b1;
        scheduler_dequeue_queue = 5'(beat.request_queue);
        record_ingress(beat, now + 1);
        source.taken(model, now + 1);
        void'(model.request(beat.request_queue, now + 1));
      end else begin
        drive_noise(1'b0);
        scheduler_dequeue_valid = 1'b0;
      end
      request_done = 1;
      ingress_stall = 0;
    end else if (beat != null && !source.gap() && !source.scripted_wait()) begin
      drive_beat(beat);
      if (ingress_ready) begin
        if (!lost) begin
          record_ingress(beat, now + 1);
          source.taken(model, now + 1);
        end
        ingress_stall = 0;
      end else begin
        if (ingress_stall == 0 && !lost) ingress_pauses++;
        ingress_stall++;
        if (ingress_stall > longest_ingress_stall) longest_ingress_stall = ingress_stall;
        if (source.tamper) drive_noise(1'b1);
      end
    end else begin
      if (source.noise) begin
        drive_noise(1'b0);
      end else begin
        ingress_valid = 1'b0;
      end
      ingress_stall = 0;
    end
    if (ingress_stall > STALL_LIMIT && !lost) begin
      abort_run($sformatf("ingress_ready low for %0d cycles with a beat offered, %s", ingress_stall, ingress_progress()));
    end

    // Dequeue requests
    if (!request_done) begin
      queue_id = scheduler.choose(model, now + 1);
      if (queue_id >= 0) begin
        scheduler_dequeue_valid = 1'b1;
        scheduler_dequeue_queue = 5'(queue_id);
        if (scheduler_dequeue_ready) begin
          if (!lost) begin
            void'(model.request(queue_id, now + 1));
            scheduler.taken(now + 1);
          end
          dequeue_stall = 0;
        end else begin
          dequeue_stall++;
          scheduler.not_ready_cycles++;
          if (scheduler.tamper) scheduler_dequeue_queue = 5'($urandom());
          if (dequeue_stall > STALL_LIMIT && !lost) begin
            abort_run($sformatf("scheduler_dequeue_ready low for %0d cycles with a request offered", dequeue_stall));
          end
        end
      end else begin
        scheduler_dequeue_valid = 1'b0;
        scheduler_dequeue_queue = 5'($urandom());
        dequeue_stall = 0;
      end
    end

    // Whatever was stored or in flight is gone once the reset edge comes
    if (reset_pending) begin
      reset_pending = 0;
      model.core_reset();
      source.core_reset();
      scheduler.core_reset();
      scoreboard.core_reset();
    end

    if (offer_in_reset && lost && now + 1 <= reset_edge + RESET_HOLD_EDGES) drive_doomed();
  endfunction

  // A whole packet and a request offered while the reset takes hold. Whatever the slice
  // takes here must never be reported or sent, which the model and scoreboard catch since
  // they were cleared at the reset.
  function automatic void drive_doomed();
    pb_beat beat;
    beat = new();
    for (int slot = 0; slot < CHUNKS; slot++) beat.put(slot, random_chunk(), slot == 0, slot == CHUNKS - 1, 16);
    drive_beat(beat);
    scheduler_dequeue_valid = 1'b1;
    scheduler_dequeue_queue = 5'($urandom());
    if (ingress_ready) doomed_beats_taken++;
    if (scheduler_dequeue_ready) doomed_requests_taken++;
  endfunction

  // APB side, at the falling edge of pclk
  always @(negedge pclk) begin : apb_engine
    if (!finished) begin
      // apb_pready is judged from the third pclk edge after presetn is first sampled low
      // (count 1 at that edge) for as long as presetn is still sampled low
      if (presetn_low_count > APB_RESET_HOLD_EDGES && apb_pready) begin
        pb_log::fail($sformatf("apb_pready high at pclk edge %0d while presetn is low (sampled low from pclk edge %0d)",
                               pclk_edge_count, presetn_low_edge));
      end
      if (presetn_low_count > APB_RESET_HOLD_EDGES) apb_reset_judged++;
      if (apb_reset_request > 0) begin
        presetn = 1'b0;
        apb_reset_left = apb_reset_request;
        apb_reset_request = 0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (apb_current != null) begin
          apb_current.aborted = 1;
          apb_current.done = 1;
          apb_current = null;
        end
        apb_state = APB_IDLE;
      end else if (apb_reset_left > 0) begin
        apb_reset_left--;
        if (apb_reset_left == 0) presetn = 1'b1;
      end
      if (apb_reset_left == 0) apb_step();
      rst_n_low_seen_by_pclk = !rst_n_sampled;
    end
  end

  function automatic void apb_step();
    case (apb_state)
      APB_SETUP: begin
        apb_penable = 1'b1;
        apb_current.in_access = 1;
        apb_state = APB_ACCESS;
        apb_wait = 0;
      end
      APB_ACCESS: begin
        if (apb_pready) begin
          if (rst_n_low_seen_by_pclk && !rst_n_sampled) begin
            pb_log::fail($sformatf("APB access to 0x%03x completed while the core is in reset", apb_current.address));
          end
          apb_current.read_data = apb_prdata;
          apb_current.error = apb_pslverr;
          apb_state = APB_COMPLETE;
        end else begin
          apb_wait++;
          if (apb_wait > 5000) abort_run($sformatf("APB access to 0x%03x never completed", apb_current.address));
        end
      end
      APB_COMPLETE: begin
        apb_current.done = 1;
        apb_current = null;
        apb_state = APB_IDLE;
      end
      default: ;
    endcase
    if (apb_state == APB_IDLE) begin
      if (apb_commands.size() > 0) begin
        apb_current = apb_commands.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_current.write;
        apb_paddr = 12'(apb_current.address);
        apb_pwdata = apb_current.write ? apb_current.data : $urandom();
        apb_state = APB_SETUP;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'($urandom());
        apb_paddr = 12'($urandom());
        apb_pwdata = $urandom();
      end
    end
  endfunction

  // APB accesses from the test
  task automatic apb_access(input bit write, input int address, input int data, output pb_apb_command command);
    command = new(write, address, data);
    apb_commands.push_back(command);
    while (!command.done) @(negedge pclk);
  endtask

  task automatic apb_read(input int address, output int data, input bit expect_error = 0);
    pb_apb_command command;
    apb_access(0, address, 0, command);
    pb_log::check(command.error == expect_error,
                  $sformatf("read of 0x%03x completed with pslverr %0d", address, command.error));
    if (command.error) begin
      pb_log::check(command.read_data == 0, $sformatf("failed read of 0x%03x returned 0x%08x", address, command.read_data));
    end
    data = command.read_data;
  endtask

  task automatic apb_write(input int address, input int data, input bit expect_error = 0);
    pb_apb_command command;
    apb_access(1, address, data, command);
    pb_log::check(command.error == expect_error,
                  $sformatf("write of 0x%08x to 0x%03x completed with pslverr %0d", data, address, command.error));
  endtask

  task automatic apb_expect(input int address, input int expected, input string name);
    int value;
    apb_read(address, value);
    pb_log::check(value == expected, $sformatf("%s read 0x%08x, expected 0x%08x", name, value, expected));
  endtask

  function automatic int limit_address(int queue_id);
    return 'h100 + 4 * queue_id;
  endfunction

  function automatic int occupy_address(int queue_id);
    return 'h200 + 4 * queue_id;
  endfunction

  function automatic int drops_address(int queue_id);
    return 'h300 + 4 * queue_id;
  endfunction

  task automatic set_limit(int queue_id, int value);
    apb_write(limit_address(queue_id), value);
    model.set_limit(queue_id, value);
  endtask

  task automatic read_free(output int bank0, output int bank1);
    int value;
    apb_read(ADDRESS_FREE, value);
    pb_log::check((value & 32'hfe00fe00) == 0, $sformatf("FREE reserved bits set in 0x%08x", value));
    bank0 = value & 32'h1ff;
    bank1 = (value >> 16) & 32'h1ff;
  endtask

  task automatic clear_errors();
    apb_write(ADDRESS_ERROR, 32'hf);
    model.error_bits = 0;
    apb_expect(ADDRESS_ERROR, 0, "ERROR after clearing");
  endtask

  task automatic check_errors(string when, int dont_care = 0);
    int value;
    apb_read(ADDRESS_ERROR, value);
    pb_log::check((value & ~dont_care) == (model.error_bits & ~dont_care),
                  $sformatf("ERROR %s read 0x%x, expected 0x%x", when, value, model.error_bits));
  endtask

  // Traffic helpers
  function automatic pb_packet make_packet(int queue_id, int length);
    pb_packet packet;
    packet = new(next_packet_id, queue_id, length);
    next_packet_id++;
    packet.phase = current_phase;
    return packet;
  endfunction

  function automatic pb_packet send(int queue_id, int length);
    pb_packet packet;
    packet = make_packet(queue_id, length);
    source.packets.push_back(packet);
    return packet;
  endfunction

  function automatic void send_random(int count, bit [31:0] queues, int shortest, int longest);
    for (int i = 0; i < count; i++) begin
      int queue_id;
      do queue_id = $urandom_range(QUEUES - 1); while (!queues[queue_id]);
      void'(send(queue_id, $urandom_range(longest, shortest)));
    end
  endfunction

  function automatic void push_stream(pb_stream stream);
    stream.close();
    foreach (stream.beats[i]) source.scripted.push_back(stream.beats[i]);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic string busy_reason(int quiet);
    if (!source.idle()) return $sformatf("ingress has %0d packets and %0d beats to send", source.packets.size(), source.scripted.size());
    if (scheduler.explicit_queue.size() > 0) return $sformatf("%0d requests not taken", scheduler.explicit_queue.size());
    if (model.requested.size() > 0 || scoreboard.current != null) return $sformatf("%0d requested packets not sent", model.requested.size());
    if (scheduler.automatic_mode) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (!scheduler.hold[q] && model.stored[q].size() > 0) return $sformatf("queue %0d has stored packets", q);
      end
    end
    if (edge_count - model.last_activity_edge < longint'(quiet)) return "recent activity";
    return "";
  endfunction

  function automatic bit busy(int quiet);
    if (!source.idle() || scheduler.explicit_queue.size() > 0) return 1;
    if (model.requested.size() > 0 || scoreboard.current != null) return 1;
    if (edge_count - model.last_activity_edge < longint'(quiet)) return 1;
    if (scheduler.automatic_mode) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (!scheduler.hold[q] && model.stored[q].size() > 0) return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_idle(string what, int quiet = 48, int timeout = 300000);
    longint start;
    start = edge_count;
    while (busy(quiet)) begin
      if (edge_count - start > longint'(timeout)) begin
        abort_run($sformatf("%s: still busy after %0d cycles, %s", what, timeout, busy_reason(quiet)));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Quiet, and every packet without a report counted as dropped
  task automatic settle(string what, int quiet = 48);
    wait_idle(what, quiet);
    model.flush(edge_count);
  endtask

  task automatic drain(string what);
    scheduler.automatic_mode = 1;
    scheduler.hold = '0;
    settle(what);
  endtask

  task automatic wait_sent(string what);
    longint start;
    start = edge_count;
    while (!source.idle()) begin
      if (edge_count - start > 300000) abort_run($sformatf("%s: ingress never finished", what));
      @(negedge clk);
    end
  endtask

  task automatic wait_core_ready();
    longint start;
    start = edge_count;
    while (!(ingress_ready && scheduler_dequeue_ready && reset_edge < 0 && reset_low_left == 0)) begin
      if (edge_count - start > 2000) abort_run("core never came out of reset");
      @(negedge clk);
    end
  endtask

  task automatic apply_core_reset(int cycles);
    reset_request = cycles;
    @(negedge clk);
    while (reset_request > 0 || reset_pending) @(negedge clk);
  endtask

  // Register sweep after draining: drops, occupancy, free cells, limits, errors
  task automatic end_checks(int error_dont_care = 0);
    int value;
    int occupied;
    int bank0;
    int bank1;
    drain("final drain");
    wait_cycles(int'(RELEASE_CYCLES) + 20);
    model.flush(edge_count);
    check_errors("at the end", error_dont_care);
    occupied = 0;
    for (int q = 0; q < QUEUES; q++) begin
      apb_expect(drops_address(q), model.expected_drops(q), $sformatf("DROPS[%0d]", q));
      apb_expect(limit_address(q), model.limit[q], $sformatf("LIMIT[%0d]", q));
      apb_read(occupy_address(q), value);
      pb_log::check(value == 1, $sformatf("OCCUPY[%0d] of a drained queue read %0d", q, value));
      occupied += value & 32'h3ff;
    end
    read_free(bank0, bank1);
    pb_log::check(bank0 + bank1 + occupied == 2 * BANK_CELLS,
                  $sformatf("FREE %0d + %0d and OCCUPY total %0d do not add up to %0d cells", bank0, bank1, occupied, 2 * BANK_CELLS));
    $display("END CHECK drained: DROPS, LIMIT, OCCUPY of all queues, FREE %0d/%0d, ERROR 0x%0x", bank0, bank1, model.error_bits);
  endtask

  // Test: line rate in both directions
  task automatic run_phase(string name, int count, int kind, int queue_id, inout real figure);
    pb_phase phase;
    real ingress_rate;
    real egress_rate;
    real rate;
    int pauses_before;
    int not_ready_before;
    int drops_before;
    longint start_edge;
    drops_before = model.dropped_count;
    pauses_before = ingress_pauses;
    not_ready_before = scheduler.not_ready_cycles;
    start_edge = edge_count;
    phase = new(name);
    scoreboard.phases.push_back(phase);
    current_phase = scoreboard.phases.size();
    for (int i = 0; i < count; i++) begin
      int length;
      case (kind)
        0: length = 75;
        1: length = (i % 2 == 0) ? 81 : 129;
        2: length = 1518;
        4: length = 129;
        default: length = $urandom_range(1518, 75);
      endcase
      void'(send((queue_id >= 0) ? queue_id : $urandom_range(QUEUES - 1), length));
    end
    settle({"workload ", name});
    current_phase = 0;
    ingress_rate = phase.ingress_gbps(period_ns);
    egress_rate = phase.egress_gbps(period_ns);
    rate = (ingress_rate < egress_rate) ? ingress_rate : egress_rate;
    if (rate < figure) figure = rate;
    $display("PHASE %-16s packets %5d ingress_gbps %6.1f egress_gbps %6.1f cycles %0d ingress pauses %0d request stalls %0d drops %0d",
             name, count, ingress_rate, egress_rate, edge_count - start_edge, ingress_pauses - pauses_before,
             scheduler.not_ready_cycles - not_ready_before, model.dropped_count - drops_before);
    pb_log::check(rate >= 800.0, $sformatf("phase %s sustains %.1f Gb/s, below 800GbE line rate", name, rate));
  endtask

  task automatic test_workload();
    real figure;
    figure = 1.0e9;
    source.noise = 0;
    scheduler.fifo_order = 1;
    run_phase("75B", 3000, 0, -1, figure);
    run_phase("81B/129B", 3000, 1, -1, figure);
    run_phase("1518B", 400, 2, -1, figure);
    run_phase("mix 75B-1518B", 800, 3, -1, figure);
    run_phase("75B one queue", 3000, 0, 17, figure);

    // Nine chunks a packet, the last holding one byte. It runs last so that the phases
    // above keep the queues they drew before it was added.
    run_phase("129B", 3000, 4, -1, figure);
    $display("FIGURE sustained_gbps %.1f", figure);
    end_checks();
    $display("CHECKED workload: six saturated phases over all queues and one queue, every packet end to end, line rate");
  endtask

  // Test: request to first beat on an idle slice
  task automatic test_latency();
    int plan_queue [$];
    int plan_length [$];
    int measured;
    int order [$];
    scheduler.automatic_mode = 0;

    // Offsets inside the first cell of each queue are known after reset
    plan_queue = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 10, 10, 10, 10, 10, 10, 10, 10, 11, 11, 11,
                   3, 4, 5, 6, 7, 8, 9, 30, 30, 31, 12, 12, 13, 13};
    plan_length = '{16, 200, 75, 48, 128, 9216, 100, 40, 1518, 16, 16, 16, 16, 16, 16, 16, 64, 1, 2, 3,
                    75, 75, 75, 75, 75, 75, 75, 1518, 1518, 9216, 120, 40, 127, 129};
    foreach (plan_queue[i]) void'(send(plan_queue[i], plan_length[i]));
    settle("latency preload");
    pb_log::check(model.stored_count() == plan_queue.size(),
                  $sformatf("%0d of %0d preloaded packets were stored", model.stored_count(), plan_queue.size()));

    // One request at a time, alternating queues, each on an idle slice
    measured = 0;
    while (model.stored_count() > 0) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (model.stored[q].size() > 0) begin
          pb_packet packet;
          packet = model.stored[q][0];
          scheduler.add(q);
          wait_idle("latency request");
          wait_cycles(24);
          measured++;
          pb_log::check(packet.state == PACKET_SENT, $sformatf("%s not sent", packet.describe()));
          pb_log::check(packet.egress_edge - packet.request_edge <= 8,
                        $sformatf("%s took %0d edges from request to first beat", packet.describe(),
                                  packet.egress_edge - packet.request_edge));
        end
      end
    end
    $display("LATENCY %0d single requests, largest %0d edges from request to first beat", measured, scoreboard.max_latency);
    $display("FIGURE dequeue_latency_cycles %0d", scoreboard.max_latency);
    end_checks();
    $display("CHECKED latency: single requests on an idle slice, packets starting mid-cell and crossing cells");
  endtask

  // Requests for the pair queue, the cross queue and the pair queue again on consecutive
  // cycles. The cross queue's head sits in the cell that was open when its last packet
  // left, and the requested packet crosses into the cell linked since then, so its request
  // needs one more link read while the pair queue's second request waits behind it.
  task automatic stale_head_case(int cross_queue, int pair_queue);
    pb_packet pair [$];
    pb_packet opener;
    pb_packet crossing;
    int offset;
    int opener_chunks;
    scheduler.hold = (32'h1 << cross_queue) | (32'h1 << pair_queue);

    // Two packets of the pair queue, and a packet that leaves the cross queue's cell open
    pair.push_back(send(pair_queue, 64));
    pair.push_back(send(pair_queue, 64));
    offset = model.tail_offset(cross_queue);
    opener_chunks = (offset >= 6) ? 1 : 6 - offset;
    opener = send(cross_queue, 16 * opener_chunks);
    settle("stale head: packets stored");
    scheduler.add(cross_queue);
    settle("stale head: cross queue head moved into the open cell");
    pb_log::check(opener.state == PACKET_SENT, $sformatf("%s not sent", opener.describe()));

    // The next packet crosses out of the head cell by two chunks
    offset = model.tail_offset(cross_queue);
    crossing = send(cross_queue, 16 * (CELL_CHUNKS - offset + 2) - 5);
    settle("stale head: crossing packet stored");
    pb_log::check(crossing.state == PACKET_STORED && pair[1].state == PACKET_STORED,
                  $sformatf("stale head case on queues %0d and %0d not set up", cross_queue, pair_queue));

    scheduler.add(pair_queue, edge_count + 4);
    scheduler.add(cross_queue);
    scheduler.add(pair_queue);
    settle("stale head: requests");
    pb_log::check(crossing.request_edge == pair[0].request_edge + 1 && pair[1].request_edge == crossing.request_edge + 1,
                  $sformatf("requests taken at edges %0d, %0d, %0d, not on consecutive cycles", pair[0].request_edge,
                            crossing.request_edge, pair[1].request_edge));
    foreach (pair[i]) pb_log::check(pair[i].state == PACKET_SENT, $sformatf("%s not sent", pair[i].describe()));
    pb_log::check(crossing.state == PACKET_SENT, $sformatf("%s not sent", crossing.describe()));
    check_errors($sformatf("after the stale head case on queues %0d and %0d", cross_queue, pair_queue));
    $display("BACK_TO_BACK requests %0d, %0d, %0d at edges %0d to %0d, cross packet sent at edge %0d",
             pair_queue, cross_queue, pair_queue, pair[0].request_edge, pair[1].request_edge, crossing.egress_edge);
    scheduler.hold = '0;
  endtask

  // Two packets of one queue with idle cycles between them, on ingress and again on dequeue
  task automatic idle_gap_case(int queue_id, int idle);
    pb_stream stream;
    pb_packet first;
    pb_packet second;
    int offset;
    int value;
    longint start;
    longint spacing;
    spacing = longint'(idle);
    spacing++;
    scheduler.hold = 32'h1 << queue_id;
    wait_cycles(int'(RELEASE_CYCLES));
    offset = model.tail_offset(queue_id);

    first = make_packet(queue_id, 9);
    second = make_packet(queue_id, 30);
    stream = new();
    stream.whole_packet(first);
    stream.close();
    stream.whole_packet(second);
    stream.close();
    stream.beats[1].idle_before = idle;
    push_stream(stream);
    settle($sformatf("%0d idle cycles on ingress", idle));
    pb_log::check(first.state == PACKET_STORED && second.state == PACKET_STORED,
                  $sformatf("packets of queue %0d with %0d idle cycles between them not stored", queue_id, idle));
    pb_log::check(second.start_edge - first.start_edge == spacing,
                  $sformatf("packets of queue %0d taken at edges %0d and %0d, meant %0d idle cycles apart", queue_id,
                            first.start_edge, second.start_edge, idle));
    apb_read(occupy_address(queue_id), value);
    pb_log::check(value == (offset + 3) / CELL_CHUNKS + 1,
                  $sformatf("OCCUPY[%0d] read %0d with three chunks stored from offset %0d", queue_id, value, offset));

    start = edge_count + 4;
    scheduler.add(queue_id, start);
    scheduler.add(queue_id, start + spacing);
    settle($sformatf("%0d idle cycles between requests", idle));
    pb_log::check(second.request_edge - first.request_edge == spacing,
                  $sformatf("requests of queue %0d taken at edges %0d and %0d, meant %0d idle cycles apart", queue_id,
                            first.request_edge, second.request_edge, idle));
    pb_log::check(first.state == PACKET_SENT && second.state == PACKET_SENT,
                  $sformatf("packets of queue %0d with %0d idle cycles between requests not sent", queue_id, idle));
    scheduler.hold = '0;
  endtask

  // Test: back-to-back packets and requests of one queue, two ends in a beat
  task automatic test_back_to_back();
    longint first_edge;
    longint last_edge;
    int ends_before;
    pb_packet packets [$];

    // Stale head while a request waits for a link read, both ways round
    stale_head_case(0, 1);
    stale_head_case(1, 0);

    // Tail state read while the previous packet's write lands
    for (int idle = 0; idle < 4; idle++) idle_gap_case(2, idle);
    $display("BACK_TO_BACK queue 2 packet pairs with 0 to 3 idle cycles on ingress and on dequeue");

    // Packets of one queue one a cycle
    scheduler.hold = 32'h1 << 3;
    for (int i = 0; i < 200; i++) packets.push_back(send(3, 64));
    settle("queue 3 back-to-back packets");
    pb_log::check(model.stored[3].size() == 200, $sformatf("queue 3 stored %0d of 200 packets", model.stored[3].size()));
    first_edge = packets[0].start_edge;
    last_edge = packets[199].start_edge;
    $display("BACK_TO_BACK 200 packets of queue 3 taken over %0d cycles", last_edge - first_edge + 1);

    // Requests of one queue one a cycle
    for (int i = 0; i < 200; i++) scheduler.add(3);
    settle("queue 3 back-to-back requests");
    first_edge = packets[0].egress_edge;
    last_edge = packets[199].egress_edge;
    $display("BACK_TO_BACK 200 requests of queue 3 taken over %0d cycles, sent over %0d cycles",
             packets[199].request_edge - packets[0].request_edge + 1, last_edge - first_edge + 1);
    pb_log::check(packets[199].request_edge - packets[0].request_edge == 199,
                  "back-to-back requests of one queue were not taken one a cycle");
    pb_log::check(last_edge - first_edge == 199, "back-to-back requests of one queue were not served one a cycle");
    scheduler.hold = '0;

    // Next packet of a queue starting in the beat where the previous one ends
    packets.delete();
    for (int i = 0; i < 100; i++) packets.push_back(send(3, 200));
    settle("queue 3 packets sharing beats");
    $display("BACK_TO_BACK 100 packets of 200 bytes on queue 3, taken over %0d cycles",
             packets[99].start_edge - packets[0].start_edge + 1);

    // Two packets ending in one beat
    ends_before = source.two_end_beats;
    for (int i = 0; i < 100; i++) begin
      void'(send(3, 150));
      void'(send(7, 64));
    end
    settle("two ends in one beat");
    pb_log::check(source.two_end_beats - ends_before >= 100,
                  $sformatf("only %0d beats with two ends", source.two_end_beats - ends_before));
    $display("BACK_TO_BACK %0d beats ending a queue-3 packet and a whole queue-7 packet", source.two_end_beats - ends_before);

    // Back-to-back requests of one queue under ingress load
    scheduler.hold = 32'h1 << 9;
    for (int i = 0; i < 60; i++) void'(send(9, $urandom_range(400, 16)));
    settle("queue 9 preload");
    send_random(600, ~(32'h1 << 9), 16, 300);
    wait_cycles(50);
    for (int i = 0; i < 60; i++) scheduler.add(9);
    settle("queue 9 requests under load");
    scheduler.hold = '0;

    // Mixed, random request order
    source.gap_percent = 30;
    send_random(1500, '1, 1, 260);
    settle("mixed short packets");
    source.gap_percent = 0;
    end_checks();
    $display("CHECKED back_to_back: one queue a cycle, shared end beats, two ends in a beat, back-to-back requests");
  endtask

  // A request in the first cycle allowed after the report, for a packet that ends at
  // offset 7 of a cell which the queue's head entered while the cell was still open.
  // The next packet follows in the same beat, in the cell that the close takes.
  task automatic close_race_case(int queue_id, int lead_chunks);
    pb_packet opener;
    pb_packet closer;
    pb_packet follower;
    int offset;
    scheduler.hold = 32'h1 << queue_id;
    offset = model.tail_offset(queue_id);

    // The opener crosses into the next cell by lead_chunks and leaves it open
    opener = send(queue_id, 16 * (CELL_CHUNKS - offset + lead_chunks) - 3);
    settle("close race: opener stored");
    scheduler.add(queue_id);
    settle("close race: head in the open cell");
    pb_log::check(opener.state == PACKET_SENT, $sformatf("%s not sent", opener.describe()));

    scheduler.hold = '0;
    closer = send(queue_id, 16 * (CELL_CHUNKS - lead_chunks) - 7);
    follower = send(queue_id, 16 * 5);
    settle("close race: closer and follower");
    pb_log::check(model.tail_offset(queue_id) == 5, $sformatf("queue %0d tail not at offset 5 after the close", queue_id));
    pb_log::check(closer.state == PACKET_SENT && follower.state == PACKET_SENT,
                  $sformatf("%s or %s not sent", closer.describe(), follower.describe()));
    pb_log::check(closer.request_edge == closer.report_edge + REQUEST_GAP,
                  $sformatf("%s reported at edge %0d, requested at edge %0d, not in the first cycle allowed",
                            closer.describe(), closer.report_edge, closer.request_edge));
    $display("REUSE closing packet of queue %0d reported at edge %0d, requested at %0d, sent at %0d, next packet sent at %0d",
             queue_id, closer.report_edge, closer.request_edge, closer.egress_edge, follower.egress_edge);
  endtask

  // Test: queues drained and refilled, cells reused
  task automatic test_reuse();
    pb_packet kept;
    int value;

    // Dequeue racing the close, with the head entering the cell at several offsets
    for (int lead = 1; lead < 7; lead++) close_race_case(8 + lead, lead);
    check_errors("after the close races");

    // A queue drained to empty and refilled
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 5; i++) void'(send(2, $urandom_range(400, 1)));
      settle("queue 2 round");
      apb_read(occupy_address(2), value);
      pb_log::check(value == 1, $sformatf("OCCUPY[2] of a drained queue read %0d", value));
    end

    // A queue drained while it fills: each packet is requested while its cell is being written
    for (int i = 0; i < 400; i++) void'(send(4, $urandom_range(48, 1)));
    settle("queue 4 drained while filling");

    // A queue whose last cell is exactly full, drained, then refilled
    for (int i = 0; i < 3; i++) void'(send(6, 128));
    settle("queue 6 three full cells");
    void'(send(5, 16));
    void'(send(5, 112));
    settle("queue 5 one full cell");
    scheduler.hold = (32'h1 << 6) | (32'h1 << 5);
    kept = send(6, 300);
    void'(send(5, 700));
    settle("queue 6 and 5 new packets");
    pb_log::check(kept.state == PACKET_STORED, "queue 6 packet after a full cell not stored");

    // Cells reused many times by other queues before the kept packets leave
    source.gap_percent = 25;
    send_random(700, ~((32'h1 << 6) | (32'h1 << 5)), 400, 1518);
    settle("cell reuse");
    scheduler.hold = '0;
    settle("queue 6 and 5 drain");
    pb_log::check(kept.state == PACKET_SENT, "queue 6 packet not sent");

    // Shallow queues with heavy reuse, gaps keeping ingress below what egress drains
    source.gap_percent = 30;
    send_random(2500, '1, 16, 600);
    settle("shallow queues");
    source.gap_percent = 0;
    end_checks();
    $display("CHECKED reuse: queue drained and refilled, drained while filling, full last cell reused across queues");
  endtask

  // Tail of a queue moved to an offset in a cell of one bank
  function automatic void place_tail(int queue_id, int bank, int offset);
    int chunks;
    int tail_bank;
    tail_bank = (queue_id % 2) ^ (model.closed_cells(queue_id) % 2);
    chunks = offset - model.tail_offset(queue_id);
    if (tail_bank != bank) chunks += CELL_CHUNKS;
    else if (chunks < 0) chunks += 2 * CELL_CHUNKS;
    if (chunks > 0) void'(send(queue_id, 16 * chunks));
  endfunction

  // Two-chunk packets of different queues, one ending and one starting in each beat, with
  // every other beat writing one column of one bank from both parts. The beats between leave
  // that macro alone, so its deferred writes stay full only while a read of it waits, which
  // the long packets of the held queues supply. A write stall of that one column then
  // pauses ingress on its own, with no other column or link macro stalling.
  task automatic column_pair_case(int bank, int column, bit [31:0] held);
    pb_stream stream;
    pb_packet packets [$];
    pb_packet first;
    int queues [$];
    for (int q = 0; q < QUEUES; q++) if (!held[q]) queues.push_back(q);
    scheduler.hold = held;

    // Each pair of queues closes a cell of the other bank in one beat, so that the second
    // queue's new cell comes from the upper half of the bank. Consecutive queues of the
    // sequence then write different link macros and never stall on link writes.
    for (int i = 0; i + 1 < queues.size(); i += 2) begin
      place_tail(queues[i], 1 - bank, CELL_CHUNKS - 2);
      place_tail(queues[i + 1], 1 - bank, CELL_CHUNKS - 1);
    end
    settle("column pairs: tails before the other bank's last column");
    stream = new();
    for (int i = 0; i + 1 < queues.size(); i += 2) begin
      first = make_packet(queues[i], 32);
      stream.on_start(first);
      stream.packet_chunk(first, 0, 1, 0);
      stream.close();
      stream.packet_chunk(first, 1, 0, 1);
      stream.on_end(first);
      stream.whole_packet(make_packet(queues[i + 1], 16));
      stream.close();
    end
    push_stream(stream);
    settle("column pairs: new cells in both halves");

    foreach (queues[i]) place_tail(queues[i], bank, (i % 2 == 0) ? column - 1 : column);
    for (int i = 0; i < 8; i++) begin
      for (int q = 0; q < QUEUES; q++) if (held[q]) void'(send(q, 1518));
    end
    settle("column pairs: long packets held and tails placed");

    stream = new();
    foreach (queues[i]) begin
      packets.push_back(make_packet(queues[i], $urandom_range(32, 17)));
      if (i > 0) begin
        stream.packet_chunk(packets[i - 1], 1, 0, 1);
        stream.on_end(packets[i - 1]);
      end
      stream.on_start(packets[i]);
      stream.packet_chunk(packets[i], 0, 1, 0);
      stream.close();
    end
    stream.packet_chunk(packets[$], 1, 0, 1);
    stream.on_end(packets[$]);
    stream.beats[0].idle_before = 24;
    for (int i = 0; i < 8; i++) begin
      for (int q = 0; q < QUEUES; q++) if (held[q]) scheduler.add(q);
    end
    push_stream(stream);
    settle("column pairs under back-to-back reads");
    scheduler.hold = '0;
    settle("column pairs drained");
  endtask

  // Test: ingress pauses, untaken offers changed, bursts of stores
  task automatic test_stalls();
    int pauses_before;
    source.tamper = 1;
    source.noise_marks = 1;
    source.gap_percent = 25;
    scheduler.tamper = 1;

    // Many short packets on a few queues, with pairs ending in one beat
    for (int i = 0; i < 4000; i++) begin
      int queue_id;
      queue_id = $urandom_range(2);
      case ($urandom_range(3))
        0: void'(send(queue_id, $urandom_range(16, 1)));
        1: begin
          void'(send(queue_id, $urandom_range(144, 129)));
          void'(send($urandom_range(2), $urandom_range(112, 97)));
        end
        2: void'(send(queue_id, $urandom_range(48, 17)));
        default: void'(send(queue_id, $urandom_range(400, 1)));
      endcase
    end
    settle("short packets on three queues");

    // Stores pile up while egress waits, then leave in a burst
    pauses_before = ingress_pauses;
    source.gap_percent = 0;
    scheduler.automatic_mode = 0;
    for (int i = 0; i < 800; i++) void'(send($urandom_range(3), $urandom_range(40, 1)));
    wait_sent("burst of short packets");
    wait_idle("burst stored");
    scheduler.automatic_mode = 1;
    send_random(800, '1, 1, 100);
    settle("burst drain");

    // Held queues of multi-cell packets requested back to back while other queues
    // write at full rate. Reads refused by the writes pile up cells waiting to be freed
    // and fill the data macros' deferred writes.
    for (int round = 0; round < 24; round++) begin
      int shortest;
      int longest;
      int count;
      bit [31:0] group;
      case (round % 3)
        0: begin shortest = 144; longest = 272; count = 20; end
        1: begin shortest = 1400; longest = 1518; count = 5; end
        default: begin shortest = 129; longest = 144; count = 24; end
      endcase
      if (round >= 12) shortest = 17;
      group = 32'hf << (4 * (round % 4));
      scheduler.hold = group;
      for (int i = 0; i < count; i++) begin
        for (int q = 0; q < QUEUES; q++) if (group[q]) void'(send(q, $urandom_range(longest, shortest)));
      end
      settle("held multi-cell packets");
      for (int i = 0; i < count; i++) begin
        for (int q = 0; q < QUEUES; q++) if (group[q]) scheduler.add(q);
      end
      send_random(400, 32'hffff0000, 64, 256);
      settle("held queues drained under ingress load");
      scheduler.hold = '0;
      settle("held queue leftovers");
    end

    // Column 6 of each bank, read from two held queues
    for (int round = 0; round < 4; round++) column_pair_case(round % 2, 6, 32'h3 << (2 * round + 24));
    $display("STALLS ingress pauses with a beat offered %0d (longest %0d cycles), beats with two ends %0d",
             ingress_pauses, longest_ingress_stall, source.two_end_beats);
    end_checks();
    $display("CHECKED stalls: offers held and changed while not ready, no beat lost or repeated, reports once each in order");
  endtask

  // One whole cell of each queue not skipped, a beat each. With every such queue at one
  // offset of a cell of one bank, the beats write the same columns of the same banks in
  // every cycle, which keeps those macros' deferred writes full and refuses their reads
  // for the whole burst, once the first two reads have been granted.
  function automatic pb_stream cell_burst(bit [31:0] skip);
    pb_stream stream;
    stream = new();
    for (int q = 0; q < QUEUES; q++) begin
      if (skip[q]) continue;
      stream.whole_packet(make_packet(q, 128));
      stream.close();
    end
    return stream;
  endfunction

  // Requests on consecutive beats of a stream, from its fifth beat on
  function automatic void request_in_stream(pb_stream stream, int queues [$]);
    foreach (queues[i]) begin
      stream.beats[4 + i].has_request = 1;
      stream.beats[4 + i].request_queue = queues[i];
    end
  endfunction

  // A cell whose column 2 read is refused while its head moves on. Its free must wait
  // for that read, because the burst takes the lowest free cell of bank 0 in every beat
  // and would write the cell again at once. The head queue's packet starts at offset 2
  // of cell 0 and ends at offset 2 of a bank 1 cell, so only column 2 holds the free.
  // Two leading requests for whole cells of bank 0 come first, because the first two
  // reads into a column with writes in every cycle are still granted.
  task automatic early_free_case();
    int head_queue;
    int leaders [2];
    pb_packet leading [2];
    pb_packet opener;
    pb_packet crossing;
    pb_stream stream;
    head_queue = 0;
    leaders = '{2, 4};
    scheduler.hold = '1;

    // Head at offset 2 of its first cell, leaders with a whole cell each
    opener = send(head_queue, 32);
    foreach (leaders[i]) leading[i] = send(leaders[i], 128);
    settle("early free: first packets");
    scheduler.add(head_queue);
    settle("early free: head at offset 2");
    pb_log::check(opener.state == PACKET_SENT, $sformatf("%s not sent", opener.describe()));

    for (int q = 0; q < QUEUES; q++) if (q != head_queue) place_tail(q, 1, 3);
    crossing = send(head_queue, 16 * 9);
    settle("early free: tails at offset 3 of bank 1");
    pb_log::check(crossing.state == PACKET_STORED, $sformatf("%s not stored", crossing.describe()));

    // Each beat closes a cell of bank 1 and writes columns 0 to 2 of a new cell of bank 0
    stream = cell_burst(32'h1 << head_queue);
    request_in_stream(stream, '{leaders[0], leaders[1], head_queue});
    push_stream(stream);
    settle("early free: burst with refused reads");
    foreach (leading[i]) pb_log::check(leading[i].state == PACKET_SENT, $sformatf("%s not sent", leading[i].describe()));
    pb_log::check(crossing.state == PACKET_SENT, $sformatf("%s not sent", crossing.describe()));
    $display("REFUSED_READS packet crossing out of cell 0 requested at edge %0d under a bank 0 burst, sent at edge %0d",
             crossing.request_edge, crossing.egress_edge);
    scheduler.hold = '0;
    settle("early free: drain");
  endtask

  // Reads piled up in the column request FIFOs up to the seventh entry, written from the
  // second cell of a step. Every tail sits at offset 0 of a cell of bank 0, so the burst
  // writes all eight columns of bank 0 in every cycle. Once the two leading whole cells
  // are read, every read of bank 0 is refused, and the next four requests push two, two,
  // one and two reads into every column, the pairs from a head cell and the cell after it.
  // A fifth request then waits in the link stage with other cells on the FIFO inputs.
  task automatic full_request_fifo_case();
    int leaders [2];
    int steps [5];
    int lengths [5];
    int order [$];
    bit [31:0] skip;
    pb_packet packets [$];
    pb_stream stream;
    leaders = '{6, 8};
    steps = '{10, 12, 14, 16, 18};
    lengths = '{256, 256, 128, 256, 256};

    // Every tail at offset 0 of bank 0, with nothing left stored
    scheduler.hold = '0;
    for (int q = 0; q < QUEUES; q++) place_tail(q, 0, 0);
    settle("request FIFO: tails at offset 0 of bank 0");

    scheduler.hold = '1;
    skip = '0;
    foreach (leaders[i]) begin
      packets.push_back(send(leaders[i], 128));
      order.push_back(leaders[i]);
      skip[leaders[i]] = 1;
    end
    foreach (steps[i]) begin
      packets.push_back(send(steps[i], lengths[i]));
      order.push_back(steps[i]);
      skip[steps[i]] = 1;
    end
    settle("request FIFO: packets stored");

    stream = cell_burst(skip);
    request_in_stream(stream, order);
    push_stream(stream);
    settle("request FIFO: burst with refused reads");
    foreach (packets[i]) pb_log::check(packets[i].state == PACKET_SENT, $sformatf("%s not sent", packets[i].describe()));
    $display("REFUSED_READS requests for queues %0d to %0d taken from edge %0d under a bank 0 burst, last packet sent at edge %0d",
             order[0], order[$], packets[0].request_edge, packets[$].egress_edge);
    scheduler.hold = '0;
    settle("request FIFO: drain");
  endtask

  function automatic string edge_list(longint edges [$]);
    string text;
    if (edges.size() == 0) return "none";
    text = $sformatf("%0d", edges[0]);
    for (int i = 1; i < edges.size(); i++) text = {text, $sformatf(", %0d", edges[i])};
    return text;
  endfunction

  // Reads of one data memory in every cycle while a beat writes it from both parts. Both
  // writes are deferred, the reads go on for three cycles, and the writes land in the
  // fourth and fifth cycle, when the younger entry is two and then three cycles old. The
  // packets read are whole cells of bank 0, one a cycle, and the beat ends a packet at
  // offset 6 of a cell of bank 0 and starts and ends another at offset 6 of another cell
  // of bank 0. Egress sends the chunks it has, so the first refused read of column 6
  // cuts a beat short after chunk 5, and the second one, in the next cycle, leaves the
  // cycle after that without a beat.
  task automatic two_write_deadline_case();
    int ender;
    int single;
    int readers [$];
    pb_packet sent [$];
    pb_packet first;
    pb_packet second;
    pb_stream stream;
    longint start;
    longint short_edges [$];
    longint idle_edges [$];
    ender = 20;
    single = 21;
    for (int q = 0; q < QUEUES; q++) if (q != ender && q != single) readers.push_back(q);

    // Tails for the beat and for the whole cells of bank 0
    scheduler.hold = '0;
    place_tail(ender, 0, 5);
    place_tail(single, 0, 6);
    foreach (readers[i]) place_tail(readers[i], 0, 0);
    settle("two writes: tails placed");

    scheduler.hold = '1;
    foreach (readers[i]) sent.push_back(send(readers[i], 128));
    settle("two writes: whole cells stored");

    // The ender's first chunk lands long before the reads begin
    first = make_packet(ender, 32);
    second = make_packet(single, 16);
    stream = new();
    stream.on_start(first);
    stream.packet_chunk(first, 0, 1, 0);
    stream.close();
    stream.packet_chunk(first, 1, 0, 1);
    stream.on_end(first);
    stream.whole_packet(second);
    stream.close();
    start = edge_count + 10;
    stream.beats[1].idle_before = 16;
    foreach (readers[i]) scheduler.add(readers[i], start);
    egress_beat_edges.delete();
    egress_beat_valid.delete();
    egress_record = 1;
    push_stream(stream);
    settle("two writes under back-to-back reads");
    egress_record = 0;
    foreach (sent[i]) pb_log::check(sent[i].state == PACKET_SENT, $sformatf("%s not sent", sent[i].describe()));
    pb_log::check(first.state == PACKET_STORED && second.state == PACKET_STORED, "packets of the two-write beat not stored");

    // Short beats before the last one, and cycles without a beat
    foreach (egress_beat_edges[i]) begin
      if (i > 0) begin
        for (longint e = egress_beat_edges[i - 1] + 1; e < egress_beat_edges[i]; e++) idle_edges.push_back(e);
      end
      if (i + 1 < egress_beat_edges.size() && egress_beat_valid[i] != 8'hff) short_edges.push_back(egress_beat_edges[i]);
    end
    pb_log::check(short_edges.size() == 1 && idle_edges.size() == 1 && idle_edges[0] == short_edges[0] + 1,
                  $sformatf("egress of %0d whole cells has short beats at edges %s and no beat at edges %s, meant one short beat and no beat in the cycle after it",
                            sent.size(), edge_list(short_edges), edge_list(idle_edges)));
    $display("REFUSED_READS two writes of one beat into column 6 of bank 0: %0d whole cells sent in %0d beats from edge %0d, short beat at edge %s, no beat at edge %s",
             sent.size(), egress_beat_edges.size(), egress_beat_edges[0], edge_list(short_edges), edge_list(idle_edges));
    scheduler.hold = '0;
    settle("two writes: drain");
  endtask

  // Test: reads refused by writes of the same data memory
  task automatic test_refused_reads();
    early_free_case();
    full_request_fifo_case();
    two_write_deadline_case();
    end_checks();
    $display("CHECKED refused_reads: frees wait for refused reads, request FIFOs full from a second cell, two writes of a beat land back to back");
  endtask

  // Test: the allocator's search for the highest free cell of the other half
  // From reset with every queue held, bank 1 hands out rows 16 to 127 of its lower half,
  // then the upper half from row 127 down once the lower half is used up. The filler
  // queue closes 142 cells of bank 0, each of which takes the next cell of bank 1, so
  // the owner's packet gets row 97 of the upper half and the neighbour row 96. Freeing
  // the owner's packet leaves row 97 free between taken rows, and the next three cells of
  // bank 1 must be rows 95, 97 and 94, three different cells for three queues.
  task automatic test_allocation();
    int filler;
    int owner;
    int neighbour;
    int takers [3];
    int cells;
    int bank0;
    int bank1;
    pb_packet owned;
    pb_packet filled [$];
    filler = 0;
    owner = 2;
    neighbour = 4;
    takers = '{6, 8, 10};
    scheduler.hold = '1;

    // Lower half of bank 1 full, upper half taken from row 127 down to row 98
    cells = 2 * 142 - 1;
    while (cells > 0) begin
      int count;
      count = (cells < 72) ? cells : 72;
      filled.push_back(send(filler, 128 * count));
      cells -= count;
    end
    settle("allocation: filler stored");
    foreach (filled[i]) pb_log::check(filled[i].state == PACKET_STORED, $sformatf("%s not stored", filled[i].describe()));
    read_free(bank0, bank1);
    pb_log::check(bank0 == BANK_CELLS - QUEUES / 2 - 141 && bank1 == BANK_CELLS - QUEUES / 2 - 142,
                  $sformatf("FREE reads %0d/%0d after the filler", bank0, bank1));

    // Row 97 to the owner, row 96 to the neighbour, then row 97 freed again
    owned = send(owner, 256);
    void'(send(neighbour, 128));
    settle("allocation: rows 97 and 96 taken");
    scheduler.add(owner);
    settle("allocation: row 97 freed");
    pb_log::check(owned.state == PACKET_SENT, $sformatf("%s not sent", owned.describe()));

    // Three new cells of bank 1, each then written whole by its queue
    foreach (takers[i]) void'(send(takers[i], 128));
    foreach (takers[i]) void'(send(takers[i], 128));
    settle("allocation: three cells taken and written");
    read_free(bank0, bank1);
    $display("ALLOCATION FREE %0d/%0d with the lower half of bank 1 full and its upper half taken from the top", bank0, bank1);
    end_checks();
    $display("CHECKED allocation: cells of the other half taken from the top, a cell freed between taken ones taken again once");
  endtask

  // Probe one packet of a held queue with admission predicted from the registers
  task automatic probe_admission(int queue_id, int length, output bit admitted);
    int occupancy;
    int bank0;
    int bank1;
    bit expected;
    pb_packet packet;
    apb_read(occupy_address(queue_id), occupancy);
    read_free(bank0, bank1);
    expected = occupancy < model.limit[queue_id] && bank0 >= BANK_RESERVE && bank1 >= BANK_RESERVE;
    packet = send(queue_id, length);
    settle("admission probe");
    admitted = packet.state != PACKET_DROPPED;
    pb_log::check(admitted == expected,
                  $sformatf("%s admitted %0d with OCCUPY %0d, LIMIT %0d, FREE %0d/%0d", packet.describe(), admitted,
                            occupancy, model.limit[queue_id], bank0, bank1));
  endtask

  // Store one packet on a held queue and measure the free cells it took in each bank
  task automatic store_measured(int queue_id, int length, inout int free_cells [2], output int taken [2]);
    pb_packet packet;
    int bank0;
    int bank1;
    packet = send(queue_id, length);
    settle("measured packet");
    pb_log::check(packet.state == PACKET_STORED, $sformatf("%s not stored", packet.describe()));
    read_free(bank0, bank1);
    taken[0] = free_cells[0] - bank0;
    taken[1] = free_cells[1] - bank1;
    free_cells[0] = bank0;
    free_cells[1] = bank1;
  endtask

  // Bank that one full-cell packet took its new cell from, or -1
  function automatic int single_bank(int taken [2]);
    if (taken[0] == 1 && taken[1] == 0) return 0;
    if (taken[0] == 0 && taken[1] == 1) return 1;
    return -1;
  endfunction

  // Every queue closes an even number of cells, so that each tail is back in its first bank
  task automatic even_out_tails();
    for (int q = 0; q < QUEUES; q++) begin
      if (model.closed_cells(q) % 2 == 1) void'(send(q, 16 * (CELL_CHUNKS - model.tail_offset(q))));
    end
    settle("tails evened out");
  endtask

  // The longest packet right behind a beat that takes two cells of a bank at 41 free cells.
  // The beat ends a packet of queue A and carries a whole packet of queue B, and each part
  // closes a cell whose successor comes from that bank. Every queue but the long packet's
  // own is held to bring the bank down.
  task automatic reserve_in_flight_case();
    int queue_a;
    int queue_b;
    int queue_long;
    int bank;
    int other;
    int free_cells [2];
    int taken [2];
    int next_bank [QUEUES];
    int fillers [$];
    int count;
    int longest_stall;
    int pauses_before;
    pb_packet ender;
    pb_packet whole;
    pb_packet big;
    longint big_beats;
    big_beats = longint'(MAX_PACKET_CHUNKS) / longint'(CHUNKS);
    queue_a = 24;
    queue_b = 25;
    queue_long = 26;
    for (int q = 0; q < QUEUES; q++) begin
      next_bank[q] = -1;
      if (q != queue_a && q != queue_b && q != queue_long) fillers.push_back(q);
    end
    scheduler.hold = ~(32'h1 << queue_long);
    read_free(free_cells[0], free_cells[1]);

    // Queue A at offset 4 of a cell in the chosen bank
    store_measured(queue_a, 128, free_cells, taken);
    bank = single_bank(taken);
    if (bank < 0) begin
      abort_run($sformatf("a full cell on queue %0d took %0d/%0d free cells", queue_a, taken[0], taken[1]));
      return;
    end
    other = 1 - bank;
    store_measured(queue_a, 64, free_cells, taken);

    // Queue B at offset 4 of a cell in the other bank
    for (int i = 0; i < 3 && single_bank(taken) != other; i++) store_measured(queue_b, 128, free_cells, taken);
    if (single_bank(taken) != other) begin
      abort_run($sformatf("queue %0d never took a cell of bank %0d", queue_b, other));
      return;
    end
    store_measured(queue_b, 64, free_cells, taken);

    // Both banks down evenly with 8-cell packets, then the chosen bank one cell at a time
    count = (free_cells[bank] - 49) / 4;
    for (int i = 0; i < count; i++) void'(send(fillers[i % fillers.size()], 1024));
    settle("free cells brought down");
    read_free(free_cells[0], free_cells[1]);
    foreach (fillers[i]) begin
      if (free_cells[bank] <= 41) break;
      store_measured(fillers[i], 128, free_cells, taken);
      next_bank[fillers[i]] = 1 - single_bank(taken);
      if (next_bank[fillers[i]] == bank) store_measured(fillers[i], 128, free_cells, taken);
    end
    pb_log::check(free_cells[bank] == 41 && free_cells[other] >= 41,
                  $sformatf("FREE reads %0d/%0d, meant 41 in bank %0d", free_cells[0], free_cells[1], bank));
    $display("LIMITS FREE %0d/%0d before the two-cell beat into bank %0d", free_cells[0], free_cells[1], bank);

    // Queue A's 12 chunks close its cell in one beat and the next cell in the beat that
    // also carries queue B's four chunks, and the long packet starts in the beat after
    pauses_before = ingress_pauses;
    longest_ingress_stall = 0;
    ender = send(queue_a, 192);
    whole = send(queue_b, 64);
    big = send(queue_long, MAX_PACKET_BYTES);
    settle("longest packet behind a two-cell beat");
    wait_cycles(int'(RELEASE_CYCLES));
    longest_stall = longest_ingress_stall;
    $display("LIMITS 9216-byte packet behind a two-cell beat %s, %0d ingress pauses, longest %0d cycles",
             (big.state == PACKET_SENT) ? "stored and sent" : "dropped", ingress_pauses - pauses_before, longest_stall);
    pb_log::check(ender.state == PACKET_STORED && whole.state == PACKET_STORED, "packets of the two-cell beat not stored");
    pb_log::check(big.state == PACKET_SENT || big.state == PACKET_DROPPED, $sformatf("%s neither sent nor dropped", big.describe()));
    pb_log::check(big.end_edge - big.start_edge <= 2 * big_beats,
                  $sformatf("%s took %0d cycles to enter", big.describe(), big.end_edge - big.start_edge + 1));
    taken[bank] = free_cells[bank];
    taken[other] = free_cells[other];
    read_free(free_cells[0], free_cells[1]);
    pb_log::check(taken[bank] - free_cells[bank] == 2 && taken[other] - free_cells[other] == 1,
                  $sformatf("queues %0d and %0d took %0d/%0d cells, meant two of bank %0d and one of bank %0d", queue_a, queue_b,
                            taken[0] - free_cells[0], taken[1] - free_cells[1], bank, other));
    check_errors("after the longest packet behind a two-cell beat");

    // Back to 240 free cells in each bank
    drain("two-cell beat drain");
    even_out_tails();
    drain("tails drain");
    wait_cycles(int'(RELEASE_CYCLES));
    read_free(free_cells[0], free_cells[1]);
    pb_log::check(free_cells[0] == BANK_CELLS - QUEUES / 2 && free_cells[1] == BANK_CELLS - QUEUES / 2,
                  $sformatf("FREE reads %0d/%0d after draining", free_cells[0], free_cells[1]));
  endtask

  // Test: limits, drops and the free-cell reserve
  task automatic test_limits();
    bit admitted;
    int drops_seen;
    int bank0;
    int bank1;
    int admitted_count;
    pb_packet big;
    pb_stream stream;
    pb_packet early;

    reserve_in_flight_case();

    // A queue at its limit, one packet at a time
    set_limit(5, 4);
    scheduler.hold = 32'h1 << 5;
    admitted_count = 0;
    for (int i = 0; i < 10; i++) begin
      probe_admission(5, 100 + i, admitted);
      admitted_count += admitted;
    end
    pb_log::check(model.drops[5] > 0, "no drops on queue 5 at LIMIT 4");
    apb_expect(drops_address(5), model.expected_drops(5), "DROPS[5]");
    $display("LIMITS queue 5 at LIMIT 4: %0d admitted, %0d dropped", admitted_count, model.drops[5]);

    // The same queue hit by a burst
    for (int i = 0; i < 20; i++) void'(send(5, 60 + i));
    settle("queue 5 burst at its limit");
    apb_expect(drops_address(5), model.expected_drops(5), "DROPS[5] after a burst");
    drain("queue 5 drain");
    apb_expect(occupy_address(5), 1, "OCCUPY[5] drained");

    // A limit of 0 drops every packet
    set_limit(5, 0);
    drops_seen = model.drops[5];
    for (int i = 0; i < 6; i++) void'(send(5, 30 + 100 * i));
    settle("queue 5 at LIMIT 0");
    pb_log::check(model.drops[5] == drops_seen + 6, "LIMIT 0 did not drop every packet");
    apb_expect(drops_address(5), model.expected_drops(5), "DROPS[5] at LIMIT 0");
    apb_write(drops_address(5), 0);
    model.clear_drops(5);
    apb_expect(drops_address(5), 0, "DROPS[5] after a write");
    set_limit(5, DEFAULT_LIMIT);

    // Requests that find nothing: an empty queue, and a packet still coming in
    clear_errors();
    scheduler.add(20);
    settle("request of an empty queue");
    pb_log::check(model.error_bits == ERROR_EMPTY, "request of an empty queue not ignored by the model");
    check_errors("after a request of an empty queue");
    clear_errors();

    // Every queue requested while it holds nothing, one at a time and then one a cycle
    for (int q = 0; q < QUEUES; q++) begin
      scheduler.add(q);
      settle($sformatf("request of empty queue %0d", q));
      check_errors($sformatf("after a request of empty queue %0d", q));
      clear_errors();
    end
    for (int q = 0; q < QUEUES; q++) scheduler.add(q);
    settle("requests of every empty queue");
    pb_log::check(model.requested.size() == 0, "a request of an empty queue was taken as a packet");
    check_errors("after requests of every empty queue");
    clear_errors();
    early = make_packet(21, 1000);
    stream = new();
    stream.whole_packet(early);
    stream.close();
    stream.beats[0].has_request = 1;
    stream.beats[0].request_queue = 21;
    push_stream(stream);
    settle("request before the report");
    pb_log::check(early.state == PACKET_SENT, "packet requested early was not sent by a later request");
    check_errors("after a request before the report");
    clear_errors();

    // A held queue filling the memory while another queue drains
    scheduler.hold = 32'h1 << 2;
    drops_seen = model.dropped_count;
    for (int i = 0; i < 1000; i++) void'(send((i % 2 == 0) ? 1 : 2, 128 - (i / 2) % 16));
    settle("queue 2 held, queue 1 drained");
    $display("LIMITS queue 2 held while queue 1 drained: %0d stored on queue 2, %0d dropped (queue 1 %0d, queue 2 %0d), longest ingress pause %0d",
             model.stored[2].size(), model.dropped_count - drops_seen, model.dropped_by_queue[1],
             model.dropped_by_queue[2], longest_ingress_stall);
    pb_log::check(model.dropped_count > drops_seen, "holding queue 2 never reached the free-cell reserve");
    drain("queue 2 drain");

    // Every queue held until the reserve is reached
    scheduler.hold = '1;
    drops_seen = model.dropped_count;
    for (int i = 0; i < 48; i++) void'(send(i % QUEUES, 1518 - i / QUEUES));
    settle("all queues held");
    read_free(bank0, bank1);
    $display("LIMITS all queues held: %0d stored, %0d dropped, FREE %0d/%0d", model.stored_count(),
             model.dropped_count - drops_seen, bank0, bank1);
    pb_log::check(model.dropped_count > drops_seen, "no drops with every queue held");
    pb_log::check(bank0 < BANK_RESERVE || bank1 < BANK_RESERVE,
                  $sformatf("drops happened but FREE reads %0d/%0d", bank0, bank1));

    // Free cells back just above the reserve, then the longest packet
    while (bank0 < BANK_RESERVE || bank1 < BANK_RESERVE) begin
      if (model.stored_order.size() == 0) begin
        abort_run("no stored packet left to free cells with");
        return;
      end
      scheduler.add(model.stored_order[0].queue_id);
      wait_idle("free one packet");
      wait_cycles(int'(RELEASE_CYCLES));
      read_free(bank0, bank1);
    end
    $display("LIMITS FREE %0d/%0d before a 9216-byte packet", bank0, bank1);
    big = make_packet(22, MAX_PACKET_BYTES);
    probe_admission_packet(big, admitted);
    pb_log::check(admitted, "9216-byte packet not admitted above the reserve");
    for (int i = 0; i < 8; i++) void'(send(23 + i, 1518));
    settle("packets after the longest one");
    read_free(bank0, bank1);
    $display("LIMITS FREE %0d/%0d after it", bank0, bank1);
    drain("reserve drain");
    pb_log::check(big.state == PACKET_SENT, "9216-byte packet not sent");
    end_checks();
    $display("CHECKED limits: LIMIT and LIMIT 0 drops with DROPS, free-cell reserve, 9216 bytes above it, ignored requests");
  endtask

  task automatic probe_admission_packet(pb_packet packet, output bit admitted);
    int occupancy;
    int bank0;
    int bank1;
    bit expected;
    apb_read(occupy_address(packet.queue_id), occupancy);
    read_free(bank0, bank1);
    expected = occupancy < model.limit[packet.queue_id] && bank0 >= BANK_RESERVE && bank1 >= BANK_RESERVE;
    source.packets.push_back(packet);
    settle("admission probe");
    admitted = packet.state != PACKET_DROPPED;
    pb_log::check(admitted == expected,
                  $sformatf("%s admitted %0d with OCCUPY %0d, FREE %0d/%0d", packet.describe(), admitted,
                            occupancy, bank0, bank1));
  endtask

  // Normal traffic after each malformed case, then the ERROR bits
  task automatic malformed_case(string name, pb_stream stream, int dont_care = 0);
    int value;
    push_stream(stream);
    send_random(30, '1, 1, 600);
    settle(name);
    apb_read(ADDRESS_ERROR, value);
    pb_log::check((value & ~dont_care) == (model.error_bits & ~dont_care),
                  $sformatf("ERROR after %s read 0x%x, expected 0x%x", name, value, model.error_bits));
    $display("MALFORMED %s: ERROR 0x%0x, expected 0x%0x", name, value, model.error_bits);
    clear_errors();
  endtask

  // Test: malformed ingress
  // A refused start never leaves the drop mode's low bit set, so no input can tell a
  // stuck low bit in the refusal's mode apart. tests/formal/placement_drop.sby proves it.
  task automatic test_malformed();
    pb_stream stream;
    pb_packet packet;
    pb_packet other;
    source.noise_marks = 1;
    clear_errors();

    // chunk_valid not a prefix, whole packet then ignored chunks with marks
    stream = new();
    packet = make_packet(10, 70);
    stream.whole_packet(packet);
    stream.hole();
    stream.chunk(random_chunk(), 1, 1, 5);
    stream.chunk(random_chunk(), 0, 1, 3);
    stream.error(ERROR_FORMAT);
    malformed_case("chunk_valid not a prefix after a packet", stream);

    // chunk_valid not a prefix inside a packet, with an end on the chunk after the hole
    stream = new();
    packet = make_packet(11, 200);
    stream.on_start(packet);
    for (int i = 0; i < 10; i++) stream.packet_chunk(packet, i, i == 0, 0);
    stream.hole();
    stream.chunk(random_chunk(), 0, 1, 7);
    stream.error(ERROR_FORMAT);
    stream.close();
    for (int i = 10; i < 13; i++) stream.packet_chunk(packet, i, 0, i == 12);
    stream.on_end(packet);
    malformed_case("chunk_valid not a prefix inside a packet", stream);

    // A chunk outside a packet, alone and ahead of a start
    stream = new();
    stream.chunk(random_chunk(), 0, 1, 9);
    stream.error(ERROR_FORMAT);
    stream.close();
    packet = make_packet(12, 40);
    stream.chunk(random_chunk(), 0, 0, 0);
    stream.chunk(random_chunk(), 0, 0, 0);
    stream.error(ERROR_FORMAT);
    stream.whole_packet(packet);
    stream.close();
    packet = make_packet(12, 33);
    stream.whole_packet(packet);
    stream.chunk(random_chunk(), 0, 0, 0);
    stream.error(ERROR_FORMAT);
    malformed_case("chunk outside a packet", stream);

    // A second start in one beat, after a whole packet and after a started one
    stream = new();
    packet = make_packet(13, 20);
    stream.whole_packet(packet);
    for (int i = 0; i < 4; i++) stream.chunk(random_chunk(), i == 0, i == 3, 4);
    stream.error(ERROR_FORMAT);
    stream.close();
    packet = make_packet(14, 140);
    other = make_packet(15, 100);
    stream.on_start(packet);
    for (int i = 0; i < 9; i++) stream.packet_chunk(packet, i, i == 0, i == 8);
    stream.on_end(packet);
    stream.on_start(other);
    for (int i = 0; i < 3; i++) stream.packet_chunk(other, i, i == 0, 0);
    for (int i = 0; i < 4; i++) stream.chunk(random_chunk(), i == 0, i == 3, 2);
    stream.error(ERROR_FORMAT);
    for (int i = 3; i < 7; i++) stream.packet_chunk(other, i, 0, i == 6);
    stream.on_end(other);
    malformed_case("second start in one beat", stream);

    // A start inside a packet, with a queue that must not be read
    stream = new();
    packet = make_packet(16, 180);
    stream.on_start(packet);
    for (int i = 0; i < 12; i++) stream.packet_chunk(packet, i, i == 0 || i == 10, i == 11);
    stream.on_end(packet);
    stream.error(ERROR_FORMAT);
    stream.last_beat.queue_id = 5'd29;
    malformed_case("start inside a packet", stream);

    // 577 chunks with an end: cut to 9216 bytes, the next packet in the same beat
    stream = new();
    packet = make_packet(18, MAX_PACKET_BYTES);
    other = make_packet(19, 50);
    stream.on_start(packet);
    for (int i = 0; i < 577; i++) begin
      stream.chunk(chunk_data(packet.data_id, i), i == 0, i == 576, 4);
      if (i == MAX_PACKET_CHUNKS - 1) stream.on_end(packet);
    end
    stream.error(ERROR_LENGTH);
    stream.whole_packet(other);
    malformed_case("577 chunks", stream);

    // 590 chunks without an end, cut, discarding up to the next start
    stream = new();
    packet = make_packet(20, MAX_PACKET_BYTES);
    other = make_packet(21, 30);
    stream.on_start(packet);
    for (int i = 0; i < 590; i++) begin
      stream.chunk(chunk_data(packet.data_id, i), i == 0, 0, 0);
      if (i == MAX_PACKET_CHUNKS - 1) stream.on_end(packet);
    end
    stream.error(ERROR_LENGTH);
    stream.whole_packet(other);
    malformed_case("590 chunks without an end", stream, ERROR_FORMAT);

    // A valid beat without chunks inside a packet is ignored
    stream = new();
    packet = make_packet(22, 320);
    stream.on_start(packet);
    for (int i = 0; i < 8; i++) stream.packet_chunk(packet, i, i == 0, 0);
    stream.close();
    stream.beats.push_back(empty_beat());
    for (int i = 8; i < 20; i++) stream.packet_chunk(packet, i, 0, i == 19);
    stream.on_end(packet);
    malformed_case("valid beat without chunks", stream);

    send_random(400, '1, 1, 1518);
    settle("traffic after malformed input");
    end_checks();
    $display("CHECKED malformed: every case of the table with its ERROR bit, then normal traffic");
  endtask

  function automatic pb_beat empty_beat();
    pb_beat beat;
    beat = new();
    beat.scripted = 1;
    return beat;
  endfunction

  // Test: core reset in mid-traffic
  task automatic test_core_reset();
    pb_apb_command cut;
    longint cut_edge;
    int target_address;
    pb_packet fresh;
    int expected_limit;
    bit cut_before_reset;
    longint offsets_ps [$];
    int hold_edges;

    set_limit(5, 77);
    set_limit(20, 0);
    scheduler.automatic_mode = 1;
    send_random(1200, '1, 64, 1518);
    wait_cycles(1500);
    pb_log::check(model.drops[20] > 0, "queue 20 at LIMIT 0 saw no drops before the reset");

    // An APB read in flight when rst_n falls. The address goes through a
    // variable, because Verilator passes a function call in a constructor's
    // arguments as 0.
    target_address = limit_address(5);
    cut = new(0, target_address, 0);
    apb_commands.push_back(cut);
    while (!cut.in_access) @(negedge clk);
    wait_cycles(3);
    cut_edge = edge_count;
    cut_before_reset = cut.done || apb_state == APB_COMPLETE;
    pb_log::check(egress_valid || model.requested.size() > 0 || scoreboard.current != null, "no egress in progress at the reset");
    offer_in_reset = 1;
    apply_core_reset(5);
    $display("CORE_RESET rst_n low at edge %0d with %0d packets lost", reset_edge, model.lost_count);

    // A packet and a request waiting for the first cycle with the readies high
    fresh = send(12, 64);
    scheduler.add(3);
    while (last_ingress_back_edge < cut_edge || last_dequeue_back_edge < cut_edge) begin
      if (edge_count > cut_edge + 200) begin
        abort_run("readies never came back after the core reset");
        return;
      end
      @(negedge clk);
    end
    offer_in_reset = 0;
    $display("CORE_RESET readies back at edges %0d and %0d, %0d and %0d edges after release",
             last_ingress_back_edge, last_dequeue_back_edge, last_ingress_back_edge - release_edge,
             last_dequeue_back_edge - release_edge);
    $display("CORE_RESET %0d beats and %0d requests taken while the reset took hold, all to be lost",
             doomed_beats_taken, doomed_requests_taken);
    wait_cycles(2);
    pb_log::check(fresh.start_edge == last_ingress_back_edge + 1,
                  $sformatf("ingress beat taken at edge %0d, ready high from edge %0d", fresh.start_edge, last_ingress_back_edge));
    pb_log::check(scheduler.explicit_take_edge == last_dequeue_back_edge + 1,
                  $sformatf("request taken at edge %0d, ready high from edge %0d", scheduler.explicit_take_edge,
                            last_dequeue_back_edge));
    while (!cut.done) @(negedge clk);
    expected_limit = cut_before_reset ? 77 : DEFAULT_LIMIT;
    pb_log::check(!cut.error && cut.read_data == expected_limit,
                  $sformatf("APB read cut by the core reset returned 0x%0x, pslverr %0d, expected %0d", cut.read_data,
                            cut.error, expected_limit));
    settle("first packet after the reset");
    pb_log::check(fresh.state == PACKET_SENT, "first packet after the reset not sent");
    pb_log::check(model.error_bits == ERROR_EMPTY, "request in the first cycle was not for an empty queue");

    // Registers at reset values
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after the reset");
    apb_expect(ADDRESS_FREE, FREE_AT_RESET, "FREE after the reset");
    check_errors("after the reset");
    for (int q = 0; q < QUEUES; q++) begin
      apb_expect(limit_address(q), DEFAULT_LIMIT, $sformatf("LIMIT[%0d] after the reset", q));
      apb_expect(drops_address(q), 0, $sformatf("DROPS[%0d] after the reset", q));
      apb_expect(occupy_address(q), 1, $sformatf("OCCUPY[%0d] after the reset", q));
    end

    // Accesses answered across a reset, rst_n falling 7 to 12 ns into the access phase
    offsets_ps = '{7000, 8000, 9000, 10000, 11000};
    foreach (offsets_ps[i]) begin
      hold_edges = 3 + i % 3;
      reset_answer_case(0, 'h00c, 0, offsets_ps[i], hold_edges, 1, 0, 0);
      reset_answer_case(1, ADDRESS_FREE, 32'h00550055, offsets_ps[i], hold_edges, 1, 0, 0);

      // LIMIT in the same window, to show which answers were crossing
      set_limit(7, 77);
      reset_answer_case(0, limit_address(7), 0, offsets_ps[i], hold_edges, 0, 77, DEFAULT_LIMIT);
    end

    send_random(500, '1, 16, 1518);
    settle("traffic after the reset");
    end_checks();
    $display("CHECKED core_reset: readies, egress and reports through rst_n, packets lost, reset values, first-cycle transfers, cut APB read, answers across a reset");
  endtask

  // One access with rst_n falling offset_ps after the first pclk edge of its access phase
  // and held low for hold_edges clk edges. If apb_pready rises before the readies are back,
  // the answer was already crossing to pclk and must be the one from before the reset;
  // otherwise the access was held and the reset registers answer it. An address not listed
  // and a write to a read-only register fail either way.
  task automatic reset_answer_case(bit write, int address, int data, longint offset_ps, int hold_edges,
                                   bit expect_error, int value_before, int value_after);
    pb_apb_command command;
    longint access_ps;
    longint offset_seen_ps;
    longint answer_ps;
    bit held;
    int expected;
    string what;
    string outcome;

    command = new(write, address, data);
    apb_commands.push_back(command);
    while (!command.in_access) @(negedge clk);
    @(posedge pclk);
    access_ps = longint'($time);

    // rst_n falls at the first falling clk edge at or after the offset
    do @(posedge clk); while (longint'($time) + longint'(period_ns * 500.0) < access_ps + offset_ps);
    apply_core_reset(hold_edges);
    offset_seen_ps = reset_fall_ps - access_ps;
    wait (apb_pready);
    answer_ps = longint'($time) - reset_fall_ps;
    held = reset_edge < 0;
    if (held) outcome = "held over the reset";
    else outcome = "answered across it";
    while (!command.done) @(negedge pclk);
    wait_core_ready();

    what = write ? $sformatf("write of 0x%08x to 0x%03x", data, address) : $sformatf("read of 0x%03x", address);
    what = $sformatf("%s with rst_n low %.2f ns into its access phase for %0d edges", what,
                     real'(offset_seen_ps) / 1000.0, hold_edges);
    $display("CORE_RESET %s: apb_pready %.2f ns after rst_n fell, %s, pslverr %0d, prdata 0x%08x", what,
             real'(answer_ps) / 1000.0, outcome, command.error, command.read_data);
    pb_log::check(offset_seen_ps >= 7000 && offset_seen_ps <= 12000, $sformatf("%s: outside its window of 7 to 12 ns", what));
    pb_log::check(command.error == expect_error, $sformatf("%s completed with pslverr %0d", what, command.error));
    if (!write) begin
      expected = held ? value_after : value_before;
      pb_log::check(command.read_data == expected,
                    $sformatf("%s returned 0x%08x, expected 0x%08x", what, command.read_data, expected));
    end

    // Nothing else changed
    apb_expect(ADDRESS_FREE, FREE_AT_RESET, {"FREE after the ", what});
    apb_expect(ADDRESS_ID, ID_VALUE, {"ID after the ", what});
    check_errors({"after the ", what});
  endtask

  // Test: APB reset in mid-traffic
  task automatic test_apb_reset();
    pb_apb_command cut;
    pb_apb_command first;
    int target_address;
    int judged_before;
    scheduler.automatic_mode = 1;
    send_random(1500, '1, 64, 1518);
    wait_cycles(1000);

    target_address = limit_address(31);
    cut = new(1, target_address, 300);
    apb_commands.push_back(cut);
    while (!cut.in_access) @(negedge pclk);
    first = new(0, target_address, 0);
    apb_reset_request = 3;
    @(negedge pclk);
    apb_commands.push_back(first);
    while (!first.done) @(negedge pclk);
    if (!cut.aborted) $display("APB_RESET the write completed before presetn fell");
    pb_log::check(!first.error && (first.read_data == 300 || first.read_data == DEFAULT_LIMIT),
                  $sformatf("first access after the APB reset read LIMIT[31] 0x%0x, pslverr %0d", first.read_data, first.error));
    if (first.read_data == 300 || first.read_data == DEFAULT_LIMIT) begin
      model.set_limit(31, first.read_data);
      $display("APB_RESET the cut write of LIMIT[31] %s", (first.read_data == 300) ? "took effect" : "was lost");
    end
    set_limit(31, DEFAULT_LIMIT);
    apb_expect(limit_address(31), DEFAULT_LIMIT, "LIMIT[31] after a write");
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after the APB reset");

    // A longer APB reset over a read, so that apb_pready is judged over several edges
    judged_before = apb_reset_judged;
    target_address = limit_address(30);
    cut = new(0, target_address, 0);
    apb_commands.push_back(cut);
    while (!cut.in_access) @(negedge pclk);
    apb_reset_request = 12;
    @(negedge pclk);
    while (apb_reset_left > 0) @(negedge pclk);
    $display("APB_RESET presetn held low for 12 pclk cycles, apb_pready judged at %0d edges",
             apb_reset_judged - judged_before);
    pb_log::check(apb_reset_judged - judged_before >= 8,
                  $sformatf("apb_pready judged at only %0d edges of a 12-cycle APB reset", apb_reset_judged - judged_before));
    apb_expect(limit_address(30), DEFAULT_LIMIT, "LIMIT[30] read after a read cut by the APB reset");
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after the second APB reset");
    pb_log::check(!source.idle(), "traffic ended before the APB reset was over");
    settle("traffic through the APB reset");
    end_checks();
    $display("CHECKED apb_reset: core traffic through presetn, pready low in reset, first access after it");
  endtask

  // Test: every register
  task automatic test_registers();
    int value;
    int unmapped [$];
    int bank0;
    int bank1;
    pb_packet held [$];
    int counted [$];

    // Reset values
    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_expect('h003, ID_VALUE, "ID at byte address 3");
    apb_expect(ADDRESS_ERROR, 0, "ERROR");
    apb_expect(ADDRESS_FREE, FREE_AT_RESET, "FREE");
    for (int q = 0; q < QUEUES; q++) begin
      apb_expect(limit_address(q), DEFAULT_LIMIT, $sformatf("LIMIT[%0d]", q));
      apb_expect(occupy_address(q), 1, $sformatf("OCCUPY[%0d]", q));
      apb_expect(drops_address(q), 0, $sformatf("DROPS[%0d]", q));
    end

    // LIMIT read and write
    set_limit(0, 100);
    set_limit(3, 32'hffffffff);
    set_limit(17, 5);
    set_limit(30, 0);
    apb_write(limit_address(31) + 2, 700);
    model.set_limit(31, 700);
    for (int q = 0; q < QUEUES; q++) apb_expect(limit_address(q), model.limit[q], $sformatf("LIMIT[%0d] after writes", q));
    for (int q = 0; q < QUEUES; q++) set_limit(q, DEFAULT_LIMIT);

    // Unmapped addresses and read-only registers
    unmapped = '{'h00c, 'h010, 'h0fc, 'h180, 'h1fc, 'h280, 'h380, 'h400, 'h800, 'hffc};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1);
      apb_write(unmapped[i], 32'h1, 1);
    end
    apb_write(ADDRESS_ID, 32'h0, 1);
    apb_write(ADDRESS_FREE, 32'h0, 1);
    apb_write(occupy_address(4), 32'h5, 1);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_FREE, FREE_AT_RESET, "FREE after a write");
    apb_expect(occupy_address(4), 1, "OCCUPY[4] after a write");
    for (int q = 0; q < QUEUES; q++) apb_expect(limit_address(q), DEFAULT_LIMIT, $sformatf("LIMIT[%0d] after unmapped writes", q));

    // OCCUPY and FREE following traffic on a held queue
    scheduler.hold = 32'h1 << 4;
    for (int i = 0; i < 10; i++) held.push_back(send(4, 128));
    settle("ten full cells on queue 4");
    apb_read(occupy_address(4), value);
    pb_log::check(value == 10 || value == 11, $sformatf("OCCUPY[4] with ten full cells read %0d", value));
    held.push_back(send(4, 16));
    settle("one more chunk on queue 4");
    apb_expect(occupy_address(4), 11, "OCCUPY[4] with 81 chunks");
    read_free(bank0, bank1);
    pb_log::check(bank0 + bank1 == 2 * BANK_CELLS - (QUEUES - 1) - 11,
                  $sformatf("FREE %0d/%0d with queue 4 holding 11 cells", bank0, bank1));
    for (int i = 0; i < 5; i++) scheduler.add(4);
    wait_idle("five packets of queue 4");
    wait_cycles(int'(RELEASE_CYCLES));
    apb_expect(occupy_address(4), 6, "OCCUPY[4] after five packets left");
    read_free(bank0, bank1);
    pb_log::check(bank0 + bank1 == 2 * BANK_CELLS - (QUEUES - 1) - 6,
                  $sformatf("FREE %0d/%0d with queue 4 holding 6 cells", bank0, bank1));
    drain("queue 4 drain");
    wait_cycles(int'(RELEASE_CYCLES));
    apb_expect(occupy_address(4), 1, "OCCUPY[4] drained");

    // DROPS saturates and clears on a write
    set_limit(9, 0);
    set_limit(10, 0);
    for (int i = 0; i < 65540; i++) void'(send(9, 16));
    for (int i = 0; i < 7; i++) void'(send(10, 16 * i + 1));
    send_random(100, ~((32'h1 << 9) | (32'h1 << 10)), 1, 200);
    settle("DROPS flood");
    apb_expect(drops_address(9), 32'hffff, "DROPS[9] saturated");
    apb_expect(drops_address(10), 7, "DROPS[10]");
    apb_write(drops_address(9), 32'h1234);
    model.clear_drops(9);
    apb_expect(drops_address(9), 0, "DROPS[9] after a write");
    apb_expect(drops_address(10), 7, "DROPS[10] after a write to DROPS[9]");
    set_limit(9, DEFAULT_LIMIT);
    set_limit(10, DEFAULT_LIMIT);

    // A DROPS write clears its own queue only
    counted = '{0, 6, 15, 16, 30, 31};
    foreach (counted[i]) begin
      set_limit(counted[i], 0);
      for (int k = 0; k <= i; k++) void'(send(counted[i], 16 * k + 5));
    end
    settle("drops on six queues");
    for (int q = 0; q < QUEUES; q++) begin
      if (q inside {counted}) continue;
      apb_write(drops_address(q), 32'hffff);
      model.clear_drops(q);
    end
    foreach (counted[i]) begin
      apb_expect(drops_address(counted[i]), i + 1, $sformatf("DROPS[%0d] after writes to other queues", counted[i]));
    end
    foreach (counted[i]) begin
      apb_write(drops_address(counted[i]), 0);
      model.clear_drops(counted[i]);
      foreach (counted[k]) begin
        apb_expect(drops_address(counted[k]), model.expected_drops(counted[k]),
                   $sformatf("DROPS[%0d] after a write to DROPS[%0d]", counted[k], counted[i]));
      end
    end
    foreach (counted[i]) set_limit(counted[i], DEFAULT_LIMIT);

    // ERROR bits set by traffic, cleared by writing ones
    begin
      pb_stream stream;
      pb_packet packet;
      stream = new();
      stream.chunk(random_chunk(), 0, 0, 0);
      stream.error(ERROR_FORMAT);
      stream.close();
      packet = make_packet(11, MAX_PACKET_BYTES);
      stream.on_start(packet);
      for (int i = 0; i < 577; i++) begin
        stream.chunk(chunk_data(packet.data_id, i), i == 0, i == 576, 16);
        if (i == MAX_PACKET_CHUNKS - 1) stream.on_end(packet);
      end
      stream.error(ERROR_LENGTH);
      push_stream(stream);
      scheduler.add(12);
      settle("error sources");
    end
    pb_log::check(model.error_bits == (ERROR_FORMAT | ERROR_LENGTH | ERROR_EMPTY), "model error bits");
    check_errors("with three bits set");
    apb_write(ADDRESS_ERROR, 32'h2);
    model.error_bits &= ~ERROR_LENGTH;
    check_errors("after clearing LENGTH");
    apb_write(ADDRESS_ERROR, 32'hfffffff0);
    check_errors("after writing reserved bits");
    apb_write(ADDRESS_ERROR, 32'h0);
    check_errors("after writing zero");
    apb_write(ADDRESS_ERROR, 32'h5);
    model.error_bits = 0;
    check_errors("after clearing all");
    end_checks();
    $display("CHECKED registers: reset values, LIMIT, OCCUPY and FREE with traffic, DROPS saturation and clear, ERROR W1C, pslverr");
  endtask

  // Test sequence
  initial begin : main
    int seed;
    model = new();
    source = new();
    scheduler = new();
    scoreboard = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    pb_log::test_name = test_name;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    reset_request = 8;
    wait_core_ready();
    while (!presetn) @(negedge pclk);
    $display("RUN %s, clk period %.3f ns, pclk period 10 ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "back_to_back": test_back_to_back();
      "reuse": test_reuse();
      "stalls": test_stalls();
      "refused_reads": test_refused_reads();
      "allocation": test_allocation();
      "limits": test_limits();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      default: pb_log::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

`endif
