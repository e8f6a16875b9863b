-- ----------------------------------------------------------------------------
-- lifecycle.m : segment lifecycle, header hold and flush messages
-- ----------------------------------------------------------------------------

-- One port at reduced size: two queues share three segments of four bytes,
-- chunks are two bytes, and at most three packets are unreleased. The
-- position compare keeps its rule with an eight-value sequence (window 1 to
-- 3), and two packets per segment stand for the 254-packet rule. A run has
-- four arrivals and starts one segment before the sequence wrap.

const
  QUEUES                 : 2;
  SEGMENTS               : 3;
  PACKETS                : 3;
  SEGMENT_BYTES          : 4;
  CHUNK_BYTES            : 2;
  PAYLOAD_MAX            : 3;
  MAX_PACKETS_IN_SEGMENT : 2;
  COUNT_MAX              : MAX_PACKETS_IN_SEGMENT + 1;
  SEQUENCES              : 8;
  DESCRIPTOR_DEPTH       : 2;
  DRAIN_DEPTH            : 3;
  LANE_DEPTH             : 2;
  ARRIVALS               : 4;
  FIRST_SEQUENCE         : SEQUENCES - 1;

  -- A crossing packet counts as the first packet of its new segment
  CROSSING_COUNTS_IN_NEW : true;

  -- The accepted position starts one byte before the first byte of a queue
  ACCEPTED_BEFORE_START  : true;

  -- A close takes over the waiting flush of its chunk
  CLOSE_ABSORBS_FLUSH    : true;

  -- Positions compare modulo the sequence wrap
  WRAPPING_COMPARE       : true;

  -- The owner release follows the descriptor of its last packet
  OWNER_AFTER_DESCRIPTOR : true;

type
  queue_t    : scalarset(QUEUES);
  segment_t  : scalarset(SEGMENTS);
  slot_t     : scalarset(PACKETS);
  offset_t   : 0..SEGMENT_BYTES-1;
  fill_t     : 0..SEGMENT_BYTES;
  sequence_t : 0..SEQUENCES-1;
  length_t   : 0..PAYLOAD_MAX;
  count_t    : 0..COUNT_MAX;
  packets_t  : 0..MAX_PACKETS_IN_SEGMENT;

  position_t : record
    sequence : sequence_t;
    offset   : offset_t;
  end;

  queue_state_t : record
    has_segment : boolean;
    segment     : segment_t;
    sequence    : sequence_t;
    fill        : fill_t;
    drained     : fill_t;
    packets     : packets_t;
  end;

  transfer_t : record
    close         : boolean;
    queue         : queue_t;
    segment       : segment_t;
    sequence      : sequence_t;
    low           : offset_t;
    high          : offset_t;
    answers_flush : boolean;
  end;

  lane_message_t : record
    owner_release : boolean;
    slot          : slot_t;
    segment       : segment_t;
  end;

  packet_state_t : enum { FREE, STORED, QUEUED, DEQUEUED, READ };

  packet_t : record
    state          : packet_state_t;
    queue          : queue_t;
    length         : length_t;
    segment        : segment_t;
    next_segment   : segment_t;
    crossing       : boolean;
    offset         : offset_t;
    sequence       : sequence_t;
    release_first  : boolean;
    release_second : boolean;
  end;

var
  -- Traffic
  arrivals_left    : 0..ARRIVALS;

  -- Partition
  queues           : array [queue_t] of queue_state_t;
  has_supply       : boolean;
  supply           : segment_t;
  drain            : array [0..DRAIN_DEPTH-1] of transfer_t;
  drain_count      : 0..DRAIN_DEPTH;
  flush_request    : array [queue_t] of boolean;

  -- Chunk lane and memory write port
  lane             : array [0..LANE_DEPTH-1] of transfer_t;
  lane_count       : 0..LANE_DEPTH;

  -- Descriptor lane
  descriptors      : array [0..DESCRIPTOR_DEPTH-1] of lane_message_t;
  descriptor_count : 0..DESCRIPTOR_DEPTH;

  -- Queue manager
  order            : array [queue_t] of array [0..PACKETS-1] of slot_t;
  order_count      : array [queue_t] of 0..PACKETS;
  dequeued         : array [queue_t] of 0..PACKETS;
  accepted         : array [queue_t] of position_t;
  flush_pending    : array [queue_t] of boolean;

  -- Reference counts and bitmap
  counts           : array [segment_t] of count_t;
  free_map         : array [segment_t] of boolean;

  -- Packets and external memory, for checking
  packets          : array [slot_t] of packet_t;
  written          : array [segment_t] of array [offset_t] of boolean;
  owner_queue      : array [segment_t] of queue_t;
  owner_sequence   : array [segment_t] of sequence_t;

