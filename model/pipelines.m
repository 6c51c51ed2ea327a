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
  REPORT_DEPTH: 2;
  REQUEST_DEPTH: 2;
  STREAM_DEPTH: 4;
  FREE_DEPTH: 2;
  READ_AHEAD: 1;

type
  queue_t: 0..QUEUES-1;
  request_t: 0..QUEUES;
  bank_t: 0..BANKS-1;
  cell_t: 0..CELLS-1;
  column_t: 0..CHUNKS-1;
  part_t: 0..1;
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
    row: 0..ROWS-1;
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

  commits_t: record
    count: 0..2;
    queue: array [part_t] of queue_t;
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

  -- Data macros {bank, column}: deferred-write registers
  data_deferred: array [bank_t] of array [column_t] of data_write_t;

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

  -- Commits and reports
  commit_first: commits_t;
  commit_second: commits_t;
  report_fill: 0..REPORT_DEPTH;

  -- Unpacker
  committed: array [queue_t] of 0..OUTSTANDING;
  u1_valid: boolean;
  u1_queue: queue_t;
  u2_valid: boolean;
  u2_queue: queue_t;
  u2_word: head_t;
  u3_valid: boolean;
  u3_queue: queue_t;
  u3_context: head_t;
  u3_head_link: link_t;
  u3_next_link_valid: boolean;
  u3_next_link: link_t;
  u3_extra: boolean;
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

-- One clock cycle

