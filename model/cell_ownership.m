-- Cell ownership between the packer, the queue manager and the unpacker

const
  QUEUES: 2;
  CELLS: 3;
  SLOTS: 2;
  MAX_LENGTH: 2;
  SEQUENCES: 4;
  DEPTH: 2;
  RESERVE: 1;

type
  queue_t: 0..QUEUES-1;
  cell_t: 0..CELLS-1;
  slot_t: 0..SLOTS-1;
  length_t: 1..MAX_LENGTH;
  index_t: 0..MAX_LENGTH-1;
  sequence_t: 0..SEQUENCES-1;
  count_t: 0..SLOTS;
  fill_t: 0..DEPTH;

  -- Data and end mark of one chunk, with the ghost flag that it has left
  chunk_t: record
    queue: queue_t;
    sequence: sequence_t;
    index: index_t;
    last: boolean;
    gone: boolean;
  end;

  -- A count of 0 means the cell is still open
  link_t: record
    next: cell_t;
    count: count_t;
    ends: array [slot_t] of boolean;
  end;

  owner_kind_t: enum { FREE, SPARE, OWNED };

  owner_t: record
    kind: owner_kind_t;
    queue: queue_t;
  end;

  kind_t: enum { SPARE_CELL, APPEND, CLOSE, COMMIT, DEQUEUE, FREE_CELL };

  message_t: record
    kind: kind_t;
    queue: queue_t;
    cell: cell_t;
    next: cell_t;
    slot: slot_t;
    count: count_t;
    chunk: chunk_t;
  end;

  channel_t: record
    fill: fill_t;
    entries: array [0..DEPTH-1] of message_t;
  end;

  position_t: record
    cell: cell_t;
    slot: slot_t;
  end;

var
  -- Channels, one a direction and pair
  manager_to_packer: channel_t;
  packer_to_manager: channel_t;
  packer_to_unpacker: channel_t;
  scheduler_to_unpacker: channel_t;
  unpacker_to_manager: channel_t;

  -- Queue manager and the memories behind it
  owner: array [cell_t] of owner_t;
  free_cells: 0..CELLS;
  spare_offered: boolean;
  link: array [cell_t] of link_t;
  data: array [cell_t] of array [slot_t] of chunk_t;

  -- Packer
  tail: array [queue_t] of position_t;
  open_count: array [queue_t] of count_t;
  spare_valid: boolean;
  spare: cell_t;
  next_sequence: array [queue_t] of sequence_t;
  packet_active: boolean;
  packet_queue: queue_t;
  packet_sequence: sequence_t;
  packet_length: length_t;
  packet_written: 0..MAX_LENGTH;
  commit_pending: boolean;
  commit_queue: queue_t;
  commit_sequence: sequence_t;

  -- Unpacker
  committed: array [queue_t] of 0..SEQUENCES;
  head: array [queue_t] of position_t;
  head_next: array [queue_t] of cell_t;
  head_next_valid: array [queue_t] of boolean;
  departures: array [queue_t] of count_t;
  expected: array [queue_t] of sequence_t;
  reading: boolean;
  read_queue: queue_t;
  read_length: length_t;
  read_done: 0..MAX_LENGTH;
  reads: array [index_t] of position_t;
  free_pending: boolean;
  free_cell: cell_t;

-- Channel operations

procedure push(var channel: channel_t; message: message_t);
begin
  assert channel.fill < DEPTH "channel overflow";
  channel.entries[channel.fill] := message;
  channel.fill := channel.fill + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < channel.fill then
      channel.entries[i] := channel.entries[i + 1];
    end;
  end;
  channel.fill := channel.fill - 1;
  undefine channel.entries[channel.fill];
end;

function room(channel: channel_t; needed: fill_t): boolean;
begin
  return channel.fill + needed <= DEPTH;
end;

function packet_in_flight(channel: channel_t; queue: queue_t; sequence: sequence_t): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < channel.fill then
      if channel.entries[i].queue = queue & channel.entries[i].chunk.sequence = sequence then
        return true;
      end;
    end;
  end;
  return false;
end;

function next_in_order(sequence: sequence_t): sequence_t;
begin
  if sequence = SEQUENCES - 1 then
    return 0;
  end;
  return sequence + 1;
end;

function owned_by(cell: cell_t; queue: queue_t): boolean;
begin
  return owner[cell].kind = OWNED & owner[cell].queue = queue;
end;