-- ============================================================================
-- Positions
-- ============================================================================

function at_or_beyond(a : position_t; b : position_t) : boolean;
var
  distance : 0..SEQUENCES-1;
begin
  if a.sequence = b.sequence then
    return a.offset >= b.offset;
  end;
  if !WRAPPING_COMPARE then
    return a.sequence > b.sequence;
  end;
  distance := (a.sequence + SEQUENCES - b.sequence) % SEQUENCES;
  return distance >= 1 & distance < SEQUENCES / 2;
end;

-- The hold test: the accepted position is at or beyond the last payload byte
function payload_accepted(queue : queue_t; slot : slot_t) : boolean;
var
  last : position_t;
begin
  if packets[slot].crossing then
    last.sequence := (packets[slot].sequence + 1) % SEQUENCES;
    last.offset   := packets[slot].offset + packets[slot].length - SEGMENT_BYTES - 1;
  else
    last.sequence := packets[slot].sequence;
    last.offset   := packets[slot].offset + packets[slot].length - 1;
  end;
  return at_or_beyond(accepted[queue], last);
end;

function payload_written(packet : packet_t) : boolean;
begin
  if packet.crossing then
    return (forall byte : offset_t do
              byte >= packet.offset -> written[packet.segment][byte]
            end)
         & (forall byte : offset_t do
              byte < packet.offset + packet.length - SEGMENT_BYTES -> written[packet.next_segment][byte]
            end);
  end;
  return forall byte : offset_t do
           (byte >= packet.offset & byte < packet.offset + packet.length) -> written[packet.segment][byte]
         end;
end;

function uses_segment(packet : packet_t; segment : segment_t) : boolean;
begin
  if packet.state = FREE | packet.length = 0 then
    return false;
  end;
  if packet.state = READ then
    return (packet.release_first & packet.segment = segment)
         | (packet.release_second & packet.next_segment = segment);
  end;
  return packet.segment = segment | (packet.crossing & packet.next_segment = segment);
end;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_packet(var packet : packet_t);
begin
  undefine packet;
  packet.state := FREE;
end;

procedure push_descriptor(slot : slot_t);
begin
  assert descriptor_count < DESCRIPTOR_DEPTH "descriptor lane overflow";
  undefine descriptors[descriptor_count];
  descriptors[descriptor_count].owner_release := false;
  descriptors[descriptor_count].slot          := slot;
  descriptor_count := descriptor_count + 1;
end;

procedure push_owner_release(segment : segment_t);
begin
  assert descriptor_count < DESCRIPTOR_DEPTH "descriptor lane overflow";
  undefine descriptors[descriptor_count];
  descriptors[descriptor_count].owner_release := true;
  descriptors[descriptor_count].segment       := segment;
  descriptor_count := descriptor_count + 1;
end;

procedure pop_descriptor();
begin
  for index : 0..DESCRIPTOR_DEPTH-2 do
    if index + 1 < descriptor_count then
      descriptors[index] := descriptors[index + 1];
    end;
  end;
  descriptor_count := descriptor_count - 1;
  undefine descriptors[descriptor_count];
end;

procedure remove_drain(position : 0..DRAIN_DEPTH-1);
begin
  for index : 0..DRAIN_DEPTH-2 do
    if index >= position & index + 1 < drain_count then
      drain[index] := drain[index + 1];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drain[drain_count];
end;

procedure push_drain(close : boolean; queue : queue_t; low : offset_t; high : offset_t; answers_flush : boolean);
begin
  assert drain_count < DRAIN_DEPTH "drain queue overflow";
  undefine drain[drain_count];
  drain[drain_count].close         := close;
  drain[drain_count].queue         := queue;
  drain[drain_count].segment       := queues[queue].segment;
  drain[drain_count].sequence      := queues[queue].sequence;
  drain[drain_count].low           := low;
  drain[drain_count].high          := high;
  drain[drain_count].answers_flush := answers_flush;
  drain_count := drain_count + 1;
end;

procedure free_segment(segment : segment_t);
begin
  free_map[segment] := true;
  undefine owner_queue[segment];
  undefine owner_sequence[segment];
  for byte : offset_t do
    written[segment][byte] := false;
  end;
end;

procedure release_count(segment : segment_t);
begin
  assert counts[segment] > 0 "release of a segment whose count is zero";
  counts[segment] := counts[segment] - 1;
  if counts[segment] = 0 then
    free_segment(segment);
  end;
end;