ruleset kind0: kind_t; kind1: kind_t; start_queue: queue_t; request: request_t do
  rule "cycle"
    source_allows(kind0, kind1, start_queue)
    & (start_queue = 0 | is_start(kind0) | is_start(kind1))
    & (request = QUEUES | committed[request] > 0)
  ==>
  var
    old_link: array [cell_t] of link_t;
    old_tail: array [queue_t] of tail_t;
    old_head: array [queue_t] of head_t;
    free_snapshot: array [bank_t] of 0..CELLS;

    -- stage 3 execution
    execute: boolean;
    writes: array [bank_t] of array [column_t] of array [part_t] of data_write_t;
    link_writes: array [0..3] of link_write_t;
    link_count: 0..4;
    takes: array [bank_t] of 0..SPARES;
    spare_missing: boolean;
    counts: array [queue_t] of count_t;
    take_queue: array [bank_t] of array [spare_slot_t] of queue_t;
    end_offset: column_t;
    write_stall: boolean;
    link_stall: boolean;
    updates: array [part_t] of tail_update_t;
    new_commits: commits_t;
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

    -- read arbitration
    read_request: array [column_t] of boolean;
    read_grant: array [column_t] of boolean;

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
    u3_done: boolean;
    new_head: head_t;
    walk_cell: cell_t;
    walk_offset: column_t;
    walk_length: length_t;
    ended: boolean;
    blocked: boolean;
    reads: array [0..MAX_LENGTH-1] of cell_t;
    read_columns: array [0..MAX_LENGTH-1] of column_t;
    leaves: array [0..1] of cell_t;
    leave_count: 0..2;
    current_link: link_t;
    context: head_t;
    moves_u2: boolean;
    done_queue: queue_t;
    moves_u1: boolean;
    consumed: 0..CHUNKS;
    stream_column_head: column_t;
    freed: boolean;
    freed_cell: cell_t;
    room: boolean;
    column_reads: array [column_t] of 0..MAX_LENGTH;
    queue: queue_t;
  begin
    -- Reads sampled at this edge see the memories as they were before its writes
    old_link := link;
    old_tail := tail_memory;
    old_head := head_memory;
    for b: bank_t do
      free_snapshot[b] := bank_free(b);
    end;

    -- Commits and reports
    if commit_second.count > 0 then
      for i: part_t do
        if i < commit_second.count then
          committed[commit_second.queue[i]] := committed[commit_second.queue[i]] + 1;
        end;
      end;
    end;
    if report_fill > 0 then
      report_fill := report_fill - 1;
    end;
    if report_fill + commit_second.count > REPORT_DEPTH then
      error "report FIFO overflow";
    end;
    report_fill := report_fill + commit_second.count;
    commit_second := commit_first;
    undefine new_commits;
    new_commits.count := 0;

    -- Stage 3 requests
    undefine writes;
    for b: bank_t do
      for c: column_t do
        for p: part_t do
          writes[b][c][p].valid := false;
        end;
      end;
      takes[b] := 0;
    end;
    undefine link_writes;
    for i: 0..3 do
      link_writes[i].valid := false;
    end;
    link_count := 0;
    spare_missing := false;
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
            writes[bank][offset][p].row := row_of(cell);
            writes[bank][offset][p].cell := cell;
            writes[bank][offset][p].chunk := chunk;
            link_writes[link_count - 1].mark[offset] := true;
            link_writes[link_count - 1].ends[offset] := chunk.last;

            if offset = CHUNKS - 1 then
              -- close: take a spare of the other bank and link it
              found := false;
              new_cell := cell;
              for s: spare_slot_t do
                if !found & s >= takes[1 - bank] & spare_valid[1 - bank][s] then
                  found := true;
                  new_cell := spare_cell[1 - bank][s];
                end;
              end;
              if !found then
                spare_missing := true;
              else
                take_queue[1 - bank][takes[1 - bank]] := chunk.queue;
                takes[1 - bank] := takes[1 - bank] + 1;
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
              end;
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

    -- link writes to one cell merge into one entry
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

    -- stalls from the requests and the registers only
    write_stall := false;
    for b: bank_t do
      for c: column_t do
        if data_deferred[b][c].valid & writes[b][c][0].valid & writes[b][c][1].valid then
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

    -- Read requests
    for c: column_t do
      read_request[c] := request_fill[c] > 0
        & (slot_valid[c] ? 1 : 0) + (read_in_flight[c] ? 1 : 0) < READ_AHEAD;
    end;

    -- Data macros
    for c: column_t do
      read_grant[c] := false;
    end;
    for b: bank_t do
      for c: column_t do
        if !execute then
          writes[b][c][0].valid := false;
          writes[b][c][1].valid := false;
        end;
        if data_deferred[b][c].valid then
          -- deferred write goes first; one new write takes its place
          data[data_deferred[b][c].cell][c] := data_deferred[b][c].chunk;
          undefine data_deferred[b][c];
          data_deferred[b][c].valid := false;
          for p: part_t do
            if writes[b][c][p].valid then
              data_deferred[b][c] := writes[b][c][p];
            end;
          end;
        elsif read_request[c] & bank_of(request_cell[c][0]) = b
              & !(writes[b][c][0].valid & writes[b][c][1].valid) then
          read_grant[c] := true;
          for p: part_t do
            if writes[b][c][p].valid then
              data_deferred[b][c] := writes[b][c][p];
            end;
          end;
        else
          if writes[b][c][0].valid then
            data[writes[b][c][0].cell][c] := writes[b][c][0].chunk;
            if writes[b][c][1].valid then
              data_deferred[b][c] := writes[b][c][1];
            end;
          elsif writes[b][c][1].valid then
            data[writes[b][c][1].cell][c] := writes[b][c][1].chunk;
          end;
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
        for t: spare_slot_t do
          if t < takes[b] then
            if owner[spare_cell[b][t]].kind != SPARE then
              error "allocation of a cell that is not a spare";
            end;
            owner[spare_cell[b][t]].kind := OWNED;
            owner[spare_cell[b][t]].queue := take_queue[b][t];
          end;
        end;
      end;
      -- spares taken shift down
      for b: bank_t do
        if takes[b] = 2 then
          spare_valid[b][0] := false;
          spare_valid[b][1] := false;
          undefine spare_cell[b];
        elsif takes[b] = 1 then
          if spare_valid[b][1] then
            spare_cell[b][0] := spare_cell[b][1];
            spare_valid[b][1] := false;
            undefine spare_cell[b][1];
          else
            spare_valid[b][0] := false;
            undefine spare_cell[b][0];
          end;
        end;
      end;

      for p: part_t do
        if stage3[p].valid then
          if stage3[p].admitted & stage3[p].ends then
            new_commits.queue[new_commits.count] := stage3[p].queue;
            new_commits.count := new_commits.count + 1;
          end;
          if !stage3[p].ends then
            packet_cell := final_cell;
          end;
        end;
      end;
      undefine stage3;
      stage3[0].valid := false;
      stage3[1].valid := false;
    end;
    commit_first := new_commits;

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
        if tail_last.valid & tail_last.queue = stage2.queue then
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

    -- one refill a bank, lowest free cell into the lowest empty spare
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

    -- Unpacker U3
    u3_done := false;
    undefine new_head;
    if u3_valid then
      context := u3_context;
      current_link := u3_head_link;
      walk_cell := context.cell;
      walk_offset := context.offset;
      walk_length := 0;
      ended := false;
      blocked := false;
      leave_count := 0;
      undefine leaves;
      undefine reads;
      undefine read_columns;
      while !ended & !blocked do
        if walk_length = MAX_LENGTH then
          error "unpacker: no end mark within the longest packet";
        end;
        reads[walk_length] := walk_cell;
        read_columns[walk_length] := walk_offset;
        walk_length := walk_length + 1;
        ended := current_link.ends[walk_offset];
        if walk_offset = CHUNKS - 1 then
          -- moving on needs the successor from a link word read after the close
          if current_link.count = 0 then
            error "unpacker: head would leave a full cell without a known successor";
          end;
          if leave_count = 0 & context.next_valid & current_link.next != context.next then
            error "unpacker: stale next cell in the head state";
          end;
          leaves[leave_count] := walk_cell;
          leave_count := leave_count + 1;
          walk_cell := current_link.next;
          walk_offset := 0;
          if context.next_valid & u3_next_link_valid & walk_cell = context.next then
            current_link := u3_next_link;
          elsif ended then
            undefine current_link;
          else
            blocked := true;
          end;
        else
          walk_offset := walk_offset + 1;
        end;
      end;

      if blocked then
        -- the next cell's link word was not read: read it now, one more cycle
        if u3_extra then
          error "unpacker: second extra link read";
        end;
        u3_extra := true;
        u3_next_link_valid := true;
        u3_next_link := old_link[walk_cell];
        u3_context.next := walk_cell;
        u3_context.next_valid := true;
      else
        -- room for the reads in the column request FIFOs
        for c: column_t do
          column_reads[c] := 0;
        end;
        for i: 0..MAX_LENGTH-1 do
          if i < walk_length then
            column_reads[read_columns[i]] := column_reads[read_columns[i]] + 1;
          end;
        end;
        room := stream_fill + walk_length <= STREAM_DEPTH
          & free_fill + leave_count <= FREE_DEPTH
          & forall c: column_t do request_fill[c] + column_reads[c] <= REQUEST_DEPTH end;
        if room then
          u3_done := true;
          for i: 0..MAX_LENGTH-1 do
            if i < walk_length then
              request_cell[read_columns[i]][request_fill[read_columns[i]]] := reads[i];
              request_fill[read_columns[i]] := request_fill[read_columns[i]] + 1;
              stream_column[stream_fill] := read_columns[i];
              stream_fill := stream_fill + 1;
            end;
          end;

          -- departures against the packet count of each cell left
          departures[u3_queue] := departures[u3_queue] + 1;
          for i: 0..1 do
            if i < leave_count then
              if i = 0 then
                if departures[u3_queue] != u3_head_link.count then
                  error "unpacker: departures differ from the packet count";
                end;
              end;
              free_entries[free_fill].cell := leaves[i];
              free_entries[free_fill].queue := u3_queue;
              for c: column_t do
                free_entries[free_fill].outstanding[c] := request_fill[c];
              end;
              free_fill := free_fill + 1;
              departures[u3_queue] := (walk_offset = 0 ? 0 : 1);
            end;
          end;

          new_head.cell := walk_cell;
          new_head.offset := walk_offset;
          if leave_count = 0 & context.next_valid then
            new_head.next := context.next;
            new_head.next_valid := true;
          elsif leave_count = 0 & current_link.count != 0 then
            new_head.next := current_link.next;
            new_head.next_valid := true;
          elsif leave_count > 0 & !isundefined(current_link.count) & current_link.count != 0 then
            new_head.next := current_link.next;
            new_head.next_valid := true;
          else
            undefine new_head.next;
            new_head.next_valid := false;
          end;
          if !new_head.next_valid then
            undefine new_head.next;
          end;
          head_memory[u3_queue] := new_head;
        end;
      end;
    end;

    -- Unpacker U2
    if u3_done then
      done_queue := u3_queue;
    end;
    moves_u2 := u2_valid & (!u3_valid | u3_done);
    if moves_u2 then
      context := u2_word;
      if head_last_valid & head_last_queue = u2_queue then
        context := head_last;
      end;
      if u3_done & u3_queue = u2_queue then
        context := new_head;
      end;
      -- link reads sampled at this edge return the word before this edge's writes
      u3_valid := true;
      u3_queue := u2_queue;
      u3_context := context;
      u3_head_link := old_link[context.cell];
      u3_next_link_valid := context.next_valid;
      if context.next_valid then
        u3_next_link := old_link[context.next];
      else
        undefine u3_next_link;
      end;
      u3_extra := false;
      u2_valid := false;
      undefine u2_queue;
      undefine u2_word;
    elsif u2_valid then
      -- a holding request re-reads its head state, or a write two edges back is lost
      u2_word := old_head[u2_queue];
    elsif u3_done then
      u3_valid := false;
      undefine u3_queue;
      undefine u3_context;
      undefine u3_head_link;
      u3_next_link_valid := false;
      undefine u3_next_link;
      u3_extra := false;
    end;

    undefine head_last;
    head_last_valid := false;
    undefine head_last_queue;
    if u3_done then
      head_last_valid := true;
      head_last_queue := done_queue;
      head_last := new_head;
    end;

    -- Unpacker U1 and requests
    moves_u1 := u1_valid & !u2_valid;
    if moves_u1 then
      if committed[u1_queue] > 0 then
        committed[u1_queue] := committed[u1_queue] - 1;
        u2_valid := true;
        u2_queue := u1_queue;
        u2_word := old_head[u1_queue];
      end;
      u1_valid := false;
      undefine u1_queue;
    end;
    if request != QUEUES & !u1_valid then
      u1_valid := true;
      u1_queue := request;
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
    committed[queue] := 0;
    departures[queue] := 0;
    expected_sequence[queue] := 0;
    expected_index[queue] := 0;
  end;

  undefine data_deferred;
  undefine link_deferred;
  undefine spare_cell;
  for b: bank_t do
    for c: column_t do
      data_deferred[b][c].valid := false;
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
  undefine commit_first;
  undefine commit_second;
  commit_first.count := 0;
  commit_second.count := 0;
  report_fill := 0;

  u1_valid := false;
  undefine u1_queue;
  u2_valid := false;
  undefine u2_queue;
  undefine u2_word;
  u3_valid := false;
  undefine u3_queue;
  undefine u3_context;
  undefine u3_head_link;
  u3_next_link_valid := false;
  undefine u3_next_link;
  u3_extra := false;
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
