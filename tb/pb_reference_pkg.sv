// Reference model of the packet buffer as seen at its ports
`ifndef PB_REFERENCE_PKG_SV
`define PB_REFERENCE_PKG_SV

package pb_reference_pkg;

  localparam int QUEUES = 32;
  localparam int CHUNKS = 8;
  localparam int CELL_CHUNKS = 8;
  localparam int MAX_PACKET_CHUNKS = 576;
  localparam int MAX_PACKET_BYTES = 9216;
  localparam int BANK_CELLS = 256;
  localparam int BANK_RESERVE = 40;
  localparam int DEFAULT_LIMIT = 512;
  localparam int DROPS_MAX = 65535;

  // ERROR bits
  localparam int ERROR_FORMAT = 1;
  localparam int ERROR_LENGTH = 2;
  localparam int ERROR_EMPTY = 4;
  localparam int ERROR_COUNT = 8;

  // A request is made no earlier than this many edges after the report is launched
  localparam longint REQUEST_GAP = 2;

  // Cells of a sent packet may stay held this long before the model stops counting them
  localparam longint RELEASE_CYCLES = 128;

  // Check log shared by the model and the bench
  class pb_log;
    static int errors = 0;
    static int checks = 0;
    static longint edge_now = 0;
    static string test_name = "";

    static function void fail(string message);
      errors++;
      if (errors <= 25) begin
        $display("CHECK FAILED [%s] edge %0d: %s", test_name, edge_now, message);
      end
    endfunction

    static function void check(bit condition, string message);
      checks++;
      if (!condition) begin
        fail(message);
      end
    endfunction
  endclass

  // Payload pattern, a function of the packet and chunk index
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [127:0] chunk_data(int unsigned data_id, int unsigned index);
    logic [63:0] low;
    logic [63:0] high;
    low = mix64({data_id, index} ^ 64'h9e3779b97f4a7c15);
    high = mix64(low ^ 64'h632be59bd9b4e019);
    return {high, low};
  endfunction

  function automatic int chunks_of(int bytes);
    return (bytes + 15) / 16;
  endfunction

  function automatic int cells_of(int chunks);
    return (chunks + CELL_CHUNKS - 1) / CELL_CHUNKS;
  endfunction

  typedef enum int {
    PACKET_NEW,
    PACKET_PENDING,
    PACKET_STORED,
    PACKET_REQUESTED,
    PACKET_SENT,
    PACKET_DROPPED,
    PACKET_LOST
  } packet_state_e;

  // One packet as the slice should store it
  class pb_packet;
    int unsigned id;
    int unsigned data_id;
    int queue_id;
    int length;
    int chunks;
    int phase;
    packet_state_e state;
    bit drop_allowed;
    bit must_drop;
    int queue_cells_at_start;
    int total_cells_at_start;
    longint start_edge;
    longint end_edge;
    longint report_edge;
    longint request_edge;
    longint egress_edge;
    longint sent_edge;

    function new(int unsigned id, int queue_id, int length);
      this.id = id;
      this.data_id = id;
      this.queue_id = queue_id;
      this.length = length;
      this.chunks = chunks_of(length);
      this.phase = 0;
      this.state = PACKET_NEW;
      this.end_edge = -1;
      this.report_edge = -1;
      this.request_edge = -1;
      this.egress_edge = -1;
    endfunction

    function string describe();
      return $sformatf("packet %0d (queue %0d, %0d bytes)", id, queue_id, length);
    endfunction
  endclass

  // Queues, admission bounds, reports, requests and register expectations
  class pb_reference;
    int limit [QUEUES];
    int drops [QUEUES];
    int error_bits;

    pb_packet unreported [$];
    pb_packet stored [QUEUES][$];
    pb_packet stored_order [$];
    pb_packet requested [$];
    pb_packet sent_recently [$];
    pb_packet history [QUEUES][$];
    int reidentified_count;

    // Chunks that may occupy cells (upper) and that must occupy cells (lower)
    int upper_chunks [QUEUES];
    int lower_chunks [QUEUES];

    // Chunks stored since reset, which place the tail inside its cell
    int written_chunks [QUEUES];

    int started_count;
    int reported_count;
    int dropped_count;
    int requested_count;
    int empty_count;
    int sent_count;
    int lost_count;
    int dropped_by_queue [QUEUES];
    longint last_activity_edge;

    function new();
      core_reset();
      started_count = 0;
      reported_count = 0;
      dropped_count = 0;
      requested_count = 0;
      empty_count = 0;
      sent_count = 0;
      lost_count = 0;
      reidentified_count = 0;
    endfunction

    // Everything stored is lost and the registers return to reset values
    function void core_reset();
      foreach (unreported[i]) unreported[i].state = PACKET_LOST;
      foreach (requested[i]) requested[i].state = PACKET_LOST;
      for (int q = 0; q < QUEUES; q++) begin
        foreach (stored[q][i]) stored[q][i].state = PACKET_LOST;
        lost_count += stored[q].size();
        stored[q].delete();
        history[q].delete();
        limit[q] = DEFAULT_LIMIT;
        drops[q] = 0;
        upper_chunks[q] = 0;
        lower_chunks[q] = 0;
        written_chunks[q] = 0;
        dropped_by_queue[q] = 0;
      end
      lost_count += unreported.size() + requested.size();
      unreported.delete();
      stored_order.delete();
      requested.delete();
      sent_recently.delete();
      error_bits = 0;
    endfunction

    // N chunks in a row span at most one cell more than they fill. That cell also covers
    // a new cell taken when the last packet ended on a cell boundary
    function int upper_cells(int queue_id);
      return (upper_chunks[queue_id] == 0) ? 1 : cells_of(upper_chunks[queue_id]) + 1;
    endfunction

    function int lower_cells(int queue_id);
      int cells;
      cells = cells_of(lower_chunks[queue_id]);
      return (cells < 1) ? 1 : cells;
    endfunction

    function int upper_total();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++) total += upper_cells(q);
      return total;
    endfunction

    function int lower_total();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++) total += lower_cells(q);
      return total;
    endfunction

    // Admission is decided when the first chunk is taken
    function void packet_started(pb_packet packet, longint at_edge);
      int queue_id;
      bit free_low;
      queue_id = packet.queue_id;
      packet.queue_cells_at_start = upper_cells(queue_id);
      packet.total_cells_at_start = upper_total();
      free_low = packet.total_cells_at_start > BANK_CELLS - BANK_RESERVE;
      packet.drop_allowed = (limit[queue_id] == 0) || (upper_cells(queue_id) >= limit[queue_id]) || free_low;
      packet.must_drop = (limit[queue_id] == 0) || (lower_cells(queue_id) >= limit[queue_id])
                         || (lower_total() > 2 * (BANK_CELLS - BANK_RESERVE));
      packet.state = PACKET_PENDING;
      packet.start_edge = at_edge;
      upper_chunks[queue_id] += packet.chunks;
      unreported.push_back(packet);
      history[queue_id].push_back(packet);
      if (history[queue_id].size() > 4096) void'(history[queue_id].pop_front());
      started_count++;
      last_activity_edge = at_edge;
    endfunction

    function void packet_ended(pb_packet packet, longint at_edge);
      packet.end_edge = at_edge;
      last_activity_edge = at_edge;
    endfunction

    local function void mark_dropped(pb_packet packet, string reason);
      if (!packet.drop_allowed) begin
        pb_log::fail($sformatf("%s got no report (%s) though at its start its queue held at most %0d cells of limit %0d and at most %0d cells were in use",
                               packet.describe(), reason, packet.queue_cells_at_start, limit[packet.queue_id],
                               packet.total_cells_at_start));
      end
      packet.state = PACKET_DROPPED;
      upper_chunks[packet.queue_id] -= packet.chunks;
      drops[packet.queue_id]++;
      dropped_by_queue[packet.queue_id]++;
      dropped_count++;
    endfunction

    // A report stands for the oldest unreported packet of its queue. Older ones were dropped.
    function void report(int queue_id, int bytes, longint at_edge);
      int match;
      match = -1;
      last_activity_edge = at_edge;
      foreach (unreported[i]) begin
        if (unreported[i].queue_id == queue_id && unreported[i].length == bytes
            && unreported[i].end_edge >= 0 && unreported[i].end_edge < at_edge) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        pb_log::fail($sformatf("report of queue %0d, %0d bytes matches no stored packet", queue_id, bytes));
        return;
      end
      for (int i = 0; i < match; i++) begin
        mark_dropped(unreported[0], "a later packet was reported");
        void'(unreported.pop_front());
      end
      begin
        pb_packet packet;
        packet = unreported.pop_front();
        if (packet.must_drop) begin
          pb_log::fail($sformatf("%s was admitted though its queue held at least %0d cells of limit %0d",
                                 packet.describe(), lower_cells(queue_id), limit[queue_id]));
        end
        packet.state = PACKET_STORED;
        packet.report_edge = at_edge;
        stored[queue_id].push_back(packet);
        stored_order.push_back(packet);
        lower_chunks[queue_id] += packet.chunks;
        written_chunks[queue_id] += packet.chunks;
        reported_count++;
      end
    endfunction

    // Once everything is quiet, whatever has no report was dropped
    function void flush(longint at_edge);
      while (unreported.size() > 0) begin
        if (unreported[0].end_edge < 0) begin
          pb_log::fail($sformatf("%s was never ended at ingress", unreported[0].describe()));
        end
        mark_dropped(unreported[0], "nothing was reported after it");
        void'(unreported.pop_front());
      end
    endfunction

    function bit requestable(int queue_id, longint take_edge);
      if (stored[queue_id].size() == 0) return 0;
      return stored[queue_id][0].report_edge + REQUEST_GAP <= take_edge;
    endfunction

    function int stored_count();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++) total += stored[q].size();
      return total;
    endfunction

    // A request takes the oldest stored packet of its queue, or is ignored
    function pb_packet request(int queue_id, longint take_edge);
      pb_packet packet;
      last_activity_edge = take_edge;
      if (!requestable(queue_id, take_edge)) begin
        error_bits |= ERROR_EMPTY;
        empty_count++;
        return null;
      end
      packet = stored[queue_id].pop_front();
      for (int i = 0; i < stored_order.size(); i++) begin
        if (stored_order[i] == packet) begin
          stored_order.delete(i);
          break;
        end
      end
      packet.state = PACKET_REQUESTED;
      packet.request_edge = take_edge;
      lower_chunks[queue_id] -= packet.chunks;
      requested.push_back(packet);
      requested_count++;
      return packet;
    endfunction

    // Reports carry only queue and length, so among packets of equal length a report
    // can be matched to a dropped packet. The payload at egress then names the real one
    // and the two records trade identities
    function bit reidentify(pb_packet expected, logic [127:0] first_chunk, int byte_count);
      pb_packet other;
      logic [127:0] mask;
      other = null;
      mask = (byte_count >= 16) ? '1 : ((128'd1 << (8 * byte_count)) - 128'd1);
      foreach (history[expected.queue_id][i]) begin
        pb_packet candidate;
        candidate = history[expected.queue_id][i];
        if (candidate != expected && candidate.id > expected.id && candidate.length == expected.length
            && candidate.state != PACKET_SENT && candidate.state != PACKET_LOST
            && ((chunk_data(candidate.data_id, 0) ^ first_chunk) & mask) == '0) begin
          other = candidate;
          break;
        end
      end
      if (other == null) return 0;
      swap_identity(expected, other);
      reidentified_count++;
      if (other.state == PACKET_DROPPED && !other.drop_allowed) begin
        pb_log::fail($sformatf("%s got no report though at its start its queue held at most %0d cells of limit %0d and at most %0d cells were in use",
                               other.describe(), other.queue_cells_at_start, limit[other.queue_id], other.total_cells_at_start));
      end
      if (expected.must_drop) begin
        pb_log::fail($sformatf("%s was admitted though its queue was at its limit", expected.describe()));
      end
      return 1;
    endfunction

    local function void swap_identity(pb_packet first, pb_packet second);
      int unsigned id;
      int unsigned data_id;
      int phase;
      bit drop_allowed;
      bit must_drop;
      int queue_cells;
      int total_cells;
      longint start_edge;
      longint end_edge;
      id = first.id;
      data_id = first.data_id;
      phase = first.phase;
      drop_allowed = first.drop_allowed;
      must_drop = first.must_drop;
      start_edge = first.start_edge;
      end_edge = first.end_edge;
      queue_cells = first.queue_cells_at_start;
      total_cells = first.total_cells_at_start;
      first.id = second.id;
      first.data_id = second.data_id;
      first.phase = second.phase;
      first.drop_allowed = second.drop_allowed;
      first.must_drop = second.must_drop;
      first.start_edge = second.start_edge;
      first.end_edge = second.end_edge;
      first.queue_cells_at_start = second.queue_cells_at_start;
      first.total_cells_at_start = second.total_cells_at_start;
      second.id = id;
      second.data_id = data_id;
      second.phase = phase;
      second.drop_allowed = drop_allowed;
      second.must_drop = must_drop;
      second.start_edge = start_edge;
      second.end_edge = end_edge;
      second.queue_cells_at_start = queue_cells;
      second.total_cells_at_start = total_cells;
    endfunction

    function void packet_sent(pb_packet packet, longint at_edge);
      packet.state = PACKET_SENT;
      packet.sent_edge = at_edge;
      sent_recently.push_back(packet);
      sent_count++;
      last_activity_edge = at_edge;
    endfunction

    function void tick(longint at_edge);
      while (sent_recently.size() > 0 && sent_recently[0].sent_edge + RELEASE_CYCLES < at_edge) begin
        pb_packet packet;
        packet = sent_recently.pop_front();
        upper_chunks[packet.queue_id] -= packet.chunks;
      end
    endfunction

    function void set_limit(int queue_id, int value);
      limit[queue_id] = value & 32'h3ff;
    endfunction

    function void clear_drops(int queue_id);
      drops[queue_id] = 0;
    endfunction

    function int expected_drops(int queue_id);
      return (drops[queue_id] > DROPS_MAX) ? DROPS_MAX : drops[queue_id];
    endfunction

    function int tail_offset(int queue_id);
      return written_chunks[queue_id] % CELL_CHUNKS;
    endfunction

    function int closed_cells(int queue_id);
      return written_chunks[queue_id] / CELL_CHUNKS;
    endfunction

    function bit busy();
      return unreported.size() > 0 || requested.size() > 0;
    endfunction
  endclass

endpackage

`endif