-- ============================================================================
-- Packing
-- ============================================================================

-- Close every chunk below the fill position, and the open part when the
-- queue leaves its segment. A waiting flush of the same chunk is taken over.
function waiting_flush(queue : queue_t) : 0..DRAIN_DEPTH;
begin
  for index : 0..DRAIN_DEPTH-1 do
    if index < drain_count then
      if !drain[index].close & drain[index].queue = queue then
        return index;
      end;
    end;
  end;
  return DRAIN_DEPTH;
end;

procedure close_chunk(queue : queue_t; high : offset_t);
var
  flush_index : 0..DRAIN_DEPTH;
  answers     : boolean;
begin
  answers := false;
  if CLOSE_ABSORBS_FLUSH then
    flush_index := waiting_flush(queue);
    if flush_index < DRAIN_DEPTH then
      remove_drain(flush_index);
      answers := true;
    end;
  end;
  push_drain(true, queue, queues[queue].drained, high, answers);
  queues[queue].drained := high + 1;
end;

procedure close_chunks(queue : queue_t; leaving : boolean);
var
  boundary : fill_t;
begin
  while queues[queue].drained < queues[queue].fill do
    boundary := (queues[queue].drained / CHUNK_BYTES + 1) * CHUNK_BYTES;
    if boundary <= queues[queue].fill then
      close_chunk(queue, boundary - 1);
    elsif leaving then
      close_chunk(queue, queues[queue].fill - 1);
    else
      return;
    end;
  end;
end;

procedure take_segment(queue : queue_t);
begin
  assert has_supply "segment taken from an empty supply";
  queues[queue].has_segment := true;
  queues[queue].segment     := supply;
  queues[queue].fill        := 0;
  queues[queue].drained     := 0;
  queues[queue].packets     := 0;
  owner_queue[supply]       := queue;
  owner_sequence[supply]    := queues[queue].sequence;
  has_supply := false;
  undefine supply;
end;

procedure leave_segment(queue : queue_t);
begin
  queues[queue].has_segment := false;
  queues[queue].sequence    := (queues[queue].sequence + 1) % SEQUENCES;
  undefine queues[queue].segment;
  undefine queues[queue].fill;
  undefine queues[queue].drained;
  undefine queues[queue].packets;
end;

procedure store_packet(queue : queue_t; length : length_t; slot : slot_t);
var
  old_segment : segment_t;
begin
  clear_packet(packets[slot]);
  packets[slot].state    := STORED;
  packets[slot].queue    := queue;
  packets[slot].length   := length;
  packets[slot].crossing := false;

  if length = 0 then
    push_descriptor(slot);
    return;
  end;

  if !queues[queue].has_segment then
    take_segment(queue);
  end;
  packets[slot].segment  := queues[queue].segment;
  packets[slot].offset   := queues[queue].fill;
  packets[slot].sequence := queues[queue].sequence;

  -- Payload within the current segment
  if queues[queue].fill + length <= SEGMENT_BYTES then
    queues[queue].fill    := queues[queue].fill + length;
    queues[queue].packets := queues[queue].packets + 1;
    if queues[queue].fill = SEGMENT_BYTES | queues[queue].packets = MAX_PACKETS_IN_SEGMENT then
      close_chunks(queue, true);
      old_segment := queues[queue].segment;
      if !OWNER_AFTER_DESCRIPTOR then
        push_owner_release(old_segment);
      end;
      push_descriptor(slot);
      if OWNER_AFTER_DESCRIPTOR then
        push_owner_release(old_segment);
      end;
      leave_segment(queue);
    else
      close_chunks(queue, false);
      push_descriptor(slot);
    end;
    return;
  end;

  -- Payload crossing into the next segment
  packets[slot].crossing := true;
  old_segment := queues[queue].segment;
  queues[queue].fill := SEGMENT_BYTES;
  close_chunks(queue, true);
  leave_segment(queue);
  take_segment(queue);
  packets[slot].next_segment := queues[queue].segment;
  queues[queue].fill := packets[slot].offset + length - SEGMENT_BYTES;
  if CROSSING_COUNTS_IN_NEW then
    queues[queue].packets := 1;
  end;
  close_chunks(queue, false);
  if !OWNER_AFTER_DESCRIPTOR then
    push_owner_release(old_segment);
  end;
  push_descriptor(slot);
  if OWNER_AFTER_DESCRIPTOR then
    push_owner_release(old_segment);
  end;
end;

-- ============================================================================
-- Partition rules
-- ============================================================================

