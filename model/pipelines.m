-- Packer, store and unpacker pipelines, one rule firing per clock cycle

const
  QUEUES: 2;
  BANKS: 2;
  ROWS: 3;
  CELLS: 6;
  CHUNKS: 2;
  MAX_LENGTH: 3;
  SEQUENCES: 3;
  OUTSTANDING: 2;
  IN_FLIGHT: 3;
  RESERVE: 2;
  SPARES: 2;
  REPORT_WAITING: 1;
  REQUEST_DEPTH: 2;
  STREAM_DEPTH: 4;
  FREE_DEPTH: 2;
  READ_AHEAD: 1;

  -- Cycles from stage 3 to the deferred write deadline, the report push and the commit
  DEADLINE: 4;
  REPORT_PUSH: 4;
  COMMIT_DELAY: 5;

  -- Reads and writes of other queues' chunks on data macro {0, 0}: 4 with them, 1 without.
  -- A run with them stops earlier, so each run counts the covers of the other as hit.
  OTHER_TRAFFIC: 1;

  -- Beat shapes, those with a start once for each queue
  BEATS: 5 + 6 * QUEUES;

  -- Nonzero breaks one rule on purpose, for the failure checks in the Makefile
  BROKEN: 0;

type
  queue_t: 0..QUEUES-1;
  request_t: 0..QUEUES;
  bank_t: 0..BANKS-1;
  cell_t: 0..CELLS-1;
  column_t: 0..CHUNKS-1;
  part_t: 0..1;
  slot_t: 0..1;
  record_index_t: 0..1;
  spare_slot_t: 0..SPARES-1;
  index_t: 0..MAX_LENGTH-1;
  length_t: 0..MAX_LENGTH;
  sequence_t: 0..SEQUENCES-1;
  count_t: 0..CHUNKS;

  -- Chunk kinds offered on ingress
  kind_t: enum { NONE, CONTINUE, CONTINUE_END, START, START_END };

  -- Data and marks of one chunk, with the ghost flag that the macro has read it
  chunk_t: record
    queue: queue_t;
    sequence: sequence_t;
    index: index_t;
    last: boolean;
    read: boolean;
  end;

  -- A count of 0 means the cell is still open
  link_t: record
    next: cell_t;
    count: count_t;
    ends: array [column_t] of boolean;
  end;

  tail_t: record
    cell: cell_t;
    offset: column_t;
  end;

  head_t: record
    cell: cell_t;
    offset: column_t;
    next: cell_t;
    next_valid: boolean;
  end;

  owner_kind_t: enum { FREE, SPARE, OWNED };

  owner_t: record
    kind: owner_kind_t;
    queue: queue_t;
  end;

  data_write_t: record
    valid: boolean;
    cell: cell_t;
    chunk: chunk_t;
  end;

  -- Deferred write with its age in cycles since it was deferred
  deferred_t: record
    valid: boolean;
    age: 0..DEADLINE-1;
    cell: cell_t;
    chunk: chunk_t;
  end;

  -- Masked link write: whole word, close fields, end marks
  link_write_t: record
    valid: boolean;
    cell: cell_t;
    whole: boolean;
    close: boolean;
    next: cell_t;
    count: count_t;
    mark: array [column_t] of boolean;
    ends: array [column_t] of boolean;
  end;

  beat_t: record
    valid: boolean;
    kind: array [column_t] of kind_t;
    queue: queue_t;
  end;

  -- One packet's share of a beat after placement
  part_record_t: record
    valid: boolean;
    queue: queue_t;
    admitted: boolean;
    from_lookup: boolean;
    follows: boolean;
    cell: cell_t;
    offset: column_t;
    chunks: count_t;
    sequence: sequence_t;
    index: index_t;
    ends: boolean;
  end;

  tail_update_t: record
    valid: boolean;
    queue: queue_t;
    word: tail_t;
  end;

  close_t: record
    valid: boolean;
    queue: queue_t;
    cell: cell_t;
    next: cell_t;
  end;

  -- Packet ends and cell closes of one executed beat
  beat_events_t: record
    ends: 0..2;
    end_queue: array [part_t] of queue_t;
    closes: array [part_t] of close_t;
  end;

  close_record_t: record
    known: boolean;
    cell: cell_t;
    next: cell_t;
  end;

  free_entry_t: record
    cell: cell_t;
    queue: queue_t;
    outstanding: array [column_t] of 0..REQUEST_DEPTH;
  end;

var
  -- Memories
  data: array [cell_t] of array [column_t] of chunk_t;
  link: array [cell_t] of link_t;
  tail_memory: array [queue_t] of tail_t;
  head_memory: array [queue_t] of head_t;

  -- Data macros {bank, column}: two-slot deferred write rings
  deferred: array [bank_t] of array [column_t] of array [slot_t] of deferred_t;
  deferred_head: array [bank_t] of array [column_t] of slot_t;

  -- Link macros, one a bank here: deferred-write registers
  link_deferred: array [bank_t] of link_write_t;

  -- Allocator
  owner: array [cell_t] of owner_t;
  free_map: array [cell_t] of boolean;
  spare_valid: array [bank_t] of array [spare_slot_t] of boolean;
  spare_cell: array [bank_t] of array [spare_slot_t] of cell_t;

  -- Ingress source
  source_in_packet: boolean;
  source_length: length_t;
  started: array [queue_t] of 0..OUTSTANDING;

  -- Packer stage 2 and its packet in progress
  stage2: beat_t;
  tail_read: tail_t;
  packet_active: boolean;
  packet_queue: queue_t;
  packet_admitted: boolean;
  packet_sequence: sequence_t;
  packet_index: index_t;
  packet_offset: column_t;
  next_sequence: array [queue_t] of sequence_t;

  -- Packer stage 3, the cell of the packet in progress, open-cell counts
  stage3: array [part_t] of part_record_t;
  packet_cell: cell_t;
  open_count: array [queue_t] of count_t;

  -- Tail state writes
  tail_buffer: tail_update_t;
  tail_last: tail_update_t;

  -- Executed beats on their way to the report FIFO and the commit, newest first
  beat_events: array [0..COMMIT_DELAY-1] of beat_events_t;

  -- Report FIFO behind its output register, and reports the scheduler has seen
  report_fill: 0..REPORT_WAITING;
  report_queue: array [0..REPORT_WAITING-1] of queue_t;
  reported: array [queue_t] of 0..OUTSTANDING;

  -- Unpacker: committed counts and the last two closes of each queue, entry 0 the newer
  committed: array [queue_t] of 0..OUTSTANDING;
  close_records: array [queue_t] of array [record_index_t] of close_record_t;

  -- Unpacker U1 (port register), U2 (head read) and U3 (link words)
  u1_valid: boolean;
  u1_queue: queue_t;
  u1_accepted: boolean;
  u2_valid: boolean;
  u2_queue: queue_t;
  u2_from_memory: boolean;
  u2_word: head_t;
  u3_valid: boolean;
  u3_first: boolean;
  u3_queue: queue_t;
  u3_context: head_t;
  u3_length: length_t;
  u3_head_link: link_t;
  u3_next_link: link_t;
  head_last_valid: boolean;
  head_last_queue: queue_t;
  head_last: head_t;
  departures: array [queue_t] of count_t;

  -- Read issue and egress
  request_fill: array [column_t] of 0..REQUEST_DEPTH;
  request_cell: array [column_t] of array [0..REQUEST_DEPTH-1] of cell_t;
  read_in_flight: array [column_t] of boolean;
  read_in_flight_chunk: array [column_t] of chunk_t;
  slot_valid: array [column_t] of boolean;
  slot_chunk: array [column_t] of chunk_t;
  stream_fill: 0..STREAM_DEPTH;
  stream_column: array [0..STREAM_DEPTH-1] of column_t;
  expected_sequence: array [queue_t] of sequence_t;
  expected_index: array [queue_t] of index_t;

  -- Frees waiting for their reads
  free_fill: 0..FREE_DEPTH;
  free_entries: array [0..FREE_DEPTH-1] of free_entry_t;

