// Stimulus, scheduler and egress scoreboard for the packet buffer testbench
`ifndef PB_BENCH_PKG_SV
`define PB_BENCH_PKG_SV
`include "tb/pb_reference_pkg.sv"

package pb_bench_pkg;
  import pb_reference_pkg::*;

  function automatic logic [127:0] random_chunk();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // One ingress beat and the model events that go with taking it
  class pb_beat;
    logic [4:0] queue_id;
    logic [1023:0] data;
    logic [7:0] chunk_valid;
    logic [7:0] start;
    logic [7:0] last;
    logic [31:0] bytes;
    pb_packet starts [$];
    pb_packet ends [$];
    int error_bits;
    bit scripted;
    bit has_request;
    int request_queue;
    int idle_before;

    function new();
      queue_id = 5'($urandom());
      data = '0;
      chunk_valid = '0;
      start = '0;
      last = '0;
      bytes = '0;
      error_bits = 0;
      scripted = 0;
      has_request = 0;
      request_queue = 0;
      idle_before = 0;
    endfunction

    function void put(int slot, logic [127:0] chunk, bit start_mark, bit last_mark, int byte_count);
      chunk_valid[slot] = 1'b1;
      data[slot*128 +: 128] = chunk;
      start[slot] = start_mark;
      last[slot] = last_mark;
      bytes[slot*4 +: 4] = last_mark ? 4'(byte_count - 1) : 4'($urandom());
    endfunction

    function void put_packet_chunk(int slot, pb_packet packet, int index, bit start_mark, bit last_mark);
      put(slot, chunk_data(packet.data_id, index), start_mark, last_mark,
          last_mark ? ((packet.length - 1) % 16) + 1 : 0);
    endfunction

    // Unused slots get random contents, which the slice must ignore
    function void fill_noise(bit marks);
      for (int slot = 0; slot < CHUNKS; slot++) begin
        if (!chunk_valid[slot]) begin
          data[slot*128 +: 128] = random_chunk();
          bytes[slot*4 +: 4] = 4'($urandom());
          if (marks) begin
            start[slot] = 1'($urandom());
            last[slot] = 1'($urandom());
          end
        end else if (!last[slot]) begin
          bytes[slot*4 +: 4] = 4'($urandom());
        end
      end
    endfunction
  endclass

  // Ingress source: scripted beats first, then packets packed back to back
  class pb_source;
    pb_packet packets [$];
    pb_beat scripted [$];
    pb_packet current;
    int current_index;
    pb_beat offer;
    pb_packet next_current;
    int next_index;
    int next_popped;
    bit noise;
    bit noise_marks;
    bit tamper;
    int gap_percent;
    int beats_taken;
    int packets_taken;
    int two_end_beats;

    function new();
      current = null;
      offer = null;
      noise = 1;
      noise_marks = 0;
      tamper = 0;
      gap_percent = 0;
      beats_taken = 0;
      packets_taken = 0;
      two_end_beats = 0;
    endfunction

    function bit idle();
      return offer == null && current == null && packets.size() == 0 && scripted.size() == 0;
    endfunction

    function void core_reset();
      offer = null;
      current = null;
      packets.delete();
      scripted.delete();
    endfunction

    // At most one start a beat, and the next packet may start where the previous one ends
    local function pb_beat pack();
      pb_beat beat;
      pb_packet packet;
      int index;
      int popped;
      int slot;
      bit started;
      if (current == null && packets.size() == 0) return null;
      beat = new();
      packet = current;
      index = current_index;
      popped = 0;
      slot = 0;
      started = 0;
      while (slot < CHUNKS) begin
        if (packet == null) begin
          if (started || popped >= packets.size()) break;
          packet = packets[popped];
          popped++;
          index = 0;
          started = 1;
          beat.queue_id = 5'(packet.queue_id);
          beat.starts.push_back(packet);
        end
        beat.put_packet_chunk(slot, packet, index, index == 0, index == packet.chunks - 1);
        if (index == packet.chunks - 1) begin
          beat.ends.push_back(packet);
          packet = null;
        end
        index++;
        slot++;
      end
      next_current = packet;
      next_index = index;
      next_popped = popped;
      return beat;
    endfunction

    function pb_beat peek();
      if (offer == null) begin
        if (current == null && scripted.size() > 0) begin
          offer = scripted[0];
        end else begin
          offer = pack();
        end
        if (offer != null && noise) offer.fill_noise(noise_marks);
      end
      return offer;
    endfunction

    function bit gap();
      return gap_percent > 0 && $urandom_range(99) < gap_percent;
    endfunction

    // Idle cycles that a scripted beat asks for after the beat ahead of it
    function bit scripted_wait();
      if (offer == null || offer.idle_before == 0) return 0;
      offer.idle_before--;
      return 1;
    endfunction

    function void taken(pb_reference model, longint at_edge);
      foreach (offer.starts[i]) begin
        model.packet_started(offer.starts[i], at_edge);
        packets_taken++;
      end
      foreach (offer.ends[i]) model.packet_ended(offer.ends[i], at_edge);
      if (offer.ends.size() > 1) two_end_beats++;
      model.error_bits |= offer.error_bits;
      if (offer.scripted) begin
        void'(scripted.pop_front());
      end else begin
        current = next_current;
        current_index = next_index;
        repeat (next_popped) void'(packets.pop_front());
      end
      offer = null;
      beats_taken++;
    endfunction
  endclass

  // Scheduler: explicit requests first, then any stored packet of a queue not held
  class pb_scheduler;
    bit automatic_mode;
    bit fifo_order;
    bit tamper;
    bit [31:0] hold;
    int explicit_queue [$];
    longint explicit_not_before [$];
    bit chose_explicit;
    int taken_count;
    longint explicit_take_edge;
    int not_ready_cycles;

    function new();
      not_ready_cycles = 0;
      explicit_take_edge = -1;
      automatic_mode = 1;
      fifo_order = 0;
      tamper = 0;
      hold = '0;
      taken_count = 0;
    endfunction

    function void core_reset();
      explicit_queue.delete();
      explicit_not_before.delete();
    endfunction

    function void add(int queue_id, longint not_before = 0);
      explicit_queue.push_back(queue_id);
      explicit_not_before.push_back(not_before);
    endfunction

    function int choose(pb_reference model, longint take_edge);
      int first;
      chose_explicit = 0;
      if (explicit_queue.size() > 0) begin
        if (explicit_not_before[0] > take_edge) return -1;
        chose_explicit = 1;
        return explicit_queue[0];
      end
      if (!automatic_mode) return -1;
      if (fifo_order) begin
        foreach (model.stored_order[i]) begin
          if (model.stored_order[i].report_edge + REQUEST_GAP > take_edge) break;
          if (!hold[model.stored_order[i].queue_id]) return model.stored_order[i].queue_id;
        end
        return -1;
      end
      first = $urandom_range(QUEUES - 1);
      for (int k = 0; k < QUEUES; k++) begin
        int queue_id;
        queue_id = (first + k) % QUEUES;
        if (!hold[queue_id] && model.requestable(queue_id, take_edge)) return queue_id;
      end
      return -1;
    endfunction

    function void taken(longint at_edge);
      if (chose_explicit) begin
        explicit_take_edge = at_edge;
        void'(explicit_queue.pop_front());
        void'(explicit_not_before.pop_front());
      end
      taken_count++;
    endfunction
  endclass

  // Line-rate figures of one workload phase
  class pb_phase;
    string name;
    longint ingress_edges [$];
    int ingress_bytes [$];
    longint egress_edges [$];
    int egress_bytes [$];

    function new(string name);
      this.name = name;
    endfunction

    // Preamble and gap add 20 bytes a packet, and the first and last eighth are left out
    static function real rate(longint edges [$], int bytes [$], real period_ns);
      int count;
      int first;
      int last;
      real bits;
      count = edges.size();
      first = count / 8;
      last = count - 1 - count / 8;
      if (last - first < 8 || edges[last] == edges[first]) return 0.0;
      bits = 0.0;
      for (int i = first; i < last; i++) bits += real'(bytes[i] + 20) * 8.0;
      return bits / (real'(edges[last] - edges[first]) * period_ns);
    endfunction

    function real ingress_gbps(real period_ns);
      return rate(ingress_edges, ingress_bytes, period_ns);
    endfunction

    function real egress_gbps(real period_ns);
      return rate(egress_edges, egress_bytes, period_ns);
    endfunction
  endclass

  // Egress scoreboard: format, order and payload of every beat
  class pb_egress_checker;
    pb_packet current;
    int current_index;
    int beats;
    int packets;
    int max_latency;
    int latency_samples;
    pb_phase phases [$];

    function new();
      current = null;
      beats = 0;
      packets = 0;
      max_latency = 0;
      latency_samples = 0;
    endfunction

    function void core_reset();
      current = null;
    endfunction

    local function bit chunk_matches(logic [127:0] seen, logic [127:0] expected, int byte_count);
      logic [127:0] mask;
      if (byte_count >= 16) return seen == expected;
      mask = (128'd1 << (8 * byte_count)) - 128'd1;
      if (((seen ^ expected) & mask) == '0) return 1;
      mask = ~((128'd1 << (8 * (16 - byte_count))) - 128'd1);
      return ((seen ^ expected) & mask) == '0;
    endfunction

    function void beat(pb_reference model, longint at_edge, logic [4:0] queue_id, logic [1023:0] data,
                       logic [7:0] chunk_valid, logic [7:0] start, logic [7:0] last, logic [31:0] bytes);
      int starts;
      int continuing_queue;
      beats++;
      model.last_activity_edge = at_edge;
      continuing_queue = (current == null) ? -1 : current.queue_id;

      // Beat format
      pb_log::checks++;
      if (chunk_valid == 8'h00) pb_log::fail("egress_valid with no valid chunk");
      if ((chunk_valid & (chunk_valid + 8'h01)) != 8'h00) begin
        pb_log::fail($sformatf("egress_chunk_valid %b is not a prefix", chunk_valid));
      end
      starts = $countones(start & chunk_valid);
      if (starts > 1) pb_log::fail($sformatf("%0d starts in one egress beat", starts));
      for (int slot = 0; slot < CHUNKS; slot++) begin
        if (!(chunk_valid[slot] && last[slot]) && bytes[slot*4 +: 4] != 4'h0) begin
          pb_log::fail($sformatf("egress_bytes of chunk %0d is %0d outside an end chunk", slot, bytes[slot*4 +: 4]));
        end
      end
      if (starts == 0 && int'(queue_id) != continuing_queue) begin
        pb_log::fail($sformatf("egress_queue %0d in a beat continuing a packet of queue %0d", queue_id, continuing_queue));
      end

      // Chunks against the oldest requested packet
      for (int slot = 0; slot < CHUNKS; slot++) begin
        logic [127:0] expected;
        bit is_last;
        if (!chunk_valid[slot]) break;
        if (start[slot]) begin
          if (current != null) begin
            pb_log::fail($sformatf("egress start in chunk %0d inside %s at chunk %0d", slot, current.describe(), current_index));
            current = null;
          end
          if (model.requested.size() == 0) begin
            pb_log::fail($sformatf("egress packet of queue %0d with no request outstanding", queue_id));
            return;
          end
          current = model.requested.pop_front();
          current_index = 0;
          current.egress_edge = at_edge;
          if (int'(queue_id) != current.queue_id) begin
            pb_log::fail($sformatf("egress_queue %0d, expected %s", queue_id, current.describe()));
          end
          begin
            int latency;
            latency = int'(at_edge - current.request_edge);
            latency_samples++;
            if (latency > max_latency) max_latency = latency;
          end
          if (current.phase > 0 && current.phase <= phases.size()) begin
            phases[current.phase - 1].egress_edges.push_back(at_edge);
            phases[current.phase - 1].egress_bytes.push_back(current.length);
          end
        end
        if (current == null) begin
          pb_log::fail($sformatf("egress chunk %0d outside a packet", slot));
          continue;
        end
        is_last = current_index == current.chunks - 1;
        expected = chunk_data(current.data_id, current_index);
        if (current_index == 0
            && !chunk_matches(data[slot*128 +: 128], expected, is_last ? ((current.length - 1) % 16) + 1 : 16)) begin
          if (model.reidentify(current, data[slot*128 +: 128], is_last ? ((current.length - 1) % 16) + 1 : 16)) begin
            expected = chunk_data(current.data_id, current_index);
          end
        end
        if (!chunk_matches(data[slot*128 +: 128], expected, is_last ? ((current.length - 1) % 16) + 1 : 16)) begin
          pb_log::fail($sformatf("%s chunk %0d data differs", current.describe(), current_index));
        end
        if (last[slot] != is_last) begin
          pb_log::fail($sformatf("%s chunk %0d of %0d has end mark %0d", current.describe(), current_index,
                                 current.chunks, last[slot]));
          if (!last[slot]) begin
            current_index++;
            continue;
          end
        end
        if (last[slot]) begin
          if (int'(bytes[slot*4 +: 4]) != (current.length - 1) % 16) begin
            pb_log::fail($sformatf("%s end chunk has egress_bytes %0d", current.describe(), bytes[slot*4 +: 4]));
          end
          model.packet_sent(current, at_edge);
          packets++;
          current = null;
        end else begin
          current_index++;
        end
      end
    endfunction
  endclass

  // Hand-built beats for the malformed and corner cases
  class pb_stream;
    pb_beat beats [$];
    pb_beat beat;
    pb_beat last_beat;
    int slot;

    function new();
      beat = null;
      last_beat = null;
      slot = 0;
    endfunction

    local function void open();
      if (beat == null) begin
        beat = new();
        beat.scripted = 1;
        slot = 0;
      end
    endfunction

    function void close();
      if (beat != null) begin
        beats.push_back(beat);
        beat = null;
      end
    endfunction

    function void chunk(logic [127:0] data, bit start_mark, bit last_mark, int byte_count);
      open();
      beat.put(slot, data, start_mark, last_mark, byte_count);
      last_beat = beat;
      slot++;
      if (slot == CHUNKS) close();
    endfunction

    // An invalid slot
    function void hole();
      open();
      last_beat = beat;
      slot++;
      if (slot == CHUNKS) close();
    endfunction

    function void packet_chunk(pb_packet packet, int index, bit start_mark, bit last_mark);
      chunk(chunk_data(packet.data_id, index), start_mark, last_mark,
            last_mark ? ((packet.length - 1) % 16) + 1 : 0);
    endfunction

    function void on_start(pb_packet packet);
      open();
      beat.starts.push_back(packet);
      beat.queue_id = 5'(packet.queue_id);
    endfunction

    function void on_end(pb_packet packet);
      last_beat.ends.push_back(packet);
    endfunction

    function void error(int bits);
      last_beat.error_bits |= bits;
    endfunction

    function void whole_packet(pb_packet packet);
      on_start(packet);
      for (int i = 0; i < packet.chunks; i++) packet_chunk(packet, i, i == 0, i == packet.chunks - 1);
      on_end(packet);
    endfunction
  endclass

  // One APB access handed to the bus driver
  class pb_apb_command;
    bit write;
    int address;
    int data;
    bit done;
    bit aborted;
    int read_data;
    bit error;
    bit in_access;

    function new(bit write, int address, int data);
      this.write = write;
      this.address = address;
      this.data = data;
      done = 0;
      aborted = 0;
      read_data = 0;
      error = 0;
      in_access = 0;
    endfunction
  endclass

endpackage

`endif