ruleset queue : queue_t; length : length_t; slot : slot_t do
  rule "packet arrives"
    arrivals_left > 0
    & packets[slot].state = FREE
    & descriptor_count = 0
    & drain_count + 2 <= DRAIN_DEPTH
    & (length = 0
       | (queues[queue].has_segment & queues[queue].fill + length <= SEGMENT_BYTES)
       | has_supply)
  ==>
  begin
    arrivals_left := arrivals_left - 1;
    store_packet(queue, length, slot);
  end;
end;

ruleset queue : queue_t do
  rule "flush reaches the packing stage"
    flush_request[queue] & drain_count < DRAIN_DEPTH
  ==>
  begin
    flush_request[queue] := false;
    if queues[queue].has_segment then
      if queues[queue].drained < queues[queue].fill then
        push_drain(false, queue, queues[queue].drained, queues[queue].fill - 1, true);
        return;
      end;
    end;
    flush_pending[queue] := false;
  end;
end;

-- Closes go in any order across queues, which covers the priority of the
-- blocked queue. A flush goes only when no close waits.
ruleset index : 0..DRAIN_DEPTH-1 do
  rule "transfer handed to the chunk lane"
    index < drain_count
    & lane_count < LANE_DEPTH
    & (forall earlier : 0..DRAIN_DEPTH-1 do
         earlier < index -> drain[earlier].queue != drain[index].queue
       end)
    & (drain[index].close
       | forall other : 0..DRAIN_DEPTH-1 do
           other < drain_count -> !drain[other].close
         end)
  ==>
  var
    transfer : transfer_t;
  begin
    transfer := drain[index];
    remove_drain(index);
    lane[lane_count] := transfer;
    lane_count := lane_count + 1;
    if !transfer.close then
      assert queues[transfer.queue].has_segment
           & queues[transfer.queue].segment = transfer.segment
           & queues[transfer.queue].drained = transfer.low "flush of a chunk that has moved on";
      queues[transfer.queue].drained := transfer.high + 1;
    end;
    if transfer.answers_flush then
      assert flush_pending[transfer.queue] "flush answered twice";
      flush_pending[transfer.queue] := false;
    end;
  end;
end;

-- ============================================================================
-- Memory write port
-- ============================================================================

rule "chunk accepted"
  lane_count > 0
==>
var
  transfer : transfer_t;
  position : position_t;
begin
  transfer := lane[0];
  for index : 0..LANE_DEPTH-2 do
    if index + 1 < lane_count then
      lane[index] := lane[index + 1];
    end;
  end;
  lane_count := lane_count - 1;
  undefine lane[lane_count];

  assert !free_map[transfer.segment] "write to a free segment";
  assert owner_queue[transfer.segment] = transfer.queue
       & owner_sequence[transfer.segment] = transfer.sequence "write to a segment of another owner";
  for byte : offset_t do
    if byte >= transfer.low & byte <= transfer.high then
      assert !written[transfer.segment][byte] "byte written twice";
      written[transfer.segment][byte] := true;
    end;
  end;

  position.sequence := transfer.sequence;
  position.offset   := transfer.high;
  assert at_or_beyond(position, accepted[transfer.queue])
       & position != accepted[transfer.queue] "accepted position moved back";
  accepted[transfer.queue] := position;
end;

-- ============================================================================
-- Top rules
-- ============================================================================

rule "descriptor lane applied"
  descriptor_count > 0
==>
var
  message : lane_message_t;
  queue   : queue_t;
begin
  message := descriptors[0];
  pop_descriptor();

  if message.owner_release then
    release_count(message.segment);
    return;
  end;

  -- Increments, then the enqueue report
  if packets[message.slot].length > 0 then
    assert !free_map[packets[message.slot].segment] "increment of a free segment";
    assert counts[packets[message.slot].segment] < COUNT_MAX "count overflow";
    counts[packets[message.slot].segment] := counts[packets[message.slot].segment] + 1;
    if packets[message.slot].crossing then
      assert !free_map[packets[message.slot].next_segment] "increment of a free segment";
      assert counts[packets[message.slot].next_segment] < COUNT_MAX "count overflow";
      counts[packets[message.slot].next_segment] := counts[packets[message.slot].next_segment] + 1;
    end;
  end;
  queue := packets[message.slot].queue;
  packets[message.slot].state := QUEUED;
  order[queue][order_count[queue]] := message.slot;
  order_count[queue] := order_count[queue] + 1;
end;

