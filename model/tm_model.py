#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm_model.py : Tubingen-TM reference model and payload path load
# ----------------------------------------------------------------------------

from __future__ import annotations

import argparse
import random
from collections import deque
from dataclasses import dataclass, field

# ============================================================================
# Sizes
# ============================================================================

PORTS = 4
QUEUES_PER_PORT = 16
SLOTS_PER_PORT = 128
SEGMENTS = 4096
SEGMENT_BYTES = 2048
CHUNK_BYTES = 128
ROW_BYTES = 16
ROWS_PER_CHUNK = CHUNK_BYTES // ROW_BYTES
BEAT_BYTES = 16
LANE_BEAT_BYTES = 32
LANE_BEATS_PER_CHUNK = CHUNK_BYTES // LANE_BEAT_BYTES
HEADER_BYTES = 64
HEADER_BEATS = HEADER_BYTES // BEAT_BYTES
MAX_PACKET_BYTES = 2048
MAX_PACKETS_IN_SEGMENT = 254
COUNT_LIMIT = 255
SEQUENCE_MODULUS = 512
FLUSH_DELAY_RESET = 256
FREE_SLOTS_LOW = 16
HELD_HEADERS_FOR_FLUSH = 3

# The accepted position resets one byte before {0, 0}, so that a first
# packet of one byte at offset 0 is held like any other.
ACCEPTED_RESET = (SEQUENCE_MODULUS - 1, SEGMENT_BYTES - 1)


# ============================================================================
# Positions
# ============================================================================

def position_at_or_beyond(a: tuple[int, int], b: tuple[int, int]) -> bool:
    if a[0] == b[0]:
        return a[1] >= b[1]
    distance = (a[0] - b[0]) % SEQUENCE_MODULUS
    return 1 <= distance < SEQUENCE_MODULUS // 2


def payload_last_byte(sequence: int, offset: int, payload: int) -> tuple[int, int]:
    end = offset + payload - 1
    if end >= SEGMENT_BYTES:
        return ((sequence + 1) % SEQUENCE_MODULUS, end - SEGMENT_BYTES)
    return (sequence, end)


class ModelError(AssertionError):
    pass


def check(condition: bool, message: str) -> None:
    if not condition:
        raise ModelError(message)


# ============================================================================
# Transaction-level tile
# ============================================================================

@dataclass
class Packet:
    ident: int
    port: int
    queue: int
    length: int
    error: bool
    data: bytes
    slot: int = -1
    segment: int = 0
    next_segment: int = 0
    offset: int = 0
    sequence: int = 0
    crossing: bool = False

    @property
    def payload_length(self) -> int:
        return self.length - HEADER_BYTES

    @property
    def last_byte(self) -> tuple[int, int]:
        return payload_last_byte(self.sequence, self.offset, self.payload_length)

    @property
    def payload_segments(self) -> list[int]:
        if self.payload_length == 0:
            return []
        if self.crossing:
            return [self.segment, self.next_segment]
        return [self.segment]

    @property
    def payload_ranges(self) -> list[tuple[int, int, int]]:
        """(segment, first offset, last offset) of each payload part."""
        if self.payload_length == 0:
            return []
        end = self.offset + self.payload_length - 1
        if not self.crossing:
            return [(self.segment, self.offset, end)]
        return [(self.segment, self.offset, SEGMENT_BYTES - 1),
                (self.next_segment, 0, end - SEGMENT_BYTES)]

    def descriptor(self, link: int = 0) -> int:
        fields = (
            (self.segment, 0, 12),
            (self.next_segment, 12, 12),
            (self.offset, 24, 11),
            (self.length - 1, 35, 11),
            (link, 46, 7),
            (int(self.error), 53, 1),
            (int(self.crossing), 54, 1),
            (self.sequence, 55, 9),
        )
        word = 0
        for value, lsb, width in fields:
            word |= (value & ((1 << width) - 1)) << lsb
        return word