-- Allocate: the queue manager offers a free cell as the packer's spare

ruleset cell: cell_t do
  rule "allocate"
    owner[cell].kind = FREE & !spare_offered & room(manager_to_packer, 1)
  ==>
  var message: message_t;
  begin
    owner[cell].kind := SPARE;
    undefine owner[cell].queue;
    spare_offered := true;
    undefine message;
    message.kind := SPARE_CELL;
    message.cell := cell;
    push(manager_to_packer, message);
  end;
end;

rule "packer takes spare"
  manager_to_packer.fill > 0
==>
var message: message_t;
begin
  message := manager_to_packer.entries[0];
  pop(manager_to_packer);
  if message.kind != SPARE_CELL | spare_valid then
    error "packer: unexpected message";
  end;
  spare_valid := true;
  spare := message.cell;
end;

-- Ingress: only admitted packets start, since a dropped one changes no state here

ruleset queue: queue_t; length: length_t do
  rule "packet start"
    !packet_active & free_cells >= RESERVE
  ==>
  begin
    packet_active := true;
    packet_queue := queue;
    packet_sequence := next_sequence[queue];
    next_sequence[queue] := next_in_order(next_sequence[queue]);
    packet_length := length;
    packet_written := 0;
  end;
end;

-- Append one chunk at the tail, closing the cell at its last slot

rule "append"
  packet_active & packet_written < packet_length & room(packer_to_manager, 2)
  & (tail[packet_queue].slot < SLOTS - 1 | spare_valid)
  & !(packet_written + 1 = packet_length & commit_pending)
==>
var message: message_t;
    position: position_t;
begin
  position := tail[packet_queue];
  undefine message;
  message.kind := APPEND;
  message.queue := packet_queue;
  message.cell := position.cell;
  message.slot := position.slot;
  message.chunk.queue := packet_queue;
  message.chunk.sequence := packet_sequence;
  message.chunk.index := packet_written;
  message.chunk.last := packet_written + 1 = packet_length;
  message.chunk.gone := false;
  push(packer_to_manager, message);

  if packet_written = 0 | position.slot = 0 then
    open_count[packet_queue] := open_count[packet_queue] + 1;
  end;

  if position.slot = SLOTS - 1 then
    undefine message;
    message.kind := CLOSE;
    message.queue := packet_queue;
    message.cell := position.cell;
    message.next := spare;
    message.count := open_count[packet_queue];
    message.chunk.sequence := packet_sequence;
    push(packer_to_manager, message);
    tail[packet_queue].cell := spare;
    tail[packet_queue].slot := 0;
    open_count[packet_queue] := 0;
    spare_valid := false;
    undefine spare;
  else
    tail[packet_queue].slot := position.slot + 1;
  end;

  packet_written := packet_written + 1;
  if packet_written = packet_length then
    packet_active := false;
    commit_pending := true;
    commit_queue := packet_queue;
    commit_sequence := packet_sequence;
    undefine packet_queue;
    undefine packet_sequence;
    undefine packet_length;
    packet_written := 0;
  end;
end;

-- Commit only once the store has done every write of the packet

rule "commit"
  commit_pending & room(packer_to_unpacker, 1)
  & !packet_in_flight(packer_to_manager, commit_queue, commit_sequence)
==>
var message: message_t;
begin
  undefine message;
  message.kind := COMMIT;
  message.queue := commit_queue;
  push(packer_to_unpacker, message);
  commit_pending := false;
  undefine commit_queue;
  undefine commit_sequence;
end;

-- Store writes from the packer

rule "store write"
  packer_to_manager.fill > 0
==>
var message: message_t;
begin
  message := packer_to_manager.entries[0];
  pop(packer_to_manager);
  switch message.kind
  case APPEND:
    if !owned_by(message.cell, message.queue)
       | !isundefined(data[message.cell][message.slot].queue) then
      error "store: append to a cell that the queue does not own";
    end;
    data[message.cell][message.slot] := message.chunk;
    link[message.cell].ends[message.slot] := message.chunk.last;
  case CLOSE:
    if !owned_by(message.cell, message.queue) | link[message.cell].count != 0
       | owner[message.next].kind != SPARE then
      error "store: unexpected close";
    end;
    link[message.cell].next := message.next;
    link[message.cell].count := message.count;
    owner[message.next].kind := OWNED;
    owner[message.next].queue := message.queue;
    -- A reused cell gets its whole link word written, so no stale next or count survives
    undefine link[message.next].next;
    link[message.next].count := 0;
    for slot: slot_t do
      link[message.next].ends[slot] := false;
    end;
    free_cells := free_cells - 1;
    spare_offered := false;
  else
    error "store: unexpected message";
  end;