-- Cells, sequences and free counts

function bank_of(cell: cell_t): bank_t;
begin
  return cell / ROWS;
end;

function row_of(cell: cell_t): 0..ROWS-1;
begin
  return cell % ROWS;
end;

function successor_sequence(sequence: sequence_t): sequence_t;
begin
  if sequence = SEQUENCES - 1 then
    return 0;
  end;
  return sequence + 1;
end;

function bank_free(bank: bank_t): 0..CELLS;
var count: 0..CELLS;
begin
  count := 0;
  for cell: cell_t do
    if bank_of(cell) = bank & free_map[cell] then
      count := count + 1;
    end;
  end;
  for slot: spare_slot_t do
    if spare_valid[bank][slot] then
      count := count + 1;
    end;
  end;
  return count;
end;

function is_start(kind: kind_t): boolean;
begin
  return kind = START | kind = START_END;
end;

function is_end(kind: kind_t): boolean;
begin
  return kind = CONTINUE_END | kind = START_END;
end;

-- Ingress source: well-formed beats, packets of 1 to MAX_LENGTH chunks

-- Chunk kinds of each beat shape, at most one start a beat
function beat_kind(beat: 0..BEATS-1; column: column_t): kind_t;
var shape: 0..10;
begin
  shape := (beat < 5 ? beat : 5 + (beat - 5) % 6);
  switch shape
  case 0: return NONE;
  case 1: return (column = 0 ? CONTINUE : NONE);
  case 2: return CONTINUE;
  case 3: return (column = 0 ? CONTINUE : CONTINUE_END);
  case 4: return (column = 0 ? CONTINUE_END : NONE);
  case 5: return (column = 0 ? CONTINUE_END : START);
  case 6: return (column = 0 ? CONTINUE_END : START_END);
  case 7: return (column = 0 ? START : NONE);
  case 8: return (column = 0 ? START : CONTINUE);
  case 9: return (column = 0 ? START : CONTINUE_END);
  else return (column = 0 ? START_END : NONE);
  end;
end;

function beat_queue(beat: 0..BEATS-1): queue_t;
begin
  return (beat < 5 ? 0 : (beat - 5) / 6);
end;

function source_allows(kind0: kind_t; kind1: kind_t; queue: queue_t): boolean;
var in_packet: boolean;
    length: length_t;
    starts: 0..2;
    kind: kind_t;
begin
  if kind0 = NONE then
    return kind1 = NONE;
  end;
  in_packet := source_in_packet;
  length := source_length;
  starts := 0;
  for column: column_t do
    kind := (column = 0 ? kind0 : kind1);
    if kind != NONE then
      if in_packet then
        if kind != CONTINUE & kind != CONTINUE_END then
          return false;
        end;
      else
        if !is_start(kind) then
          return false;
        end;
        starts := starts + 1;
        length := 0;
      end;
      length := length + 1;
      if length = MAX_LENGTH & !is_end(kind) then
        return false;
      end;
      in_packet := !is_end(kind);
    end;
  end;
  if starts > 1 then
    return false;
  end;
  if starts = 1 & (started[queue] = OUTSTANDING | started[0] + started[1] = IN_FLIGHT) then
    return false;
  end;
  return true;
end;

procedure source_advance(kind0: kind_t; kind1: kind_t; queue: queue_t);
var kind: kind_t;
begin
  for column: column_t do
    kind := (column = 0 ? kind0 : kind1);
    if kind != NONE then
      if is_start(kind) then
        source_length := 0;
        started[queue] := started[queue] + 1;
      end;
      source_length := source_length + 1;
      source_in_packet := !is_end(kind);
      if !source_in_packet then
        source_length := 0;
      end;
    end;
  end;
end;

-- Ownership check at each allocation and free

procedure check_free(cell: cell_t; queue: queue_t);
begin
  if owner[cell].kind != OWNED | owner[cell].queue != queue then
    error "free of a cell that the queue does not own";
  end;
  if link[cell].count = 0 then
    error "free of an open cell";
  end;
  for column: column_t do
    if isundefined(data[cell][column].queue) then
      error "free of a cell with an unwritten chunk";
    elsif !data[cell][column].read then
      error "free of a cell whose chunk has not been read";
    end;
  end;
  for queue2: queue_t do
    if tail_memory[queue2].cell = cell then
      error "free of a tail cell";
    end;
  end;
end;

-- Close records: the next cell of a closed cell, if a record of its queue names it

function record_hit(queue: queue_t; cell: cell_t): boolean;
begin
  return exists i: record_index_t do
    close_records[queue][i].known & close_records[queue][i].cell = cell
  end;
end;

function record_next(queue: queue_t; cell: cell_t): cell_t;
var next: cell_t;
begin
  if close_records[queue][0].known & close_records[queue][0].cell = cell then
    next := close_records[queue][0].next;
  else
    next := close_records[queue][1].next;
  end;

  -- the record is used only for the queue's own head cells, which are closed by then
  if link[cell].count = 0 | link[cell].next != next then
    error "close record names a stale next cell";
  end;
  return next;
end;

-- One clock cycle