@dataclass
class Transfer:
    port: int
    queue: int
    segment: int
    sequence: int
    low: int
    high: int
    data: bytes
    flush: bool

    @property
    def address(self) -> int:
        return (self.segment << 4) | (self.low // CHUNK_BYTES)

    @property
    def position(self) -> tuple[int, int]:
        return (self.sequence, self.high)

    @property
    def strobe(self) -> int:
        first = self.low % CHUNK_BYTES
        count = self.high - self.low + 1
        return ((1 << count) - 1) << first


@dataclass
class QueueState:
    segment: int | None = None
    next_segment: int | None = None
    sequence: int = 0
    fill: int = 0
    packets_in_segment: int = 0
    covered: int = 0
    accepted: tuple[int, int] = ACCEPTED_RESET
    waiting: deque = field(default_factory=deque)
    held: deque = field(default_factory=deque)
    held_since: int | None = None


@dataclass
class PortState:
    queues: list[QueueState]
    supply: deque
    free_slots: deque
    empty_dequeues: int = 0
    packet_errors: int = 0
    enqueues: int = 0


class Tile:
    """Packets, segments, counts and header holds, without cycles."""

    def __init__(self, segments: int = SEGMENTS, supply_depth: int = 4):
        self.counts = [0] * segments
        self.free = set(range(segments))
        self.stale_releases = 0
        self.supply_depth = supply_depth
        self.ports = [
            PortState(
                queues=[QueueState() for _ in range(QUEUES_PER_PORT)],
                supply=deque(),
                free_slots=deque(range(SLOTS_PER_PORT)),
            )
            for _ in range(PORTS)
        ]
        self.memory: dict[int, bytearray] = {}
        self.written: dict[int, set] = {}
        self.owner: dict[int, tuple[int, int, int]] = {}
        self.pending: deque[Transfer] = deque()
        self.next_ident = 0
        for port in range(PORTS):
            self._refill(port)

    # Segment pool ----------------------------------------------------------

    @property
    def free_segments(self) -> int:
        return len(self.free)

    def _refill(self, port: int) -> None:
        supply = self.ports[port].supply
        while len(supply) < self.supply_depth and self.free:
            segment = min(self.free)
            self.free.remove(segment)
            self.counts[segment] = 1
            self.memory[segment] = bytearray(SEGMENT_BYTES)
            self.written[segment] = set()
            supply.append(segment)

    def _take(self, port: int, queue: int, sequence: int) -> int:
        supply = self.ports[port].supply
        check(bool(supply), "segment supply empty")
        segment = supply.popleft()
        self.owner[segment] = (port, queue, sequence)
        self._refill(port)
        return segment

    def _increment(self, segment: int) -> None:
        check(segment not in self.free, f"increment of free segment {segment}")
        check(self.counts[segment] < COUNT_LIMIT, f"count overflow on segment {segment}")
        self.counts[segment] += 1

    def _decrement(self, segment: int) -> bool:
        self.counts[segment] -= 1
        if self.counts[segment] == 0:
            self.free.add(segment)
            self.owner.pop(segment, None)
            return True
        return False

    def release(self, segment: int) -> bool:
        """Release from the read engine; True when the segment is freed."""
        if self.counts[segment] == 0:
            self.stale_releases += 1
            return False
        freed = self._decrement(segment)
        for port in range(PORTS):
            self._refill(port)
        return freed

    # Ingress and packing ---------------------------------------------------

    def ingress(self, port: int, queue: int, data: bytes | int, error: bool = False) -> Packet:
        if isinstance(data, int):
            data = bytes((self.next_ident + index) & 0xFF for index in range(data))
        state = self.ports[port]
        if len(data) < HEADER_BYTES:
            data = data + bytes(HEADER_BYTES - len(data))
            error = True
        elif len(data) > MAX_PACKET_BYTES:
            data = data[:MAX_PACKET_BYTES]
            error = True
        check(bool(state.free_slots), "no free header slot")
        packet = Packet(self.next_ident, port, queue, len(data), error, data)
        self.next_ident += 1
        packet.slot = state.free_slots.popleft()
        if error:
            state.packet_errors += 1
        if packet.payload_length > 0:
            self._pack(packet)
        state.queues[queue].waiting.append(packet)
        state.enqueues += 1
        return packet

    def _pack(self, packet: Packet) -> None:
        port, queue = packet.port, packet.queue
        state = self.ports[port].queues[queue]
        payload = packet.data[HEADER_BYTES:]
        if state.segment is None:
            state.segment = self._take(port, queue, state.sequence)
            state.next_segment = self._take(port, queue, (state.sequence + 1) % SEQUENCE_MODULUS)
            state.fill = 0
            state.covered = 0
            state.packets_in_segment = 0

        packet.segment = state.segment
        packet.offset = state.fill
        packet.sequence = state.sequence
        packet.crossing = state.fill + len(payload) > SEGMENT_BYTES
        if packet.crossing:
            packet.next_segment = state.next_segment

        # Increments come before the owner release of a segment left here
        for segment in packet.payload_segments:
            self._increment(segment)

        first = min(len(payload), SEGMENT_BYTES - state.fill)
        self._store(port, queue, payload[:first])
        state.packets_in_segment += 1
        if packet.crossing:
            self._move(port, queue)
            self._store(port, queue, payload[first:])
            state.packets_in_segment = 1
        elif state.fill == SEGMENT_BYTES or state.packets_in_segment == MAX_PACKETS_IN_SEGMENT:
            self._move(port, queue)

    def _store(self, port: int, queue: int, payload: bytes) -> None:
        state = self.ports[port].queues[queue]
        memory = self.memory[state.segment]
        for byte in payload:
            memory[state.fill] = byte
            state.fill += 1
            if state.fill % CHUNK_BYTES == 0:
                self._write(port, queue, state.fill, flush=False)

    def _write(self, port: int, queue: int, end: int, flush: bool) -> Transfer | None:
        state = self.ports[port].queues[queue]
        if state.covered >= end:
            return None
        transfer = Transfer(
            port, queue, state.segment, state.sequence, state.covered, end - 1,
            bytes(self.memory[state.segment][state.covered:end]), flush,
        )
        state.covered = end
        self.pending.append(transfer)
        return transfer

    def _move(self, port: int, queue: int) -> None:
        state = self.ports[port].queues[queue]
        self._write(port, queue, state.fill, flush=False)
        old = state.segment
        state.segment = state.next_segment
        state.sequence = (state.sequence + 1) % SEQUENCE_MODULUS
        state.next_segment = self._take(port, queue, (state.sequence + 1) % SEQUENCE_MODULUS)
        state.fill = 0
        state.covered = 0
        state.packets_in_segment = 0
        self._decrement(old)
        self._refill(port)

    def flush(self, port: int, queue: int) -> Transfer | None:
        """Write the open part of the current chunk; None when nothing is open."""
        state = self.ports[port].queues[queue]
        if state.segment is None:
            return None
        return self._write(port, queue, state.fill, flush=True)

    # Memory write port -----------------------------------------------------

    def accept_writes(self, limit: int | None = None) -> list[Transfer]:
        accepted = []
        while self.pending and (limit is None or len(accepted) < limit):
            transfer = self.pending.popleft()
            segment = transfer.segment
            check(segment not in self.free, f"write to free segment {segment}")
            check(self.owner.get(segment) == (transfer.port, transfer.queue, transfer.sequence),
                  f"write to segment {segment} of another owner")
            offsets = set(range(transfer.low, transfer.high + 1))
            check(not (offsets & self.written[segment]), f"byte of segment {segment} written twice")
            self.written[segment] |= offsets
            queue = self.ports[transfer.port].queues[transfer.queue]
            check(position_at_or_beyond(transfer.position, queue.accepted)
                  and transfer.position != queue.accepted, "accepted position moved back")
            queue.accepted = transfer.position
            accepted.append(transfer)
        return accepted

    # Queue manager ---------------------------------------------------------

    def dequeue(self, port: int, queue: int, now: int = 0) -> Packet | None:
        state = self.ports[port].queues[queue]
        if not state.waiting:
            self.ports[port].empty_dequeues += 1
            return None
        packet = state.waiting.popleft()
        if not state.held:
            state.held_since = now
        state.held.append(packet)
        return packet

    def payload_accepted(self, packet: Packet) -> bool:
        if packet.payload_length == 0:
            return True
        queue = self.ports[packet.port].queues[packet.queue]
        return position_at_or_beyond(queue.accepted, packet.last_byte)

    def headers_out(self, port: int, now: int = 0) -> list[Packet]:
        """Headers that leave now: oldest first per queue, other queues pass."""
        state = self.ports[port]
        sent = []
        for queue in state.queues:
            while queue.held and self.payload_accepted(queue.held[0]):
                packet = queue.held.popleft()
                for segment, low, high in packet.payload_ranges:
                    check(set(range(low, high + 1)) <= self.written[segment],
                          "header left before its payload was accepted")
                state.free_slots.append(packet.slot)
                sent.append(packet)
            queue.held_since = now if queue.held else None
        return sent

    def flush_eligible(self, port: int, queue: int, now: int, delay: int = FLUSH_DELAY_RESET) -> bool:
        state = self.ports[port]
        held = state.queues[queue].held
        if not held or self.payload_accepted(held[0]):
            return False
        waited = now - state.queues[queue].held_since >= delay
        return waited or len(held) >= HELD_HEADERS_FOR_FLUSH or len(state.free_slots) < FREE_SLOTS_LOW

    def read_payload(self, packet: Packet) -> bytes:
        """The read engine's view of a sent packet's payload."""
        return b"".join(bytes(self.memory[segment][low:high + 1])
                        for segment, low, high in packet.payload_ranges)


# ============================================================================
# Cycle-level payload path of one partition
# ============================================================================

@dataclass
class PayloadBeat:
    queue: int
    size: int
    last: bool
    packet: int
    end: int = 0


@dataclass
class HeaderBeat:
    queue: int
    packet: int
    index: int


@dataclass
class FlushToken:
    queue: int


@dataclass
class Drain:
    queue: int
    low: int
    high: int
    close: bool
    answers_flush: bool = False
    row: int = 0


@dataclass
class PathQueue:
    position: int = 0
    covered: int = 0
    pending_rows: set = field(default_factory=set)


class PayloadPath:
    """Payload FIFO, realign, packing buffer, drain and chunk lane on clk_core.

    Positions are byte counts per queue since reset. The 254-packet rule is
    left out, because no packet of 65 bytes or more can reach it before its
    segment is full.
    """

    def __init__(self, fifo_depth: int | None = None, token_takes_cycle: bool = False):
        self.fifo_depth = fifo_depth
        self.token_takes_cycle = token_takes_cycle
        self.queues = [PathQueue() for _ in range(QUEUES_PER_PORT)]
        self.fifo: deque = deque()
        self.fifo_beats = 0
        self.input_register: PayloadBeat | None = None
        self.ready = True
        self.carry = 0
        self.carry_queue = -1
        self.residue_pending = False
        self.blocked_queue: int | None = None
        self.closes: deque[Drain] = deque()
        self.flushes: deque[Drain] = deque()
        self.reading: Drain | None = None
        self.lane_buffer: deque[tuple[Drain, int]] = deque()
        self.lane_out: list[tuple[int, Drain, int]] = []
        self.flush_done: list[int] = []
        self.cycle = 0
        self.peak_fifo = 0
        self.flush_transfers = 0

    def preload(self, queue: int, position: int) -> None:
        """Start a queue at a byte position with everything before it drained."""
        self.queues[queue].position = position
        self.queues[queue].covered = position

    def request_flush(self, queue: int) -> None:
        # Behind every beat accepted so far, the one in the input register too
        self._push_input()
        self.fifo.append(FlushToken(queue))

    def _push_input(self) -> None:
        if self.input_register is not None:
            self.fifo.append(self.input_register)
            self.fifo_beats += 1
            self.input_register = None

    # Packing stage ---------------------------------------------------------

    def _row_free(self, queue: int, position: int) -> bool:
        row = (position % CHUNK_BYTES) // ROW_BYTES
        return row not in self.queues[queue].pending_rows

    def _close(self, queue: int, end: int) -> None:
        state = self.queues[queue]
        answers = False
        for drain in list(self.flushes):
            if drain.queue == queue:
                self.flushes.remove(drain)
                answers = True
        self.closes.append(Drain(queue, state.covered, end - 1, True, answers))
        state.covered = end
        state.pending_rows = set(range(ROWS_PER_CHUNK))

    def _write_row(self, queue: int, size: int) -> None:
        state = self.queues[queue]
        state.position += size
        if state.position % CHUNK_BYTES == 0:
            self._close(queue, state.position)

    def _pack(self) -> None:
        self.blocked_queue = None

        # Last row of a packet whose bytes spilled past its last beat
        if self.residue_pending:
            queue = self.carry_queue
            if not self._row_free(queue, self.queues[queue].position):
                self.blocked_queue = queue
                return
            self._write_row(queue, self.carry)
            self.carry = 0
            self.residue_pending = False
            return

        # A flush token rides with the beats unless it is given a cycle here
        while self.fifo and isinstance(self.fifo[0], FlushToken):
            token = self.fifo.popleft()
            state = self.queues[token.queue]
            if state.covered < state.position:
                self.flushes.append(Drain(token.queue, state.covered, state.position - 1, False, True))
            else:
                self.flush_done.append(token.queue)
            if self.token_takes_cycle:
                return

        if not self.fifo:
            return
        head = self.fifo[0]
        queue = head.queue
        state = self.queues[queue]
        if not self._row_free(queue, state.position):
            self.blocked_queue = queue
            return
        self.fifo.popleft()
        self.fifo_beats -= 1
        column = state.position % ROW_BYTES
        total = self.carry + head.size
        size = min(total, ROW_BYTES - column)
        self.carry = total - size
        self.carry_queue = queue
        self._write_row(queue, size)
        if head.last and self.carry > 0:
            self.residue_pending = True
        elif head.last:
            self.carry = 0

    # Read port and chunk lane ----------------------------------------------

    def _select(self) -> Drain | None:
        if self.closes:
            if self.blocked_queue is not None:
                for drain in self.closes:
                    if drain.queue == self.blocked_queue:
                        self.closes.remove(drain)
                        return drain
            return self.closes.popleft()
        if self.flushes:
            return self.flushes.popleft()
        return None

    def _read(self) -> None:
        if self.reading is None:
            self.reading = self._select()
            if self.reading is not None and not self.reading.close:
                self.queues[self.reading.queue].covered = self.reading.high + 1
                self.flush_transfers += 1
        if self.reading is None:
            return
        if len(self.lane_buffer) >= 2 and self.reading.row % 2 == 0:
            return
        drain = self.reading
        if drain.close:
            self.queues[drain.queue].pending_rows.discard(drain.row)
        if drain.row % 2 == 1:
            self.lane_buffer.append((drain, drain.row // 2))
        drain.row += 1
        if drain.row == ROWS_PER_CHUNK:
            if drain.answers_flush:
                self.flush_done.append(drain.queue)
            self.reading = None

    def _lane(self, lane_ready: bool) -> None:
        # One beat at every clk_half edge, which ends the odd cycles here
        if self.cycle % 2 == 1 and lane_ready and self.lane_buffer:
            drain, beat = self.lane_buffer.popleft()
            self.lane_out.append((self.cycle, drain, beat))

    # One clk_core cycle ----------------------------------------------------

    def step(self, offered: PayloadBeat | HeaderBeat | None, lane_ready: bool = True) -> bool:
        """Advance one cycle; True when the offered beat was accepted."""
        self._pack()
        self._read()
        self._lane(lane_ready)
        self._push_input()

        accepted = offered is not None and self.ready
        if accepted and isinstance(offered, PayloadBeat):
            self.input_register = offered

        if self.fifo_depth is None:
            self.ready = True
        else:
            in_flight = 1 if self.input_register is not None else 0
            self.ready = self.fifo_depth - self.fifo_beats - in_flight >= 1
        self.peak_fifo = max(self.peak_fifo, self.fifo_beats)
        self.cycle += 1
        return accepted


def packet_beats(queue: int, length: int, ident: int, position: int) -> list:
    """Beats of one packet; the last payload beat carries the queue position
    of the packet's last byte."""
    beats: list = [HeaderBeat(queue, ident, index) for index in range(HEADER_BEATS)]
    payload = length - HEADER_BYTES
    while payload > 0:
        size = min(BEAT_BYTES, payload)
        payload -= size
        beats.append(PayloadBeat(queue, size, payload == 0, ident, position))
    return beats


# ============================================================================
# Burst of chunk closes
# ============================================================================

@dataclass
class BurstResult:
    length: int
    fifo_depth: int | None
    peak_fifo: int
    stall_cycles: int
    cycles: int
    transfers: int


def close_burst(length: int, fifo_depth: int | None, held: int = 127) -> BurstResult:
    """Every queue holds `held` bytes of an open chunk, then one packet of
    `length` bytes goes to each queue back to back at one beat per cycle."""
    path = PayloadPath(fifo_depth)
    for queue in range(QUEUES_PER_PORT):
        path.preload(queue, held)
    offered = deque()
    for queue in range(QUEUES_PER_PORT):
        offered.extend(packet_beats(queue, length, queue, 0))

    stall = 0
    while offered:
        if path.step(offered[0]):
            offered.popleft()
        else:
            stall += 1
    last_beat = path.cycle
    while (path.fifo or path.input_register or path.residue_pending or path.closes
           or path.reading or path.lane_buffer):
        path.step(None)
        check(path.cycle < last_beat + 10_000, "burst does not drain")
    transfers = len({id(drain) for _, drain, _ in path.lane_out})
    return BurstResult(length, fifo_depth, path.peak_fifo, stall, path.cycle, transfers)


# ============================================================================
# Sustained load with held headers and flushes
# ============================================================================

@dataclass
class LoadResult:
    length: int
    pattern: str
    cycles: int
    ingress_beats_per_kcycle: int
    stall_cycles: int
    lane_load: float
    memory_port_load: float
    flush_requests_per_packet: float
    flush_transfers_per_packet: float
    flushes_absorbed: int
    peak_fifo: int
    peak_held: int
    lowest_free_slots: int
    header_wait_mean: float
    header_wait_max: int


@dataclass
class HeldHeader:
    position: int
    dequeued: int
    flushed: bool = False


class PortTop:
    """Queue manager side of one port: reports, dequeues, holds, flushes."""

    def __init__(self, dequeue_delay: int, flush_delay: int, flush_serves_held: bool = True):
        self.dequeue_delay = dequeue_delay
        self.flush_delay = flush_delay
        self.flush_serves_held = flush_serves_held
        self.accepted = [-1] * QUEUES_PER_PORT
        self.held: list[deque[HeldHeader]] = [deque() for _ in range(QUEUES_PER_PORT)]
        self.dequeues: deque[tuple[int, int, int]] = deque()
        self.flush_pending = [False] * QUEUES_PER_PORT
        self.free_slots = SLOTS_PER_PORT
        self.header_busy_until = 0
        self.waits: list[int] = []
        self.flushes = 0

    def packet_done(self, now: int, queue: int, end_position: int) -> None:
        self.dequeues.append((now + self.dequeue_delay, queue, end_position))

    def step(self, now: int, path: PayloadPath) -> None:
        while self.dequeues and self.dequeues[0][0] <= now:
            _, queue, end = self.dequeues.popleft()
            self.held[queue].append(HeldHeader(end, now))

        # Headers leave one per 4 cycles, any queue whose oldest is accepted
        if now >= self.header_busy_until:
            for queue in range(QUEUES_PER_PORT):
                held = self.held[queue]
                if held and self.accepted[queue] >= held[0].position:
                    header = held.popleft()
                    self.waits.append(now - header.dequeued)
                    self.free_slots += 1
                    self.header_busy_until = now + HEADER_BEATS
                    break

        for queue in path.flush_done:
            self.flush_pending[queue] = False
        path.flush_done.clear()

        # Flush eligibility, counting only headers that no flush has served
        for queue in range(QUEUES_PER_PORT):
            waiting = [header for header in self.held[queue]
                       if not header.flushed and self.accepted[queue] < header.position]
            if not waiting or self.flush_pending[queue]:
                continue
            if (now - waiting[0].dequeued >= self.flush_delay
                    or len(waiting) >= HELD_HEADERS_FOR_FLUSH
                    or self.free_slots < FREE_SLOTS_LOW):
                for header in self.held[queue]:
                    header.flushed = self.flush_serves_held
                self.flush_pending[queue] = True
                self.flushes += 1
                path.request_flush(queue)


def sustained_load(length: int, pattern: str = "random", packets: int = 400, seed: int = 1,
                   fifo_depth: int = 16,
                   dequeue_delay: int = 20, flush_delay: int = FLUSH_DELAY_RESET,
                   flush_serves_held: bool = True, token_takes_cycle: bool = False,
                   warm_up: int = 2000) -> LoadResult:
    """Four ports at one beat per cycle, every packet dequeued on its report."""
    generator = random.Random(seed)
    paths = [PayloadPath(fifo_depth, token_takes_cycle) for _ in range(PORTS)]
    tops = [PortTop(dequeue_delay, flush_delay, flush_serves_held) for _ in range(PORTS)]
    offered = []
    for port in range(PORTS):
        beats: deque = deque()
        filled = [0] * QUEUES_PER_PORT
        for index in range(packets):
            queue = generator.randrange(QUEUES_PER_PORT) if pattern == "random" else index % QUEUES_PER_PORT
            filled[queue] += length - HEADER_BYTES
            beats.extend(packet_beats(queue, length, index, filled[queue] - 1))
        offered.append(beats)

    # Merge: four lane beats make a line, one line per clk_half cycle
    assembling = [0] * PORTS
    lines: list[deque] = [deque() for _ in range(PORTS)]
    reports: deque = deque()
    next_port = 0
    lines_written = 0
    lane_beats = 0
    window_beats = [0] * PORTS
    last_beat = [warm_up] * PORTS
    stall = [0] * PORTS
    flushes_absorbed = 0
    peak_held = 0
    lowest_free = SLOTS_PER_PORT
    now = 0

    while any(offered):
        for port in range(PORTS):
            path, top = paths[port], tops[port]
            beat = offered[port][0] if offered[port] else None
            if isinstance(beat, HeaderBeat) and beat.index == 0 and top.free_slots == 0:
                accepted = path.step(None, lane_ready=len(lines[port]) < 2)
            else:
                accepted = path.step(beat, lane_ready=len(lines[port]) < 2)
            if beat is not None and not accepted and now >= warm_up:
                stall[port] += 1
            if accepted:
                offered[port].popleft()
                if now >= warm_up:
                    window_beats[port] += 1
                    last_beat[port] = now
                if isinstance(beat, HeaderBeat) and beat.index == 0:
                    top.free_slots -= 1
                if isinstance(beat, PayloadBeat) and beat.last:
                    top.packet_done(now, beat.queue, beat.end)
            top.step(now, path)
            peak_held = max(peak_held, sum(len(held) for held in top.held))
            lowest_free = min(lowest_free, top.free_slots)

            for _, drain, _ in path.lane_out:
                lane_beats += 1
                assembling[port] += 1
                if assembling[port] == LANE_BEATS_PER_CHUNK:
                    assembling[port] = 0
                    lines[port].append(drain)
                    if drain.close and drain.answers_flush:
                        flushes_absorbed += 1
            path.lane_out.clear()

        # Memory write port, round robin on clk_half
        if now % 2 == 1:
            for step in range(PORTS):
                port = (next_port + step) % PORTS
                if lines[port]:
                    drain = lines[port].popleft()
                    lines_written += 1
                    reports.append((now + 2, port, drain.queue, drain.high))
                    next_port = (port + 1) % PORTS
                    break
        while reports and reports[0][0] <= now:
            _, port, queue, high = reports.popleft()
            tops[port].accepted[queue] = max(tops[port].accepted[queue], high)

        now += 1
        check(now < 200_000 + packets * length, "load run does not finish")

    rates = [1000 * beats // (last - warm_up + 1) for beats, last in zip(window_beats, last_beat)]
    waits = [wait for top in tops for wait in top.waits]
    return LoadResult(
        length=length,
        pattern=pattern,
        cycles=now,
        ingress_beats_per_kcycle=min(rates),
        stall_cycles=max(stall),
        lane_load=lane_beats / (PORTS * now / 2),
        memory_port_load=lines_written / (now / 2),
        flush_requests_per_packet=sum(top.flushes for top in tops) / (packets * PORTS),
        flush_transfers_per_packet=sum(path.flush_transfers for path in paths) / (packets * PORTS),
        flushes_absorbed=flushes_absorbed,
        peak_fifo=max(path.peak_fifo for path in paths),
        peak_held=peak_held,
        lowest_free_slots=lowest_free,
        header_wait_mean=sum(waits) / max(1, len(waits)),
        header_wait_max=max(waits, default=0),
    )


# ============================================================================
# Figures
# ============================================================================

def main() -> None:
    parser = argparse.ArgumentParser(description="Tubingen-TM payload path figures")
    parser.add_argument("--packets", type=int, default=4000, help="80-byte packets per port in the load runs")
    parser.add_argument("--sweep", action="store_true", help="also search bursts over fill and length")
    arguments = parser.parse_args()

    print("Burst of closes: 16 queues holding 127 bytes, one packet to each, one beat per cycle")
    print(f"{'length':>6} {'depth':>6} {'peak FIFO':>9} {'stall':>6} {'cycles':>7}")
    for length in (80, 193):
        for depth in (None, 16, 27, 32):
            result = close_burst(length, depth)
            shown = "none" if depth is None else str(depth)
            print(f"{length:>6} {shown:>6} {result.peak_fifo:>9} {result.stall_cycles:>6} {result.cycles:>7}")

    if arguments.sweep:
        worst = max((close_burst(HEADER_BYTES + payload, None, held).peak_fifo, held, payload)
                    for held in range(CHUNK_BYTES)
                    for payload in range(1, MAX_PACKET_BYTES - HEADER_BYTES + 1)
                    if payload <= 5 * CHUNK_BYTES or payload % BEAT_BYTES == 0)
        print(f"worst burst: {worst[1]} bytes held, {worst[2]} bytes of payload, peak FIFO {worst[0]}")

    print()
    print("Sustained load, four ports, FIFO depth 16, every packet dequeued 20 cycles after its last beat")
    print(f"{'length':>6} {'queues':>7} {'beats/kc':>8} {'stall':>5} {'lane':>5} {'mw':>5} "
          f"{'flushes':>7} {'FIFO':>4} {'held':>4} {'slots':>5} {'wait':>5} {'max':>5}")
    for length, packets in ((80, arguments.packets), (2048, arguments.packets // 10)):
        for pattern in ("random", "rotate"):
            result = sustained_load(length, pattern, packets)
            print(f"{length:>6} {pattern:>7} {result.ingress_beats_per_kcycle:>8} {result.stall_cycles:>5} "
                  f"{result.lane_load:>5.2f} {result.memory_port_load:>5.2f} "
                  f"{result.flush_transfers_per_packet:>7.2f} {result.peak_fifo:>4} {result.peak_held:>4} "
                  f"{result.lowest_free_slots:>5} {result.header_wait_mean:>5.0f} {result.header_wait_max:>5}")

    print()
    print("2048-byte load with the flush request rules taken away")
    print(f"{'queues':>7} {'serves held':>11} {'token cycle':>11} {'beats/kc':>8} {'stall':>5} {'flushes':>7}")
    for pattern in ("random", "rotate"):
        for serves, token in ((True, True), (False, False), (False, True)):
            result = sustained_load(2048, pattern, arguments.packets // 10,
                                    flush_serves_held=serves, token_takes_cycle=token)
            print(f"{pattern:>7} {str(serves):>11} {str(token):>11} {result.ingress_beats_per_kcycle:>8} "
                  f"{result.stall_cycles:>5} {result.flush_transfers_per_packet:>7.2f}")


if __name__ == "__main__":
    main()
