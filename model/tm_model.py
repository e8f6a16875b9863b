#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm_model.py : Tubingen-TM reference model and payload path load
# ----------------------------------------------------------------------------

from __future__ import annotations

import argparse
import random
from collections import deque
from concurrent.futures import ProcessPoolExecutor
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

PAYLOAD_DEPTH = 24
CLOSE_DEPTH = 4
JOB_WAIT = 1024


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
    start: bool = False


@dataclass
class StartToken:
    queue: int


@dataclass
class FlushToken:
    queue: int
    offset: int


@dataclass
class Drain:
    queue: int
    low: int
    high: int
    close: bool
    answers_flush: bool = False
    row: int = 0
    waited: int = 0


@dataclass
class Row:
    queue: int
    row: int
    close: bool = False
    chunk_end: int = 0


@dataclass
class PathQueue:
    position: int = 0
    table: int = 0
    covered: int = 0
    pending_rows: set = field(default_factory=set)


class PayloadPath:
    """Payload FIFO, write stage, packing buffer, drain and chunk lane of one
    partition on clk_core, cycle by cycle as the RTL runs them.

    Positions are byte counts per queue since reset. The 254-packet rule is
    left out, because no packet of 65 bytes or more can reach it before its
    segment is full. Cycles with an even number have half_phase low, so
    drain jobs start in them.

    flush_rule selects when a flush job may take the read port:

    backlog   the RTL: the FIFO holds no entry behind its head, and after
              JOB_WAIT cycles ahead of every close
    idle      as backlog, and also no close can follow within four cycles
    distant   as idle, and after JOB_WAIT cycles also without the backlog
              test, but only while no close waits and none can follow
              within four cycles
    """

    def __init__(self, fifo_depth: int | None = None, flush_rule: str = "backlog"):
        self.fifo_depth = fifo_depth
        self.flush_rule = flush_rule
        self.queues = [PathQueue() for _ in range(QUEUES_PER_PORT)]
        self.cycle = 0

        # Ingress
        self.ready = True
        self.input_register: PayloadBeat | HeaderBeat | None = None
        self.fifo: deque = deque()
        self.ended_queue: int | None = None
        self.arriving = 0
        self.flush_wait = [False] * QUEUES_PER_PORT
        self.flush_pick: int | None = None
        self.flush_last = QUEUES_PER_PORT - 1

        # Writer
        self.stage: Row | FlushToken | None = None
        self.live = False
        self.live_queue = -1
        self.live_start = 0
        self.live_beats = 0
        self.residue: Row | None = None
        self.blocked_queue: int | None = None
        self.blocked_previous: int | None = None

        # Drain
        self.closes: deque[Drain] = deque()
        self.close_now: Drain | None = None
        self.flushes: deque[Drain] = deque()
        self.job_leaving = 0
        self.reading: Drain | None = None
        self.pair: tuple[Drain, int] | None = None
        self.lane: tuple[Drain, int] | None = None
        self.taken = False
        self.lane_out: list[tuple[int, Drain, int]] = []
        self.flush_done: list[int] = []

        # Figures
        self.peak_fifo = 0
        self.flush_transfers = 0
        self.overdue_starts = 0
        self.longest_job_wait = 0
        self.writer_stalls = 0

    @property
    def residue_pending(self) -> bool:
        return self.residue is not None

    @property
    def busy(self) -> bool:
        return bool(self.fifo or self.input_register or self.stage or self.residue or self.closes
                    or self.flushes or self.reading or self.pair or self.lane)

    def preload(self, queue: int, position: int) -> None:
        """Start a queue at a byte position with everything before it drained."""
        state = self.queues[queue]
        state.position = state.table = state.covered = position

    def request_flush(self, queue: int) -> None:
        self.flush_wait[queue] = True

    # Write stage -----------------------------------------------------------

    def _perform(self) -> bool:
        """Write the stage's row or hand its flush to the drain; False on a stall."""
        entry = self.stage
        if entry is None:
            return True
        if isinstance(entry, FlushToken):
            state = self.queues[entry.queue]
            if state.covered < entry.offset:
                self.flushes.append(Drain(entry.queue, state.covered, entry.offset - 1, False, True))
            else:
                self.flush_done.append(entry.queue)
            return True
        state = self.queues[entry.queue]
        if entry.row in state.pending_rows or (entry.close and len(self.closes) >= CLOSE_DEPTH):
            self.blocked_queue = entry.queue
            return False
        if entry.close:
            answers = False
            for drain in list(self.flushes):
                if drain.queue == entry.queue:
                    self.flushes.remove(drain)
                    self.flush_done.append(entry.queue)
                    answers = True
            self.closes.append(Drain(entry.queue, state.covered, entry.chunk_end - 1, True, answers))
            self.close_now = self.closes[-1]
            state.covered = entry.chunk_end
            state.pending_rows = set(range(ROWS_PER_CHUNK))
        return True

    def _advance(self, stalled: bool) -> None:
        """Load the stage from the FIFO head, or take a start token alone."""
        head = self.fifo[0] if self.fifo else None
        if stalled:
            if self.residue is None and isinstance(head, StartToken):
                self._start(self.fifo.popleft())
            return
        self.stage = None
        if self.residue is not None:
            self.stage = self.residue
            self.residue = None
            if isinstance(head, StartToken):
                self._start(self.fifo.popleft())
            return
        if head is None:
            return
        self.fifo.popleft()
        if isinstance(head, StartToken):
            self._start(head)
        elif isinstance(head, FlushToken):
            self.stage = head
        else:
            self.stage = self._beat(head)

    def _start(self, token: StartToken) -> None:
        self.live = True
        self.live_queue = token.queue
        self.live_start = self.queues[token.queue].position
        self.live_beats = 0

    def _beat(self, beat: PayloadBeat) -> Row:
        state = self.queues[self.live_queue]
        position = self.live_start + BEAT_BYTES * self.live_beats
        rotation = position % ROW_BYTES
        reach = rotation + beat.size - 1
        row = (position // ROW_BYTES) % ROWS_PER_CHUNK
        chunk_end = (position // CHUNK_BYTES + 1) * CHUNK_BYTES
        self.live_beats += 1
        self.live = not beat.last
        state.position += beat.size
        if beat.last and reach >= ROW_BYTES:
            self.residue = Row(self.live_queue, (row + 1) % ROWS_PER_CHUNK)
        return Row(self.live_queue, row, row == ROWS_PER_CHUNK - 1 and reach >= ROW_BYTES - 1, chunk_end)

    def _close_distant(self) -> bool:
        """No close can need the read port within the next four cycles: a packet
        is being written and its next row is one of rows 0 to 3, or nothing is
        on its way to the writer."""
        if self.live:
            position = self.live_start + BEAT_BYTES * self.live_beats
            return (position // ROW_BYTES) % ROWS_PER_CHUNK < ROWS_PER_CHUNK // 2
        return (self.residue is None and self.stage is None and not self.fifo
                and self.input_register is None)

    # Read port and chunk lane ----------------------------------------------

    def _drain(self, backlog: bool, lane_ready: bool) -> None:
        low = self.cycle % 2 == 0
        close_push = self.close_now is not None

        can_load = self.lane is None or self.taken
        load = low and self.pair is not None and can_load
        if load:
            drain, beat = self.pair
            self.lane = self.pair
            self.pair = None
            if beat == LANE_BEATS_PER_CHUNK - 1:
                if not drain.close:
                    self.flush_done.append(drain.queue)
                if self.reading is drain:
                    self.reading = None
        elif low and can_load:
            self.lane = None
        free_pair = self.pair is None
        job_done = self.reading is None

        # Start decision
        job = self.flushes[0] if self.flushes else None
        overdue = job is not None and job.waited >= JOB_WAIT
        distant = self.flush_rule == "backlog" or self._close_distant()
        safe = not backlog and distant
        start_ready = low and job_done and free_pair
        chosen = None
        if overdue and self.flush_rule == "distant" and not self.closes:
            if start_ready and not close_push and distant:
                chosen = job
                self.overdue_starts += 1
        elif overdue and self.flush_rule != "distant":
            if start_ready and not close_push:
                chosen = job
                self.overdue_starts += 1
        elif start_ready:
            if close_push:
                chosen = self.close_now
            elif self.closes:
                chosen = self.closes[0]
                for drain in self.closes:
                    if drain.queue == self.blocked_previous:
                        chosen = drain
                        break
            elif job is not None and safe:
                chosen = job
        for drain in self.flushes:
            drain.waited += 1
        if chosen is not None:
            if chosen.close:
                self.closes.remove(chosen)
            else:
                self.flushes.remove(chosen)
                self.job_leaving = 2
                self.queues[chosen.queue].covered = chosen.high + 1
                self.flush_transfers += 1
            self.reading = chosen
            chosen.row = 0
            if not chosen.close:
                self.longest_job_wait = max(self.longest_job_wait, chosen.waited)

        # Row reads, even rows in low cycles
        drain = self.reading
        if drain is not None and drain.row < ROWS_PER_CHUNK:
            even = drain.row % 2 == 0
            if (even and low and (free_pair or chosen is drain)) or (not even and not low):
                if drain.close:
                    self.queues[drain.queue].pending_rows.discard(drain.row)
                if not even:
                    self.pair = (drain, drain.row // 2)
                drain.row += 1

        # The top takes a beat at the clk_half edge that ends a high cycle
        if not low:
            self.taken = self.lane is not None and lane_ready
            if self.taken:
                self.lane_out.append((self.cycle, *self.lane))

    # Ingress ---------------------------------------------------------------

    def _ingress(self, count: int) -> bool:
        """FIFO write from the input register, or a flush token; True on a write."""
        entry = self.input_register
        ended = self.ended_queue
        self.ended_queue = None
        write = None
        if isinstance(entry, PayloadBeat):
            write = entry
            self.arriving += entry.size
            if entry.last:
                self.queues[entry.queue].table += self.arriving
                self.arriving = 0
                self.ended_queue = entry.queue
        elif isinstance(entry, HeaderBeat) and entry.start:
            write = StartToken(entry.queue)

        pick = self.flush_pick
        token_queued = any(isinstance(item, FlushToken) for item in self.fifo)
        space = not self.flushes and not self.job_leaving and not isinstance(self.stage, FlushToken)
        fits = self.fifo_depth is None or count + int(self.ready) + 2 <= self.fifo_depth
        if (write is None and pick is not None and fits and space and not token_queued
                and pick != ended):
            write = FlushToken(pick, self.queues[pick].table)
            self.flush_wait[pick] = False
            self.flush_last = pick

        # Round robin from the queue after the last token
        self.flush_pick = None
        for step in range(1, QUEUES_PER_PORT + 1):
            queue = (self.flush_last + step) % QUEUES_PER_PORT
            if self.flush_wait[queue]:
                self.flush_pick = queue
                break

        if write is not None:
            self.fifo.append(write)
        return write is not None

    # One clk_core cycle ----------------------------------------------------

    def step(self, offered: PayloadBeat | HeaderBeat | None, lane_ready: bool = True) -> bool:
        """Advance one cycle; True when the offered beat was accepted."""
        count = len(self.fifo)
        backlog = count >= 2
        self.close_now = None
        self.blocked_previous = self.blocked_queue
        self.blocked_queue = None
        if self.job_leaving:
            self.job_leaving -= 1

        performed = self._perform()
        if not performed:
            self.writer_stalls += 1
        self._drain(backlog, lane_ready)
        self._advance(not performed)
        written = self._ingress(count)

        accepted = offered is not None and self.ready
        self.input_register = offered if accepted else None
        if self.fifo_depth is None:
            self.ready = True
        else:
            self.ready = count + int(written) + int(self.ready) + 1 <= self.fifo_depth
        self.peak_fifo = max(self.peak_fifo, len(self.fifo))
        self.cycle += 1
        return accepted


def packet_beats(queue: int, length: int, ident: int, position: int) -> list:
    """Beats of one packet; the last payload beat carries the queue position
    of the packet's last byte."""
    payload = length - HEADER_BYTES
    beats: list = [HeaderBeat(queue, ident, index, index == HEADER_BEATS - 1 and payload > 0)
                   for index in range(HEADER_BEATS)]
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
    while path.busy:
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


class Ports:
    """Four partitions, the merge onto the memory write port and the queue
    manager side of every port."""

    def __init__(self, sources: list, fifo_depth: int | None, flush_rule: str, dequeue_delay: int,
                 flush_delay: int, flush_serves_held: bool = True):
        self.sources = sources
        self.paths = [PayloadPath(fifo_depth, flush_rule) for _ in range(PORTS)]
        self.tops = [PortTop(dequeue_delay, flush_delay, flush_serves_held) for _ in range(PORTS)]
        self.heads: list = [next(source, None) for source in sources]
        self.assembling = [0] * PORTS
        self.lines: list[deque] = [deque() for _ in range(PORTS)]
        self.reports: deque = deque()
        self.next_port = 0
        self.lines_written = 0
        self.lane_beats = 0
        self.flushes_absorbed = 0
        self.peak_held = 0
        self.lowest_free = SLOTS_PER_PORT
        self.now = 0

    def step(self, counting: bool) -> list[tuple[bool, bool]]:
        """One cycle; for each port whether a beat was offered and accepted."""
        outcome = []
        for port in range(PORTS):
            path, top = self.paths[port], self.tops[port]
            beat = self.heads[port]
            lane_ready = len(self.lines[port]) < 2
            if isinstance(beat, HeaderBeat) and beat.index == 0 and top.free_slots == 0:
                accepted = path.step(None, lane_ready)
            else:
                accepted = path.step(beat, lane_ready)
            outcome.append((beat is not None, accepted))
            if accepted:
                self.heads[port] = next(self.sources[port], None)
                if isinstance(beat, HeaderBeat) and beat.index == 0:
                    top.free_slots -= 1
                if isinstance(beat, PayloadBeat) and beat.last:
                    top.packet_done(self.now, beat.queue, beat.end)
            top.step(self.now, path)
            if counting:
                self.peak_held = max(self.peak_held, sum(len(held) for held in top.held))
                self.lowest_free = min(self.lowest_free, top.free_slots)

            for _, drain, _ in path.lane_out:
                self.lane_beats += 1
                self.assembling[port] += 1
                if self.assembling[port] == LANE_BEATS_PER_CHUNK:
                    self.assembling[port] = 0
                    self.lines[port].append(drain)
                    if drain.close and drain.answers_flush:
                        self.flushes_absorbed += 1
            path.lane_out.clear()

        # Memory write port, round robin on clk_half
        if self.now % 2 == 1:
            for step in range(PORTS):
                port = (self.next_port + step) % PORTS
                if self.lines[port]:
                    drain = self.lines[port].popleft()
                    self.lines_written += 1
                    self.reports.append((self.now + 2, port, drain.queue, drain.high))
                    self.next_port = (port + 1) % PORTS
                    break
        while self.reports and self.reports[0][0] <= self.now:
            _, port, queue, high = self.reports.popleft()
            self.tops[port].accepted[queue] = max(self.tops[port].accepted[queue], high)
        self.now += 1
        return outcome


def traffic(generator: random.Random, lengths: tuple[int, int], pattern: str, packets: int | None = None,
            filled: list[int] | None = None):
    """Beats of one port: lengths uniform over the range, queues at random or in rotation."""
    filled = list(filled or [0] * QUEUES_PER_PORT)
    index = 0
    while packets is None or index < packets:
        length = generator.randint(*lengths)
        queue = generator.randrange(QUEUES_PER_PORT) if pattern == "random" else index % QUEUES_PER_PORT
        filled[queue] += length - HEADER_BYTES
        yield from packet_beats(queue, length, index, filled[queue] - 1)
        index += 1


def sustained_load(length: int, pattern: str = "random", packets: int = 400, seed: int = 1,
                   fifo_depth: int = PAYLOAD_DEPTH, flush_rule: str = "backlog",
                   dequeue_delay: int = 20, flush_delay: int = FLUSH_DELAY_RESET,
                   flush_serves_held: bool = True, warm_up: int = 2000) -> LoadResult:
    """Four ports at one beat per cycle, every packet dequeued on its report."""
    generator = random.Random(seed)
    sources = [traffic(generator, (length, length), pattern, packets) for _ in range(PORTS)]
    ports = Ports(sources, fifo_depth, flush_rule, dequeue_delay, flush_delay, flush_serves_held)
    window_beats = [0] * PORTS
    last_beat = [warm_up] * PORTS
    stall = [0] * PORTS
    while any(head is not None for head in ports.heads):
        now = ports.now
        for port, (offered, accepted) in enumerate(ports.step(True)):
            if offered and not accepted and now >= warm_up:
                stall[port] += 1
            if accepted and now >= warm_up:
                window_beats[port] += 1
                last_beat[port] = now
        check(ports.now < 200_000 + packets * length, "load run does not finish")

    paths, tops, now = ports.paths, ports.tops, ports.now
    rates = [1000 * beats // (last - warm_up + 1) for beats, last in zip(window_beats, last_beat)]
    waits = [wait for top in tops for wait in top.waits]
    return LoadResult(
        length=length,
        pattern=pattern,
        cycles=now,
        ingress_beats_per_kcycle=min(rates),
        stall_cycles=max(stall),
        lane_load=ports.lane_beats / (PORTS * now / 2),
        memory_port_load=ports.lines_written / (now / 2),
        flush_requests_per_packet=sum(top.flushes for top in tops) / (packets * PORTS),
        flush_transfers_per_packet=sum(path.flush_transfers for path in paths) / (packets * PORTS),
        flushes_absorbed=ports.flushes_absorbed,
        peak_fifo=max(path.peak_fifo for path in paths),
        peak_held=ports.peak_held,
        lowest_free_slots=ports.lowest_free,
        header_wait_mean=sum(waits) / max(1, len(waits)),
        header_wait_max=max(waits, default=0),
    )


# ============================================================================
# Flushes under full-rate ingress
# ============================================================================

@dataclass
class FlushResult:
    lengths: tuple[int, int]
    flush_delay: int
    seed: int
    lowest_beats: int
    lost_beats: int
    peak_fifo: int
    flush_transfers: int
    overdue_starts: int
    job_wait_max: int
    header_wait_max: int


def flush_window(lengths: tuple[int, int], flush_delay: int, seed: int, fifo_depth: int = PAYLOAD_DEPTH,
                 flush_rule: str = "backlog", warm_up: int = 3000, window: int = 12000,
                 dequeue_delay: int = 20) -> FlushResult:
    """Four ports at one beat per cycle to random queues, every queue starting
    at a random row of its chunk; beats taken in the window after the
    warm-up, counted per port."""
    generator = random.Random(seed)
    fills = [[ROW_BYTES * generator.randrange(ROWS_PER_CHUNK) for _ in range(QUEUES_PER_PORT)]
             for _ in range(PORTS)]
    sources = [traffic(generator, lengths, "random", filled=fill) for fill in fills]
    ports = Ports(sources, fifo_depth, flush_rule, dequeue_delay, flush_delay)
    for port, fill in enumerate(fills):
        for queue, position in enumerate(fill):
            ports.paths[port].preload(queue, position)
            ports.tops[port].accepted[queue] = position - 1
    beats = [0] * PORTS
    for _ in range(warm_up + window):
        counting = ports.now >= warm_up
        if ports.now == warm_up:
            for path in ports.paths:
                path.peak_fifo = path.flush_transfers = path.overdue_starts = path.longest_job_wait = 0
        for port, (_, accepted) in enumerate(ports.step(counting)):
            if accepted and counting:
                beats[port] += 1
    waits = [wait for top in ports.tops for wait in top.waits]
    return FlushResult(
        lengths=lengths,
        flush_delay=flush_delay,
        seed=seed,
        lowest_beats=min(beats),
        lost_beats=PORTS * window - sum(beats),
        peak_fifo=max(path.peak_fifo for path in ports.paths),
        flush_transfers=sum(path.flush_transfers for path in ports.paths),
        overdue_starts=sum(path.overdue_starts for path in ports.paths),
        job_wait_max=max(path.longest_job_wait for path in ports.paths),
        header_wait_max=max(waits, default=0),
    )


# ============================================================================
# Figures
# ============================================================================

def flush_case(case: tuple) -> FlushResult:
    lengths, delay, seed, depth, rule = case
    return flush_window(lengths, delay, seed, fifo_depth=depth, flush_rule=rule)


def main() -> None:
    parser = argparse.ArgumentParser(description="Tubingen-TM payload path figures")
    parser.add_argument("--packets", type=int, default=4000, help="80-byte packets per port in the load runs")
    parser.add_argument("--sweep", action="store_true", help="also search bursts over fill and length")
    parser.add_argument("--flush-seeds", type=int, default=0, help="seeds per case of the flush study")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the flush study")
    arguments = parser.parse_args()

    print("Burst of closes: 16 queues holding 127 bytes, one packet to each, one beat per cycle")
    print(f"{'length':>6} {'depth':>6} {'peak FIFO':>9} {'stall':>6} {'cycles':>7}")
    for length in (80, 193):
        for depth in (None, 16, 24, 32):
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
    print(f"Sustained load, four ports, FIFO depth {PAYLOAD_DEPTH}, every packet dequeued 20 cycles after its last beat")
    print(f"{'length':>6} {'queues':>7} {'beats/kc':>8} {'stall':>5} {'lane':>5} {'mw':>5} "
          f"{'flushes':>7} {'FIFO':>4} {'held':>4} {'slots':>5} {'wait':>5} {'max':>5}")
    for length, packets in ((80, arguments.packets), (2048, arguments.packets // 10)):
        for pattern in ("random", "rotate"):
            result = sustained_load(length, pattern, packets)
            print(f"{length:>6} {pattern:>7} {result.ingress_beats_per_kcycle:>8} {result.stall_cycles:>5} "
                  f"{result.lane_load:>5.2f} {result.memory_port_load:>5.2f} "
                  f"{result.flush_transfers_per_packet:>7.2f} {result.peak_fifo:>4} {result.peak_held:>4} "
                  f"{result.lowest_free_slots:>5} {result.header_wait_mean:>5.0f} {result.header_wait_max:>5}")

    if arguments.flush_seeds:
        print()
        print(f"Flushes under full-rate ingress, four ports, {arguments.flush_seeds} seeds, "
              "12,000 cycles after 3,000")
        print(f"{'rule':>8} {'depth':>5} {'lengths':>9} {'delay':>5} {'failing':>7} {'lost':>4} {'FIFO':>4} "
              f"{'overdue':>7} {'job wait':>8}")
        for rule, depth in (("backlog", PAYLOAD_DEPTH), ("backlog", 16), ("idle", 16), ("distant", 16)):
            for lengths in ((2048, 2048), (65, 2048)):
                for delay in (0, 4, 16, 64, 256):
                    cases = [(lengths, delay, seed, depth, rule) for seed in range(1, arguments.flush_seeds + 1)]
                    with ProcessPoolExecutor(arguments.jobs) as pool:
                        results = list(pool.map(flush_case, cases))
                    shown = f"{lengths[0]}-{lengths[1]}" if lengths[0] != lengths[1] else str(lengths[0])
                    print(f"{rule:>8} {depth:>5} {shown:>9} {delay:>5} "
                          f"{sum(1 for result in results if result.lost_beats):>7} "
                          f"{sum(result.lost_beats for result in results):>4} "
                          f"{max(result.peak_fifo for result in results):>4} "
                          f"{sum(result.overdue_starts for result in results):>7} "
                          f"{max(result.job_wait_max for result in results):>8}")

if __name__ == "__main__":
    main()