end;

-- Scheduler: one dequeue request at a time

ruleset queue: queue_t do
  rule "dequeue request"
    room(scheduler_to_unpacker, 1)
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := DEQUEUE;
    message.queue := queue;
    push(scheduler_to_unpacker, message);
  end;
end;

rule "unpacker takes commit"
  packer_to_unpacker.fill > 0
==>
var message: message_t;
begin
  message := packer_to_unpacker.entries[0];
  pop(packer_to_unpacker);
  if message.kind != COMMIT | committed[message.queue] = SEQUENCES then
    error "unpacker: unexpected commit";
  end;
  committed[message.queue] := committed[message.queue] + 1;
end;

-- Dequeue: walk the end marks from the head, then set the new head

function successor(queue: queue_t; cell: cell_t): cell_t;
begin
  if cell = head[queue].cell & head_next_valid[queue] then
    return head_next[queue];
  end;
  if link[cell].count = 0 then
    error "unpacker: crossing out of a cell whose successor is unknown";
  end;
  return link[cell].next;
end;

rule "dequeue"
  scheduler_to_unpacker.fill > 0 & !reading
==>
var message: message_t;
    queue: queue_t;
    position: position_t;
    length: 0..MAX_LENGTH;
    finished: boolean;
begin
  message := scheduler_to_unpacker.entries[0];
  pop(scheduler_to_unpacker);
  if message.kind != DEQUEUE then
    error "unpacker: unexpected message";
  end;
  queue := message.queue;

  if committed[queue] > 0 then
    committed[queue] := committed[queue] - 1;
    position := head[queue];
    length := 0;
    finished := false;
    while !finished do
      if length = MAX_LENGTH then
        error "unpacker: no end mark within the longest packet";
      end;
      reads[length] := position;
      length := length + 1;
      finished := link[position.cell].ends[position.slot];
      if position.slot = SLOTS - 1 then
        position.cell := successor(queue, position.cell);
        position.slot := 0;
      else
        position.slot := position.slot + 1;
      end;
    end;

    -- Count the packet against the cells it leaves
    departures[queue] := departures[queue] + 1;
    if position.cell != head[queue].cell then
      if departures[queue] != link[head[queue].cell].count then
        error "unpacker: departures differ from the packet count";
      end;
      free_pending := true;
      free_cell := head[queue].cell;
      if position.slot = 0 then
        departures[queue] := 0;
      else
        departures[queue] := 1;
      end;
    end;

    head[queue] := position;
    if link[position.cell].count != 0 then
      head_next[queue] := link[position.cell].next;
      head_next_valid[queue] := true;
    else
      undefine head_next[queue];
      head_next_valid[queue] := false;
    end;

    reading := true;
    read_queue := queue;
    read_length := length;
    read_done := 0;
  end;
end;

-- Depart: read each chunk and check it against the queue's order

rule "depart chunk"
  reading & read_done < read_length
==>
var position: position_t;
    chunk: chunk_t;
begin
  position := reads[read_done];
  chunk := data[position.cell][position.slot];
  if isundefined(chunk.queue) then
    error "unpacker: read of a chunk that was never written";
  end;
  if chunk.gone | chunk.queue != read_queue | chunk.sequence != expected[read_queue]
     | chunk.index != read_done | chunk.last != (read_done + 1 = read_length) then
    error "unpacker: packet out of order or corrupted";
  end;
  data[position.cell][position.slot].gone := true;
  undefine reads[read_done];
  read_done := read_done + 1;
end;

rule "depart end"
  reading & read_done = read_length & (!free_pending | room(unpacker_to_manager, 1))
==>
var message: message_t;
begin
  expected[read_queue] := next_in_order(expected[read_queue]);
  if free_pending then
    undefine message;
    message.kind := FREE_CELL;
    message.queue := read_queue;
    message.cell := free_cell;
    push(unpacker_to_manager, message);
    free_pending := false;
    undefine free_cell;
  end;
  reading := false;
  undefine read_queue;
  undefine read_length;
  read_done := 0;
end;

-- Free: the queue manager takes the cell back

rule "free"
  unpacker_to_manager.fill > 0
==>
var message: message_t;
    cell: cell_t;