ruleset beat: 0..BEATS-1; request: request_t; other: 0..OTHER_TRAFFIC-1 do
  rule "cycle"
    (other < 2 | stage3[0].valid)
    & (other % 2 = 0 | request_fill[0] = 0
       & (deferred[0][0][0].valid | deferred[0][0][1].valid | stage3[0].valid))
    & (request = QUEUES | reported[request] > 0)
    & source_allows(beat_kind(beat, 0), beat_kind(beat, 1), beat_queue(beat))
  ==>
  var
    kind0: kind_t;
    kind1: kind_t;
    start_queue: queue_t;
    other_read: boolean;
    other_write: boolean;
    old_link: array [cell_t] of link_t;
    old_tail: array [queue_t] of tail_t;
    old_head: array [queue_t] of head_t;
    free_snapshot: array [bank_t] of 0..CELLS;

    -- reports and commits
    pushes: beat_events_t;
    line: array [0..REPORT_WAITING+1] of queue_t;
    line_length: 0..REPORT_WAITING+2;
    waiting_limit: 0..REPORT_WAITING;
    commit_now: beat_events_t;
    new_events: beat_events_t;
    keep: boolean;
    dropped: boolean;

    -- stage 3 execution
    execute: boolean;
    writes: array [bank_t] of array [column_t] of array [part_t] of data_write_t;
    link_writes: array [0..3] of link_write_t;
    link_count: 0..4;
    taken: array [bank_t] of array [spare_slot_t] of boolean;
    spare_missing: boolean;
    counts: array [queue_t] of count_t;
    take_queue: array [bank_t] of array [spare_slot_t] of queue_t;
    closes: array [part_t] of close_t;
    end_offset: column_t;
    write_stall: boolean;
    link_stall: boolean;
    updates: array [part_t] of tail_update_t;
    cell: cell_t;
    offset: column_t;
    new_cell: cell_t;
    chunk: chunk_t;
    found: boolean;
    final_cell: cell_t;
    final_offset: column_t;
    merged: boolean;
    news: 0..4;
    bank: bank_t;

    -- data macro arbitration
    read_request: array [column_t] of boolean;
    read_grant: array [column_t] of boolean;
    read_valid: boolean;
    granted: boolean;
    requested: array [part_t] of boolean;
    executed: array [part_t] of boolean;
    empty: boolean;
    full: boolean;
    head: slot_t;
    due: boolean;
    room: boolean;
    deferred_go: boolean;
    direct: boolean;
    remain: array [slot_t] of boolean;
    append: array [slot_t] of boolean;
    target: slot_t;
    single: part_t;

    -- stage 2 placement
    moves2: boolean;
    lookup: tail_t;
    part: part_t;
    any_part: boolean;

    -- tail write port
    port: tail_update_t;
    pending: array [0..2] of tail_update_t;
    pending_count: 0..3;

    -- unpacker
    u3_busy: boolean;
    u3_done: boolean;
    walk_on: boolean;
    first_word: link_t;
    second_word: link_t;
    found_first: boolean;
    found_second: boolean;
    last_first: column_t;
    last_second: column_t;
    second_used: boolean;
    new_head: head_t;
    walk_cell: cell_t;
    reads: array [0..2*CHUNKS-1] of cell_t;
    read_columns: array [0..2*CHUNKS-1] of column_t;
    read_count: 0..2*CHUNKS;
    leaves: array [0..1] of cell_t;
    leave_count: 0..2;
    column_reads: array [column_t] of 0..2;
    before: count_t;
    after: count_t;
    done_queue: queue_t;
    context: head_t;
    advance_u2: boolean;
    take_u2: boolean;
    consumed: 0..CHUNKS;
    stream_column_head: column_t;
    freed: boolean;
    freed_cell: cell_t;
    queue: queue_t;
  begin
    kind0 := beat_kind(beat, 0);
    kind1 := beat_kind(beat, 1);
    start_queue := beat_queue(beat);
    other_read := other % 2 = 1;
    other_write := other >= 2;

    -- Reads sampled at this edge see the memories as they were before its writes
    old_link := link;
    old_tail := tail_memory;
    old_head := head_memory;
    for b: bank_t do
      free_snapshot[b] := bank_free(b);
    end;

    -- Reports: the FIFO output register takes one report a cycle
    pushes := beat_events[REPORT_PUSH - 1];
    undefine line;
    line_length := 0;
    for i: 0..REPORT_WAITING-1 do
      if i < report_fill then
        line[line_length] := report_queue[i];
        line_length := line_length + 1;
      end;
    end;
    for i: part_t do
      if i < pushes.ends then
        line[line_length] := pushes.end_queue[i];
        line_length := line_length + 1;
      end;
    end;
    undefine report_queue;
    report_fill := 0;
    if line_length > 0 then
      cover "report waits behind the output register" line_length > 1;
      reported[line[0]] := reported[line[0]] + 1;
      waiting_limit := (BROKEN = 9 ? REPORT_WAITING - 1 : REPORT_WAITING);
      if line_length - 1 > waiting_limit then
        error "report FIFO overflow";
      end;
      for i: 1..REPORT_WAITING+1 do
        if i < line_length then
          report_queue[i - 1] := line[i];
          report_fill := report_fill + 1;
        end;
      end;
    end;

    -- Commits and closes of this cycle count at the end of it
    commit_now := beat_events[COMMIT_DELAY - 1];
    for i: 1..COMMIT_DELAY-1 do
      beat_events[COMMIT_DELAY - i] := beat_events[COMMIT_DELAY - i - 1];
    end;
    undefine new_events;
    new_events.ends := 0;
    for p: part_t do
      new_events.closes[p].valid := false;
    end;

    -- Stage 3 requests
    undefine writes;
    for b: bank_t do
      for c: column_t do
        for p: part_t do
          writes[b][c][p].valid := false;
        end;
      end;
      for s: spare_slot_t do
        taken[b][s] := false;
      end;
    end;
    undefine link_writes;
    for i: 0..3 do
      link_writes[i].valid := false;
    end;
    link_count := 0;
    spare_missing := false;
    undefine closes;
    for p: part_t do
      closes[p].valid := false;
    end;
    undefine updates;
    for p: part_t do
      updates[p].valid := false;
    end;
    if isundefined(packet_cell) then
      undefine final_cell;
    else
      final_cell := packet_cell;
    end;
    undefine final_offset;
    counts := open_count;
    undefine take_queue;

    for p: part_t do
      if stage3[p].valid & stage3[p].admitted then
        if stage3[p].follows then
          cell := final_cell;
          offset := final_offset;
        elsif stage3[p].from_lookup then
          cell := stage3[p].cell;
          offset := stage3[p].offset;
        else
          cell := packet_cell;
          offset := stage3[p].offset;
        end;

        -- first link entry of the part: marks into its current cell
        link_writes[link_count].valid := true;
        link_writes[link_count].cell := cell;
        link_writes[link_count].whole := false;
        link_writes[link_count].close := false;
        for c: column_t do
          link_writes[link_count].mark[c] := false;
          link_writes[link_count].ends[c] := false;
        end;
        link_count := link_count + 1;

        for k: 0..CHUNKS-1 do
          if k < stage3[p].chunks then
            undefine chunk;
            chunk.queue := stage3[p].queue;
            chunk.sequence := stage3[p].sequence;
            chunk.index := stage3[p].index + k;
            chunk.last := stage3[p].ends & k + 1 = stage3[p].chunks;
            chunk.read := false;
            if chunk.index = 0 | offset = 0 then
              counts[chunk.queue] := counts[chunk.queue] + 1;
            end;
            bank := bank_of(cell);
            writes[bank][offset][p].valid := true;
            writes[bank][offset][p].cell := cell;
            writes[bank][offset][p].chunk := chunk;
            link_writes[link_count - 1].mark[offset] := true;
            link_writes[link_count - 1].ends[offset] := chunk.last;

            if offset = CHUNKS - 1 then
              -- close: take the first spare of the other bank and link it
              found := false;
              for s: spare_slot_t do
                if !found & !taken[1 - bank][s] & spare_valid[1 - bank][s] then
                  found := true;
                  taken[1 - bank][s] := true;
                  take_queue[1 - bank][s] := chunk.queue;
                  new_cell := spare_cell[1 - bank][s];
                end;
              end;

              -- Without a spare the beat holds, but its requests still go to the other
              -- bank and take part in the read arbitration there.
              if !found then
                spare_missing := true;
                new_cell := (1 - bank) * ROWS;
              end;
              closes[p].valid := true;
              closes[p].queue := chunk.queue;
              closes[p].cell := cell;
              closes[p].next := new_cell;
              link_writes[link_count - 1].close := true;
              link_writes[link_count - 1].next := new_cell;
              link_writes[link_count - 1].count := counts[chunk.queue];
              counts[chunk.queue] := 0;
              link_writes[link_count].valid := true;
              link_writes[link_count].cell := new_cell;
              link_writes[link_count].whole := true;
              link_writes[link_count].close := false;
              for c: column_t do
                link_writes[link_count].mark[c] := false;
                link_writes[link_count].ends[c] := false;
              end;
              link_count := link_count + 1;
              cell := new_cell;
              offset := 0;
            else
              offset := offset + 1;
            end;
          end;
        end;
        final_cell := cell;
        final_offset := offset;
        if stage3[p].ends then
          updates[p].valid := true;
          updates[p].queue := stage3[p].queue;
          updates[p].word.cell := cell;
          updates[p].word.offset := offset;
        end;
      end;
    end;

    -- another queue's chunk for macro {0, 0} in a part of the beat that leaves it free
    if other_write & !(writes[0][0][0].valid & writes[0][0][1].valid) then
      single := (writes[0][0][0].valid ? 1 : 0);
      writes[0][0][single].valid := true;
      undefine writes[0][0][single].cell;
      undefine writes[0][0][single].chunk;
    end;

    for i: 0..3 do
      for j: 0..3 do
        if i < j & link_writes[i].valid & link_writes[j].valid
           & link_writes[i].cell = link_writes[j].cell then
          link_writes[i].whole := link_writes[i].whole | link_writes[j].whole;
          if link_writes[j].close then
            link_writes[i].close := true;
            link_writes[i].next := link_writes[j].next;
            link_writes[i].count := link_writes[j].count;
          end;
          for c: column_t do
            if link_writes[j].mark[c] then
              link_writes[i].mark[c] := true;
              link_writes[i].ends[c] := link_writes[j].ends[c];
            end;
          end;
          link_writes[j].valid := false;
        end;
      end;
    end;

    -- stalls from the requests and the buffers only
    write_stall := false;
    for b: bank_t do
      for c: column_t do
        if deferred[b][c][0].valid & deferred[b][c][1].valid
           & writes[b][c][0].valid & writes[b][c][1].valid & BROKEN != 3 then
          write_stall := true;
        end;
      end;
    end;
    link_stall := false;
    for b: bank_t do
      news := 0;
      for i: 0..3 do
        if link_writes[i].valid & bank_of(link_writes[i].cell) = b then
          news := news + 1;
        end;
      end;
      if news >= 3 | (news >= 2 & link_deferred[b].valid) then
        link_stall := true;
      end;
    end;

    execute := (stage3[0].valid | stage3[1].valid) & !write_stall & !link_stall & !spare_missing;

    -- Data returns and egress
    for c: column_t do
      if read_in_flight[c] then
        slot_valid[c] := true;
        slot_chunk[c] := read_in_flight_chunk[c];
        read_in_flight[c] := false;
        undefine read_in_flight_chunk[c];
      end;
    end;

    consumed := 0;
    while consumed < CHUNKS & stream_fill > 0 & slot_valid[stream_column[0]] do
      stream_column_head := stream_column[0];
      chunk := slot_chunk[stream_column_head];
      queue := chunk.queue;
      if isundefined(chunk.sequence) then
        error "egress: chunk was never written";
      end;
      if chunk.sequence != expected_sequence[queue] | chunk.index != expected_index[queue] then
        error "egress: chunk out of order";
      end;
      if chunk.last then
        expected_sequence[queue] := successor_sequence(expected_sequence[queue]);
        expected_index[queue] := 0;
        started[queue] := started[queue] - 1;
      else
        expected_index[queue] := expected_index[queue] + 1;
      end;
      slot_valid[stream_column_head] := false;
      undefine slot_chunk[stream_column_head];
      for i: 0..STREAM_DEPTH-2 do
        if i + 1 < stream_fill then
          stream_column[i] := stream_column[i + 1];
        end;
      end;
      stream_fill := stream_fill - 1;
      undefine stream_column[stream_fill];
      consumed := consumed + 1;
    end;

    -- Read requests count the slot that egress empties in this cycle
    for c: column_t do
      read_request[c] := request_fill[c] > 0
        & (slot_valid[c] ? 1 : 0) + (read_in_flight[c] ? 1 : 0) < READ_AHEAD;
      read_grant[c] := false;
    end;

    -- Data macros: a due entry, the read, the oldest entry, one new write
    for b: bank_t do
      for c: column_t do
        for p: part_t do
          requested[p] := writes[b][c][p].valid;
          executed[p] := requested[p] & execute;
        end;
        empty := !deferred[b][c][0].valid & !deferred[b][c][1].valid;
        full := deferred[b][c][0].valid & deferred[b][c][1].valid;
        due := false;
        if !empty then
          head := deferred_head[b][c];
          if BROKEN = 1 then
            due := deferred[b][c][head].age >= DEADLINE
              | (full & deferred[b][c][1 - head].age >= DEADLINE - 1);
          elsif BROKEN = 2 then
            due := deferred[b][c][head].age >= DEADLINE - 1;
          else
            due := deferred[b][c][head].age >= DEADLINE - 1
              | (full & deferred[b][c][1 - head].age >= DEADLINE - 2);
          end;
        end;

        -- a read needs room for every requested write, executed or not
        room := empty
          | (!full & !(requested[0] & requested[1]))
          | (full & !requested[0] & !requested[1]);
        if BROKEN = 4 then
          room := true;
        end;
        read_valid := (other_read & b = 0 & c = 0)
          | (read_request[c] & bank_of(request_cell[c][0]) = b);
        granted := read_valid & !due & room;

        -- a read of another queue's chunk takes the port and returns nothing checked here
        if granted & !(other_read & b = 0 & c = 0) then
          read_grant[c] := true;
        end;
        deferred_go := !empty & !granted;
        direct := empty & !granted & (executed[0] | executed[1]);
        cover "read granted over two deferred writes" OTHER_TRAFFIC = 1 | full & granted;
        cover "read refused for a due entry" OTHER_TRAFFIC = 1 | read_valid & due;
        cover "oldest entry due for the younger one" OTHER_TRAFFIC = 1 | full & due
          & deferred[b][c][head].age < DEADLINE - 1 & read_valid;
        cover "write stall" OTHER_TRAFFIC = 1 | full & requested[0] & requested[1];

        -- the oldest entry lands, the others age
        for s: slot_t do
          remain[s] := deferred[b][c][s].valid;
          append[s] := false;
        end;
        if deferred_go then
          cover "deferred write lands at its deadline" OTHER_TRAFFIC = 1 | deferred[b][c][head].age = DEADLINE - 1;
          if !isundefined(deferred[b][c][head].cell) then
            data[deferred[b][c][head].cell][c] := deferred[b][c][head].chunk;
          end;
          undefine deferred[b][c][head];
          deferred[b][c][head].valid := false;
          remain[head] := false;
        end;
        for s: slot_t do
          if remain[s] then
            if deferred[b][c][s].age = DEADLINE - 1 then
              error "deferred data write missed its deadline";
            end;
            deferred[b][c][s].age := deferred[b][c][s].age + 1;
          end;
        end;

        -- new writes: two take slots 0 and 1 by part, one the free slot
        if direct then
          single := (executed[0] ? 0 : 1);
          if !isundefined(writes[b][c][single].cell) then
            data[writes[b][c][single].cell][c] := writes[b][c][single].chunk;
          end;
          if executed[0] & executed[1] then
            append[1] := true;
          end;
        elsif executed[0] & executed[1] then
          append[0] := true;
          append[1] := true;
        elsif executed[0] | executed[1] then
          if empty then
            target := 0;
          elsif full then
            target := head;
          else
            target := 1 - head;
          end;
          append[target] := true;
        end;
        for s: slot_t do
          if append[s] then
            if remain[s] then
              error "deferred data write overwritten";
            end;
            single := (executed[0] & executed[1] ? s : (executed[0] ? 0 : 1));
            deferred[b][c][s].valid := true;
            deferred[b][c][s].age := 0;
            if isundefined(writes[b][c][single].cell) then
              undefine deferred[b][c][s].cell;
              undefine deferred[b][c][s].chunk;
            else
              deferred[b][c][s].cell := writes[b][c][single].cell;
              deferred[b][c][s].chunk := writes[b][c][single].chunk;
            end;
          end;
        end;

        -- ring head: the oldest remaining entry, else the older new one
        if !empty & remain[head] then
          deferred_head[b][c] := head;
        elsif !empty & remain[1 - head] then
          deferred_head[b][c] := 1 - head;
        elsif append[0] then
          deferred_head[b][c] := 0;
        elsif append[1] then
          deferred_head[b][c] := 1;
        else
          undefine deferred_head[b][c];
        end;
      end;
    end;

    -- Link macros
    for b: bank_t do
      if link_deferred[b].valid then
        if link_deferred[b].whole then
          undefine link[link_deferred[b].cell];
          link[link_deferred[b].cell].count := 0;
          for c: column_t do
            link[link_deferred[b].cell].ends[c] := false;
          end;
        end;
        if link_deferred[b].close then
          link[link_deferred[b].cell].next := link_deferred[b].next;
          link[link_deferred[b].cell].count := link_deferred[b].count;
        end;
        for c: column_t do
          if link_deferred[b].mark[c] then
            link[link_deferred[b].cell].ends[c] := link_deferred[b].ends[c];
          end;
        end;
        undefine link_deferred[b];
        link_deferred[b].valid := false;
        found := true;
      else
        found := false;
      end;
      if execute then
        for i: 0..3 do
          if link_writes[i].valid & bank_of(link_writes[i].cell) = b then
            if !found then
              found := true;
              if link_writes[i].whole then
                undefine link[link_writes[i].cell];
                link[link_writes[i].cell].count := 0;
                for c: column_t do
                  link[link_writes[i].cell].ends[c] := false;
                end;
              end;
              if link_writes[i].close then
                link[link_writes[i].cell].next := link_writes[i].next;
                link[link_writes[i].cell].count := link_writes[i].count;
              end;
              for c: column_t do
                if link_writes[i].mark[c] then
                  link[link_writes[i].cell].ends[c] := link_writes[i].ends[c];
                end;
              end;
            else
              if link_deferred[b].valid then
                error "link deferred register overrun";
              end;
              link_deferred[b] := link_writes[i];
            end;
          end;
        end;
      end;
    end;

    -- Stage 3 execution
    if execute then
      open_count := counts;
      for b: bank_t do
        for s: spare_slot_t do
          if taken[b][s] then
            if owner[spare_cell[b][s]].kind != SPARE then
              error "allocation of a cell that is not a spare";
            end;
            owner[spare_cell[b][s]].kind := OWNED;
            owner[spare_cell[b][s]].queue := take_queue[b][s];
            spare_valid[b][s] := false;
            undefine spare_cell[b][s];
          end;
        end;
      end;

      for p: part_t do
        if stage3[p].valid then
          if stage3[p].admitted & stage3[p].ends then
            new_events.end_queue[new_events.ends] := stage3[p].queue;
            new_events.ends := new_events.ends + 1;
          end;
          if !stage3[p].ends then
            packet_cell := final_cell;
          end;
        end;
      end;
      new_events.closes := closes;
      undefine stage3;
      stage3[0].valid := false;
      stage3[1].valid := false;
    end;
    beat_events[0] := new_events;

    -- Tail state writes
    pending_count := 0;
    undefine pending;
    if tail_buffer.valid then
      pending[0] := tail_buffer;
      pending_count := 1;
    end;
    if execute then
      for p: part_t do
        if updates[p].valid then
          merged := false;
          for i: 0..2 do
            if i < pending_count & pending[i].queue = updates[p].queue & i + 1 = pending_count then
              pending[i] := updates[p];
              merged := true;
            end;
          end;
          if !merged then
            pending[pending_count] := updates[p];
            pending_count := pending_count + 1;
          end;
        end;
      end;
    end;
    undefine port;
    port.valid := false;
    if pending_count > 0 then
      port := pending[0];
    end;
    if pending_count > 2 then
      error "tail write buffer overrun";
    end;
    undefine tail_buffer;
    tail_buffer.valid := false;
    if pending_count = 2 then
      tail_buffer := pending[1];
    end;

    -- Stage 2 placement
    moves2 := stage2.valid & (execute | !(stage3[0].valid | stage3[1].valid));
    if moves2 then
      -- tail of the starting queue: stage 3 now, write buffer, last write, memory
      if is_start(stage2.kind[0]) | is_start(stage2.kind[1]) then
        lookup := tail_read;
        if tail_last.valid & tail_last.queue = stage2.queue & BROKEN != 7 then
          lookup := tail_last.word;
        end;
        for i: 0..2 do
          if i < pending_count then
            if pending[i].queue = stage2.queue then
              lookup := pending[i].word;
            end;
          end;
        end;
      end;

      undefine stage3;
      stage3[0].valid := false;
      stage3[1].valid := false;
      part := 0;
      any_part := false;
      for c: column_t do
        if stage2.kind[c] != NONE then
          if is_start(stage2.kind[c]) then
            if any_part then
              part := 1;
            end;
            -- admission on the registered free counts
            packet_active := true;
            packet_queue := stage2.queue;
            packet_admitted := free_snapshot[0] >= RESERVE & free_snapshot[1] >= RESERVE;
            if packet_admitted then
              packet_sequence := next_sequence[stage2.queue];
              next_sequence[stage2.queue] := successor_sequence(next_sequence[stage2.queue]);
            else
              undefine packet_sequence;
            end;
            packet_index := 0;
            if part = 1 & stage3[0].valid & stage3[0].queue = stage2.queue & stage3[0].admitted then
              stage3[1].follows := true;
              stage3[1].from_lookup := false;
              packet_offset := end_offset;
            else
              stage3[part].follows := false;
              stage3[part].from_lookup := true;
              stage3[part].cell := lookup.cell;
              packet_offset := lookup.offset;
            end;
            stage3[part].valid := true;
            stage3[part].queue := packet_queue;
            stage3[part].admitted := packet_admitted;
            stage3[part].offset := packet_offset;
            stage3[part].chunks := 0;
            if packet_admitted then
              stage3[part].sequence := packet_sequence;
            end;
            stage3[part].index := 0;
            stage3[part].ends := false;
          elsif !stage3[part].valid then
            stage3[part].valid := true;
            stage3[part].queue := packet_queue;
            stage3[part].admitted := packet_admitted;
            stage3[part].follows := false;
            stage3[part].from_lookup := false;
            stage3[part].offset := packet_offset;
            stage3[part].chunks := 0;
            if packet_admitted then
              stage3[part].sequence := packet_sequence;
            end;
            stage3[part].index := packet_index;
            stage3[part].ends := false;
          end;
          any_part := true;
          stage3[part].chunks := stage3[part].chunks + 1;
          packet_offset := (packet_offset = CHUNKS - 1 ? 0 : packet_offset + 1);
          if is_end(stage2.kind[c]) then
            stage3[part].ends := true;
            end_offset := packet_offset;
            if !packet_admitted then
              started[packet_queue] := started[packet_queue] - 1;
            end;
            packet_active := false;
            undefine packet_queue;
            undefine packet_admitted;
            undefine packet_sequence;
            undefine packet_index;
            undefine packet_offset;
          else
            packet_index := packet_index + 1;
          end;
        end;
      end;
      for p: part_t do
        if stage3[p].valid & !stage3[p].admitted then
          -- a dropped packet leaves no trace past stage 2
          undefine stage3[p];
          stage3[p].valid := false;
        end;
      end;
      if stage3[1].valid & !stage3[0].valid then
        stage3[0] := stage3[1];
        undefine stage3[1];
        stage3[1].valid := false;
      end;
      undefine stage2;
      stage2.valid := false;
    end;

    -- Ingress into stage 2
    if !stage2.valid & kind0 != NONE then
      stage2.valid := true;
      stage2.kind[0] := kind0;
      stage2.kind[1] := kind1;
      if is_start(kind0) | is_start(kind1) then
        stage2.queue := start_queue;
      end;
      source_advance(kind0, kind1, start_queue);
    end;
    undefine tail_read;
    if stage2.valid then
      if is_start(stage2.kind[0]) | is_start(stage2.kind[1]) then
        tail_read := old_tail[stage2.queue];
      end;
    end;

    -- the write port lands at this edge, after the read above took the old word
    undefine tail_last;
    tail_last.valid := false;
    if port.valid then
      tail_memory[port.queue] := port.word;
      tail_last := port;
    end;

    -- grants pop the request FIFOs and count down the waiting frees
    for c: column_t do
      if read_grant[c] then
        if isundefined(data[request_cell[c][0]][c].queue) then
          error "read of a chunk that was never written";
        end;
        data[request_cell[c][0]][c].read := true;
        read_in_flight[c] := true;
        read_in_flight_chunk[c] := data[request_cell[c][0]][c];
        for i: 0..REQUEST_DEPTH-2 do
          if i + 1 < request_fill[c] then
            request_cell[c][i] := request_cell[c][i + 1];
          end;
        end;
        request_fill[c] := request_fill[c] - 1;
        undefine request_cell[c][request_fill[c]];
        for i: 0..FREE_DEPTH-1 do
          if i < free_fill then
            if free_entries[i].outstanding[c] > 0 then
              free_entries[i].outstanding[c] := free_entries[i].outstanding[c] - 1;
            end;
          end;
        end;
      end;
    end;

    -- Frees and refills
    freed := false;
    if free_fill > 0 then
      if forall c: column_t do free_entries[0].outstanding[c] = 0 end then
        check_free(free_entries[0].cell, free_entries[0].queue);
        freed_cell := free_entries[0].cell;
        owner[free_entries[0].cell].kind := FREE;
        undefine owner[free_entries[0].cell].queue;
        free_map[free_entries[0].cell] := true;
        undefine link[free_entries[0].cell];
        undefine data[free_entries[0].cell];
        for i: 0..FREE_DEPTH-2 do
          if i + 1 < free_fill then
            free_entries[i] := free_entries[i + 1];
          end;
        end;
        free_fill := free_fill - 1;
        undefine free_entries[free_fill];
        freed := true;
      end;
    end;

    -- one refill a bank, lowest free cell into the lowest empty spare slot
    for b: bank_t do
      found := false;
      for s: spare_slot_t do
        if !found & !spare_valid[b][s] then
          for x: cell_t do
            if !found & bank_of(x) = b & free_map[x] & !(freed & x = freed_cell) then
              free_map[x] := false;
              owner[x].kind := SPARE;
              spare_valid[b][s] := true;
              spare_cell[b][s] := x;
              found := true;
            end;
          end;
          found := true;
        end;
      end;
    end;

    -- Unpacker U3: one step of the walk through the link words
    u3_busy := u3_valid;
    u3_done := false;
    walk_on := false;
    undefine new_head;
    if u3_valid then
      first_word := u3_head_link;
      context := u3_context;

      -- a known next cell must be the one that the head cell's link word names
      if context.next_valid then
        if first_word.count = 0 then
          error "unpacker: next cell known for an open head cell";
        elsif first_word.next != context.next then
          error "unpacker: stale next cell";
        end;
        second_word := u3_next_link;
      else
        undefine second_word;
      end;

      -- packet end from the head offset in the head cell, anywhere in the next cell
      found_first := false;
      last_first := CHUNKS - 1;
      for k: column_t do
        if !found_first & k >= context.offset & first_word.ends[k] then
          found_first := true;
          last_first := k;
        end;
      end;
      found_second := false;
      last_second := CHUNKS - 1;
      if context.next_valid then
        for k: column_t do
          if !found_second & second_word.ends[k] then
            found_second := true;
            last_second := k;
          end;
        end;
      end;
      second_used := context.next_valid & !found_first;

      -- chunk reads of this step and the cells it leaves
      undefine reads;
      undefine read_columns;
      read_count := 0;
      for k: column_t do
        if k >= context.offset & k <= last_first then
          reads[read_count] := context.cell;
          read_columns[read_count] := k;
          read_count := read_count + 1;
        end;
      end;
      if second_used then
        for k: column_t do
          if k <= last_second then
            reads[read_count] := context.next;
            read_columns[read_count] := k;
            read_count := read_count + 1;
          end;
        end;
      end;
      undefine leaves;
      leave_count := 0;
      if last_first = CHUNKS - 1 then
        leaves[leave_count] := context.cell;
        leave_count := leave_count + 1;
      end;
      if second_used & last_second = CHUNKS - 1 then
        leaves[leave_count] := context.next;
        leave_count := leave_count + 1;
      end;

      -- room in the column request FIFOs, the stream and the free FIFO
      for c: column_t do
        column_reads[c] := 0;
      end;
      for i: 0..2*CHUNKS-1 do
        if i < read_count then
          column_reads[read_columns[i]] := column_reads[read_columns[i]] + 1;
        end;
      end;
      if stream_fill + read_count <= STREAM_DEPTH
         & free_fill + leave_count <= FREE_DEPTH
         & forall c: column_t do request_fill[c] + column_reads[c] <= REQUEST_DEPTH end then
        if u3_length + read_count > MAX_LENGTH then
          error "unpacker: no end mark within the longest packet";
        end;
        u3_length := u3_length + read_count;
        for i: 0..2*CHUNKS-1 do
          if i < read_count then
            request_cell[read_columns[i]][request_fill[read_columns[i]]] := reads[i];
            request_fill[read_columns[i]] := request_fill[read_columns[i]] + 1;
            stream_column[stream_fill] := read_columns[i];
            stream_fill := stream_fill + 1;
          end;
        end;

        -- departures against the packet count of each cell left
        before := (u3_first ? departures[u3_queue] : 0);
        if last_first = CHUNKS - 1 & before + 1 != first_word.count then
          error "unpacker: departures differ from the packet count";
        end;
        if second_used & last_second = CHUNKS - 1 & second_word.count != 1 then
          error "unpacker: departures differ from the packet count";
        end;
        for i: 0..1 do
          if i < leave_count then
            free_entries[free_fill].cell := leaves[i];
            free_entries[free_fill].queue := u3_queue;
            for c: column_t do
              free_entries[free_fill].outstanding[c] := request_fill[c];
            end;
            free_fill := free_fill + 1;
          end;
        end;

        if found_first | found_second then
          -- new head, with its next cell from the words read or the close records
          after := 0;
          new_head.offset := 0;
          new_head.next_valid := false;
          if found_first & last_first != CHUNKS - 1 then
            after := before + 1;
            new_head.cell := context.cell;
            new_head.offset := last_first + 1;
            if context.next_valid then
              new_head.next := context.next;
              new_head.next_valid := true;
            elsif record_hit(u3_queue, context.cell) then
              cover "U3 takes the next cell from a close record" true;
              new_head.next := record_next(u3_queue, context.cell);
              new_head.next_valid := true;
            elsif first_word.count != 0 then
              new_head.next := first_word.next;
              new_head.next_valid := true;
            end;
          elsif found_first then
            if context.next_valid then
              new_head.cell := context.next;
              if record_hit(u3_queue, context.next) then
                new_head.next := record_next(u3_queue, context.next);
                new_head.next_valid := true;
              elsif second_word.count != 0 then
                new_head.next := second_word.next;
                new_head.next_valid := true;
              end;
            else
              if first_word.count = 0 then
                error "unpacker: head would leave an open cell";
              end;
              new_head.cell := first_word.next;
            end;
          elsif last_second != CHUNKS - 1 then
            after := 1;
            new_head.cell := context.next;
            new_head.offset := last_second + 1;
            if record_hit(u3_queue, context.next) then
              new_head.next := record_next(u3_queue, context.next);
              new_head.next_valid := true;
            elsif second_word.count != 0 then
              new_head.next := second_word.next;
              new_head.next_valid := true;
            end;
          else
            if second_word.count = 0 then
              error "unpacker: head would leave an open cell";
            end;
            new_head.cell := second_word.next;
          end;
          if !new_head.next_valid then
            undefine new_head.next;
          end;
          departures[u3_queue] := after;
          head_memory[u3_queue] := new_head;
          u3_done := true;
          done_queue := u3_queue;
          u3_valid := false;
          undefine u3_first;
          undefine u3_queue;
          undefine u3_context;
          undefine u3_length;
          undefine u3_head_link;
          undefine u3_next_link;
        else
          -- the packet goes on: follow the next link, one cell a cycle
          if context.next_valid then
            if second_word.count = 0 then
              error "unpacker: head would leave an open cell";
            end;
            walk_cell := second_word.next;
          else
            if first_word.count = 0 then
              error "unpacker: head would leave an open cell";
            end;
            walk_cell := first_word.next;
          end;
          walk_on := true;
          cover "walk follows a next link" true;
          u3_first := false;
          u3_context.cell := walk_cell;
          u3_context.offset := 0;
          u3_context.next_valid := false;
          undefine u3_context.next;
          u3_head_link := old_link[walk_cell];
          undefine u3_next_link;
        end;
      else
        -- a held step reads its link words again
        u3_head_link := old_link[context.cell];
        if context.next_valid then
          u3_next_link := old_link[context.next];
        end;
      end;
    end;

    -- Unpacker U2: newest head context, close records, link reads
    advance_u2 := u2_valid & (!u3_busy | u3_done);
    take_u2 := !u2_valid | advance_u2;
    if u2_valid then
      context := u2_word;
      if u2_from_memory & head_last_valid & head_last_queue = u2_queue then
        context := head_last;
      end;
      if !context.next_valid & record_hit(u2_queue, context.cell) then
        cover "U2 takes the next cell from a close record" true;
        context.next := record_next(u2_queue, context.cell);
        context.next_valid := true;
      end;
      if u3_done & done_queue = u2_queue then
        cover "head forwarded to the next request of its queue" true;
        context := new_head;
      end;
      if advance_u2 then
        -- link reads sampled at this edge return the word before this edge's writes
        u3_valid := true;
        u3_first := true;
        u3_queue := u2_queue;
        u3_context := context;
        u3_length := 0;
        u3_head_link := old_link[context.cell];
        if context.next_valid then
          u3_next_link := old_link[context.next];
        else
          undefine u3_next_link;
        end;
        u2_valid := false;
        undefine u2_queue;
        undefine u2_from_memory;
        undefine u2_word;
      elsif BROKEN != 8 then
        -- a waiting request keeps its newest context, or a write two edges back is lost
        u2_word := context;
        u2_from_memory := false;
      end;
    end;

    undefine head_last;
    head_last_valid := false;
    undefine head_last_queue;
    if u3_done then
      head_last_valid := true;
      head_last_queue := done_queue;
      head_last := new_head;
    end;

    -- Unpacker U1: committed count check, then the head state read
    if u1_valid & !u1_accepted then
      if committed[u1_queue] = 0 then
        error "dequeue request for a queue without a committed packet";
      end;
      committed[u1_queue] := committed[u1_queue] - 1;
      u1_accepted := true;
    end;
    if u1_valid & take_u2 then
      u2_valid := true;
      u2_queue := u1_queue;
      u2_from_memory := true;
      u2_word := old_head[u1_queue];
      u1_valid := false;
      undefine u1_queue;
      undefine u1_accepted;
    end;
    if request != QUEUES & !u1_valid then
      u1_valid := true;
      u1_queue := request;
      u1_accepted := false;
      reported[request] := reported[request] - 1;
    end;

    -- Commits and close records at this edge
    for i: part_t do
      if i < commit_now.ends then
        committed[commit_now.end_queue[i]] := committed[commit_now.end_queue[i]] + 1;
      end;
    end;
    for q: queue_t do
      if commit_now.closes[0].valid & commit_now.closes[0].queue = q
         & commit_now.closes[1].valid & commit_now.closes[1].queue = q then
        for i: record_index_t do
          close_records[q][i].known := true;
          close_records[q][i].cell := commit_now.closes[1 - i].cell;
          close_records[q][i].next := commit_now.closes[1 - i].next;
        end;
      else
        for p: part_t do
          if commit_now.closes[p].valid & commit_now.closes[p].queue = q then
            -- a close that hands out a cell drops the queue's older record of it
            dropped := close_records[q][0].known
              & close_records[q][0].cell = commit_now.closes[p].next;
            cover "close record dropped when its cell comes back" OTHER_TRAFFIC > 1 | dropped;
            keep := close_records[q][0].known & !(dropped & BROKEN != 6);
            if keep then
              close_records[q][1] := close_records[q][0];
            else
              undefine close_records[q][1];
              close_records[q][1].known := false;
            end;
            close_records[q][0].known := true;
            close_records[q][0].cell := commit_now.closes[p].cell;
            close_records[q][0].next := commit_now.closes[p].next;
          end;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine data;
  undefine link;
  undefine owner;
  for cell: cell_t do
    owner[cell].kind := FREE;
    free_map[cell] := true;
  end;

  -- queue q starts in bank q, row 0
  undefine close_records;
  for queue: queue_t do
    owner[queue * ROWS].kind := OWNED;
    owner[queue * ROWS].queue := queue;
    free_map[queue * ROWS] := false;
    link[queue * ROWS].count := 0;
    for c: column_t do
      link[queue * ROWS].ends[c] := false;
    end;
    tail_memory[queue].cell := queue * ROWS;
    tail_memory[queue].offset := 0;
    head_memory[queue].cell := queue * ROWS;
    head_memory[queue].offset := 0;
    undefine head_memory[queue].next;
    head_memory[queue].next_valid := false;
    started[queue] := 0;
    next_sequence[queue] := 0;
    open_count[queue] := 0;
    reported[queue] := 0;
    committed[queue] := 0;
    for i: record_index_t do
      close_records[queue][i].known := false;
    end;
    departures[queue] := 0;
    expected_sequence[queue] := 0;
    expected_index[queue] := 0;
  end;

  undefine deferred;
  undefine deferred_head;
  undefine link_deferred;
  undefine spare_cell;
  for b: bank_t do
    for c: column_t do
      for s: slot_t do
        deferred[b][c][s].valid := false;
      end;
    end;
    link_deferred[b].valid := false;
    for s: spare_slot_t do
      spare_valid[b][s] := false;
    end;
  end;

  source_in_packet := false;
  source_length := 0;
  undefine stage2;
  stage2.valid := false;
  undefine tail_read;
  packet_active := false;
  undefine packet_queue;
  undefine packet_admitted;
  undefine packet_sequence;
  undefine packet_index;
  undefine packet_offset;
  undefine stage3;
  stage3[0].valid := false;
  stage3[1].valid := false;
  undefine packet_cell;
  undefine tail_buffer;
  tail_buffer.valid := false;
  undefine tail_last;
  tail_last.valid := false;

  undefine beat_events;
  for i: 0..COMMIT_DELAY-1 do
    beat_events[i].ends := 0;
    for p: part_t do
      beat_events[i].closes[p].valid := false;
    end;
  end;
  report_fill := 0;
  undefine report_queue;

  u1_valid := false;
  undefine u1_queue;
  undefine u1_accepted;
  u2_valid := false;
  undefine u2_queue;
  undefine u2_from_memory;
  undefine u2_word;
  u3_valid := false;
  undefine u3_first;
  undefine u3_queue;
  undefine u3_context;
  undefine u3_length;
  undefine u3_head_link;
  undefine u3_next_link;
  head_last_valid := false;
  undefine head_last_queue;
  undefine head_last;

  undefine request_cell;
  undefine read_in_flight_chunk;
  undefine slot_chunk;
  for c: column_t do
    request_fill[c] := 0;
    read_in_flight[c] := false;
    slot_valid[c] := false;
  end;
  stream_fill := 0;
  undefine stream_column;
  free_fill := 0;
  undefine free_entries;
end;

invariant "every cell is free, a spare, or owned"
  forall cell: cell_t do
    (free_map[cell] -> owner[cell].kind = FREE)
    & (owner[cell].kind = SPARE ->
        exists b: bank_t do exists s: spare_slot_t do
          spare_valid[b][s] & spare_cell[b][s] = cell end end)
  end;

invariant "a tail cell is owned by its queue"
  forall queue: queue_t do
    owner[tail_memory[queue].cell].kind = OWNED
    & owner[tail_memory[queue].cell].queue = queue
  end;