ruleset queue : queue_t do

  rule "dequeue"
    dequeued[queue] < order_count[queue]
  ==>
  begin
    packets[order[queue][dequeued[queue]]].state := DEQUEUED;
    dequeued[queue] := dequeued[queue] + 1;
  end;

  rule "held header sent"
    dequeued[queue] > 0
    & (packets[order[queue][0]].length = 0
       | payload_accepted(queue, order[queue][0]))
  ==>
  var
    slot : slot_t;
  begin
    slot := order[queue][0];
    assert packets[slot].length = 0 | payload_written(packets[slot]) "header left before its payload was accepted";
    for index : 0..PACKETS-2 do
      if index + 1 < order_count[queue] then
        order[queue][index] := order[queue][index + 1];
      end;
    end;
    order_count[queue] := order_count[queue] - 1;
    undefine order[queue][order_count[queue]];
    dequeued[queue] := dequeued[queue] - 1;

    if packets[slot].length = 0 then
      clear_packet(packets[slot]);
    else
      packets[slot].state          := READ;
      packets[slot].release_first  := true;
      packets[slot].release_second := packets[slot].crossing;
    end;
  end;

  rule "flush requested"
    dequeued[queue] > 0
    & !flush_pending[queue]
    & packets[order[queue][0]].length > 0
    & !payload_accepted(queue, order[queue][0])
  ==>
  begin
    flush_pending[queue] := true;
    flush_request[queue] := true;
  end;

end;

-- ============================================================================
-- Segment supply and releases
-- ============================================================================

ruleset segment : segment_t do
  rule "segment allocated"
    free_map[segment] & !has_supply
  ==>
  begin
    free_map[segment] := false;
    counts[segment]   := 1;
    has_supply        := true;
    supply            := segment;
  end;
end;

ruleset slot : slot_t do
  rule "release from the read engine"
    packets[slot].state = READ
  ==>
  begin
    if packets[slot].release_first then
      packets[slot].release_first := false;
      release_count(packets[slot].segment);
    else
      packets[slot].release_second := false;
      release_count(packets[slot].next_segment);
    end;
    if !packets[slot].release_first & !packets[slot].release_second then
      clear_packet(packets[slot]);
    end;
  end;
end;

-- Keep the end of a run enabled, so that only a state with work left and no
-- rule to do it counts as a deadlock.
rule "traffic done"
  arrivals_left = 0
  & descriptor_count = 0
  & drain_count = 0
  & lane_count = 0
  & (forall slot : slot_t do packets[slot].state = FREE end)
==>
begin
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "after initialisation"
begin
  arrivals_left := ARRIVALS;
  for queue : queue_t do
    undefine queues[queue];
    queues[queue].has_segment := false;
    queues[queue].sequence    := FIRST_SEQUENCE;
    flush_request[queue]      := false;
    flush_pending[queue]      := false;
    undefine order[queue];
    order_count[queue]        := 0;
    dequeued[queue]           := 0;
    if ACCEPTED_BEFORE_START then
      accepted[queue].sequence := (FIRST_SEQUENCE + SEQUENCES - 1) % SEQUENCES;
      accepted[queue].offset   := SEGMENT_BYTES - 1;
    else
      accepted[queue].sequence := FIRST_SEQUENCE;
      accepted[queue].offset   := 0;
    end;
  end;
  has_supply := false;
  undefine supply;
  undefine drain;
  drain_count := 0;
  undefine lane;
  lane_count := 0;
  undefine descriptors;
  descriptor_count := 0;
  for segment : segment_t do
    counts[segment]   := 0;
    free_map[segment] := true;
    undefine owner_queue[segment];
    undefine owner_sequence[segment];
    for byte : offset_t do
      written[segment][byte] := false;
    end;
  end;
  for slot : slot_t do
    clear_packet(packets[slot]);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a free segment has no owner, packet or write"
  forall segment : segment_t do
    free_map[segment] ->
      (counts[segment] = 0
       & !(has_supply & supply = segment)
       & (forall queue : queue_t do
            queues[queue].has_segment -> queues[queue].segment != segment
          end)
       & (forall slot : slot_t do
            !uses_segment(packets[slot], segment)
          end)
       & (forall index : 0..DRAIN_DEPTH-1 do
            index < drain_count -> drain[index].segment != segment
          end)
       & (forall index : 0..LANE_DEPTH-1 do
            index < lane_count -> lane[index].segment != segment
          end))
  end;

invariant "the hold test matches the accepted bytes"
  forall queue : queue_t do
    forall index : 0..PACKETS-1 do
      index < order_count[queue] ->
        (packets[order[queue][index]].length = 0
         | payload_accepted(queue, order[queue][index])
           = payload_written(packets[order[queue][index]]))
    end
  end;

liveness "every held header leaves"
  forall queue : queue_t do
    dequeued[queue] = 0
  end;