begin
  message := unpacker_to_manager.entries[0];
  pop(unpacker_to_manager);
  cell := message.cell;
  if message.kind != FREE_CELL | !owned_by(cell, message.queue) then
    error "manager: free of a cell that the queue does not own";
  end;
  if link[cell].count = 0 then
    error "manager: free of an open cell";
  end;
  for slot: slot_t do
    if isundefined(data[cell][slot].queue) then
      error "manager: free of a cell with an unwritten chunk";
    elsif !data[cell][slot].gone then
      error "manager: free of a cell whose packet has not departed";
    end;
  end;
  owner[cell].kind := FREE;
  undefine owner[cell].queue;
  undefine link[cell];
  undefine data[cell];
  free_cells := free_cells + 1;
end;

startstate
begin
  undefine manager_to_packer;
  undefine packer_to_manager;
  undefine packer_to_unpacker;
  undefine scheduler_to_unpacker;
  undefine unpacker_to_manager;
  manager_to_packer.fill := 0;
  packer_to_manager.fill := 0;
  packer_to_unpacker.fill := 0;
  scheduler_to_unpacker.fill := 0;
  unpacker_to_manager.fill := 0;

  undefine owner;
  undefine link;
  undefine data;
  for cell: cell_t do
    owner[cell].kind := FREE;
  end;
  free_cells := CELLS - QUEUES;
  spare_offered := false;

  -- Each queue starts with a cell of its own, open and empty
  for queue: queue_t do
    owner[queue].kind := OWNED;
    owner[queue].queue := queue;
    link[queue].count := 0;
    for slot: slot_t do
      link[queue].ends[slot] := false;
    end;
    tail[queue].cell := queue;
    tail[queue].slot := 0;
    open_count[queue] := 0;
    next_sequence[queue] := 0;
    committed[queue] := 0;
    head[queue].cell := queue;
    head[queue].slot := 0;
    undefine head_next[queue];
    head_next_valid[queue] := false;
    departures[queue] := 0;
    expected[queue] := 0;
  end;

  spare_valid := false;
  undefine spare;
  packet_active := false;
  undefine packet_queue;
  undefine packet_sequence;
  undefine packet_length;
  packet_written := 0;
  commit_pending := false;
  undefine commit_queue;
  undefine commit_sequence;

  reading := false;
  undefine read_queue;
  undefine read_length;
  read_done := 0;
  undefine reads;
  free_pending := false;
  undefine free_cell;
end;

-- Ownership: each cell is free, the spare, or on exactly one queue's list

function on_list(queue: queue_t; cell: cell_t): boolean;
var position: cell_t;
begin
  position := head[queue].cell;
  for step: 0..CELLS-1 do
    if position = cell then
      return true;
    end;
    if position = tail[queue].cell then
      return false;
    end;
    if link[position].count = 0 then
      return false;
    end;
    position := link[position].next;
  end;
  return false;
end;

invariant "a cell on a list is owned by that queue alone"
  forall cell: cell_t do
    forall queue: queue_t do
      on_list(queue, cell) -> owned_by(cell, queue)
    end
  end;

invariant "an owned cell that is not waiting to be freed is on its queue's list"
  forall cell: cell_t do
    (owner[cell].kind = OWNED & !(free_pending & free_cell = cell)
     & !exists i: 0..DEPTH-1 do
          i < unpacker_to_manager.fill & unpacker_to_manager.entries[i].cell = cell
        end)
    -> on_list(owner[cell].queue, cell)
  end;

-- Until the store takes the close, the new tail is still the spare
invariant "the tail cell is open"
  forall queue: queue_t do
    owner[tail[queue].cell].kind != FREE
    & (owned_by(tail[queue].cell, queue) -> link[tail[queue].cell].count = 0)
  end;

function unowned_cells(): 0..CELLS;
var count: 0..CELLS;
begin
  count := 0;
  for cell: cell_t do
    if owner[cell].kind != OWNED then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "the free count is the free cells and the spare"
  free_cells = unowned_cells();

liveness "every stored packet can leave and the buffer drain"
  !packet_active & !commit_pending & !reading
  & packer_to_manager.fill = 0 & packer_to_unpacker.fill = 0
  & unpacker_to_manager.fill = 0
  & forall queue: queue_t do
      committed[queue] = 0 & head[queue].cell = tail[queue].cell
      & head[queue].slot = tail[queue].slot
    end;
