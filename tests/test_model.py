# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import tm_model as model  # noqa: E402
from tm_model import ModelError, Tile  # noqa: E402


def packet_of(payload: int, fill: int = 0x5A) -> bytes:
    return bytes(model.HEADER_BYTES) + bytes([fill]) * payload


# ============================================================================
# Positions
# ============================================================================

def test_position_compare_within_a_segment():
    assert model.position_at_or_beyond((7, 100), (7, 100))
    assert model.position_at_or_beyond((7, 101), (7, 100))
    assert not model.position_at_or_beyond((7, 99), (7, 100))


def test_position_compare_across_the_wrap():
    assert model.position_at_or_beyond((0, 0), (511, 2047))
    assert not model.position_at_or_beyond((511, 2047), (0, 0))
    assert model.position_at_or_beyond((254, 0), (511, 0))
    assert model.position_at_or_beyond((255, 0), (0, 2047))
    assert not model.position_at_or_beyond((256, 0), (0, 2047))


def test_last_byte_of_a_crossing_payload():
    assert model.payload_last_byte(3, 2000, 48) == (3, 2047)
    assert model.payload_last_byte(3, 2000, 49) == (4, 0)
    assert model.payload_last_byte(511, 2040, 100) == (0, 91)


def test_accepted_position_starts_before_the_first_byte():
    assert not model.position_at_or_beyond(model.ACCEPTED_RESET, (0, 0))


# ============================================================================
# Ingress and packing
# ============================================================================

def test_payloads_pack_without_gaps():
    tile = Tile()
    first = tile.ingress(0, 3, packet_of(100))
    second = tile.ingress(0, 3, packet_of(30))
    assert first.segment == second.segment
    assert (first.offset, second.offset) == (0, 100)
    assert tile.ports[0].queues[3].fill == 130
    assert tile.counts[first.segment] == 3


def test_runt_is_padded_and_long_packet_cut():
    tile = Tile()
    runt = tile.ingress(1, 0, bytes(20))
    long = tile.ingress(1, 0, packet_of(3000))
    assert (runt.length, runt.error, runt.payload_length) == (64, True, 0)
    assert (long.length, long.error) == (2048, True)
    assert tile.ports[1].packet_errors == 2


def test_packet_without_payload_takes_no_increment():
    tile = Tile()
    packet = tile.ingress(0, 0, packet_of(0))
    assert packet.payload_segments == []
    assert tile.ports[0].queues[0].segment is None


def test_descriptor_layout():
    tile = Tile()
    tile.ingress(0, 0, packet_of(1900))
    packet = tile.ingress(0, 0, packet_of(200))
    word = packet.descriptor(link=5)
    assert word & 0xFFF == packet.segment
    assert (word >> 12) & 0xFFF == packet.next_segment
    assert (word >> 24) & 0x7FF == 1900
    assert (word >> 35) & 0x7FF == 263
    assert (word >> 46) & 0x7F == 5
    assert (word >> 54) & 1 == 1
    assert (word >> 55) & 0x1FF == 0


def test_crossing_packet_moves_the_queue():
    tile = Tile()
    first = tile.ingress(0, 2, packet_of(1900))
    crossing = tile.ingress(0, 2, packet_of(200))
    queue = tile.ports[0].queues[2]
    assert crossing.crossing
    assert crossing.next_segment == queue.segment
    assert queue.sequence == 1
    assert queue.fill == 52
    assert tile.counts[first.segment] == 2
    assert tile.counts[crossing.next_segment] == 2


def test_crossing_packet_counts_as_first_of_its_new_segment():
    tile = Tile()
    tile.ingress(0, 0, packet_of(1900))
    crossing = tile.ingress(0, 0, packet_of(200))
    new_segment = crossing.next_segment
    queue = tile.ports[0].queues[0]
    for index in range(model.MAX_PACKETS_IN_SEGMENT - 1):
        if index == model.MAX_PACKETS_IN_SEGMENT - 2:
            assert queue.segment == new_segment
            assert tile.counts[new_segment] == model.COUNT_LIMIT - 1
        tile.ingress(0, 0, packet_of(1))

        # Send headers so that slots recycle, and keep every release back
        tile.dequeue(0, 0)
        tile.flush(0, 0)
        tile.accept_writes()
        tile.headers_out(0)

    # 255 with the owner, which the move has just released
    assert queue.segment != new_segment
    assert tile.counts[new_segment] == model.MAX_PACKETS_IN_SEGMENT
    assert new_segment not in tile.free


# ============================================================================
# Memory writes, holds and flushes
# ============================================================================

def test_full_chunk_is_written_once():
    tile = Tile()
    tile.ingress(0, 0, packet_of(128))
    transfers = tile.accept_writes()
    assert len(transfers) == 1
    assert transfers[0].strobe == (1 << 128) - 1
    assert transfers[0].position == (0, 127)


def test_header_is_held_until_its_payload_is_accepted():
    tile = Tile()
    packet = tile.ingress(0, 0, packet_of(200))
    tile.dequeue(0, 0)
    tile.accept_writes()
    assert tile.headers_out(0) == []
    assert tile.flush(0, 0).strobe == ((1 << 72) - 1)
    assert tile.headers_out(0) == []
    tile.accept_writes()
    assert tile.headers_out(0) == [packet]
    assert tile.read_payload(packet) == bytes([0x5A]) * 200


def test_headers_of_other_queues_pass_a_held_header():
    tile = Tile()
    held = tile.ingress(0, 0, packet_of(10))
    ready = tile.ingress(0, 1, packet_of(128))
    tile.dequeue(0, 0)
    tile.dequeue(0, 1)
    tile.accept_writes()
    assert tile.headers_out(0) == [ready]
    tile.flush(0, 0)
    tile.accept_writes()
    assert tile.headers_out(0) == [held]


def test_close_after_flush_writes_only_new_bytes():
    tile = Tile()
    tile.ingress(0, 0, packet_of(50))
    flushed = tile.flush(0, 0)
    tile.ingress(0, 0, packet_of(100))
    transfers = tile.accept_writes()
    assert (flushed.low, flushed.high) == (0, 49)
    assert [(transfer.low, transfer.high) for transfer in transfers] == [(0, 49), (50, 127)]


def test_flush_with_nothing_open_ends_at_once():
    tile = Tile()
    tile.ingress(0, 0, packet_of(128))
    assert tile.flush(0, 0) is None
    assert tile.flush(0, 5) is None


def test_flush_eligibility():
    tile = Tile()
    for _ in range(2):
        tile.ingress(0, 0, packet_of(10))
        tile.dequeue(0, 0, now=0)
    assert not tile.flush_eligible(0, 0, now=255)
    assert tile.flush_eligible(0, 0, now=256)
    tile.ingress(0, 0, packet_of(10))
    tile.dequeue(0, 0, now=10)
    assert tile.flush_eligible(0, 0, now=11)


# ============================================================================
# Reference counts
# ============================================================================

def test_segment_is_freed_after_owner_and_packets():
    tile = Tile()
    start = tile.free_segments
    packets = [tile.ingress(0, 0, packet_of(1024)) for _ in range(2)]
    segment = packets[0].segment

    # Current and prefetched segment, and the one prefetched at the move
    assert tile.free_segments == start - 3
    tile.accept_writes()
    for packet in packets:
        tile.dequeue(0, 0)
    assert tile.headers_out(0) == packets
    assert not tile.release(segment)
    assert tile.release(segment)
    assert segment in tile.free


def test_stale_release_is_dropped_and_counted():
    tile = Tile()
    assert not tile.release(4000)
    assert tile.stale_releases == 1
    assert tile.counts[4000] == 0


def test_empty_dequeue_is_counted():
    tile = Tile()
    assert tile.dequeue(2, 7) is None
    assert tile.ports[2].empty_dequeues == 1


def test_write_to_a_freed_segment_is_an_error():
    tile = Tile()
    packet = tile.ingress(0, 0, packet_of(10))
    tile.counts[packet.segment] = 0
    tile.free.add(packet.segment)
    tile.flush(0, 0)
    with pytest.raises(ModelError):
        tile.accept_writes()


# ============================================================================
# Payload path, cycle by cycle
# ============================================================================

def test_single_close_drains_in_eight_cycles_without_stall():
    path = model.PayloadPath(fifo_depth=16)
    path.preload(0, 127)
    beats = model.packet_beats(0, 80, 0, 0)
    for beat in beats:
        assert path.step(beat)
    for _ in range(14):
        path.step(None)
    assert [beat for _, _, beat in path.lane_out] == [0, 1, 2, 3]
    assert path.queues[0].position == 143
    assert path.queues[0].covered == 128


@pytest.mark.parametrize("length, depth, peak, stall", [
    (80, None, 11, 0),
    (80, 16, 11, 0),
    (193, None, 29, 0),
    (193, 16, 16, 28),
    (193, 32, 29, 0),
])
def test_burst_of_closes(length, depth, peak, stall):
    result = model.close_burst(length, depth)
    assert (result.peak_fifo, result.stall_cycles) == (peak, stall)
    assert result.transfers == (16 if length == 80 else 32)


def test_sustained_short_packets_keep_one_beat_per_cycle():
    result = model.sustained_load(80, "rotate", packets=800)
    assert result.ingress_beats_per_kcycle == 1000
    assert result.stall_cycles == 0
    assert result.lowest_free_slots >= model.FREE_SLOTS_LOW


def test_sustained_long_packets_keep_one_beat_per_cycle():
    result = model.sustained_load(2048, "rotate", packets=40)
    assert result.ingress_beats_per_kcycle == 1000
    assert result.memory_port_load <= 1.0


# ============================================================================
# Flush jobs under full-rate ingress
# ============================================================================

def test_flush_token_takes_a_free_cycle_and_its_job_writes_the_open_bytes():
    path = model.PayloadPath(fifo_depth=16)
    for beat in model.packet_beats(3, 64 + 40, 0, 39):
        assert path.step(beat)
    for _ in range(8):
        path.step(None)
    path.request_flush(3)
    for _ in range(40):
        path.step(None)
    assert path.flush_transfers == 1
    assert path.flush_done == [3]
    assert path.queues[3].covered == 40
    assert [beat for _, _, beat in path.lane_out] == [0, 1, 2, 3]


def test_flush_costs_a_beat_at_full_rate_with_sixteen_entries():
    result = model.flush_window((2048, 2048), 0, 29, fifo_depth=16)
    assert result.lost_beats == 1
    assert result.peak_fifo == 14


def test_flush_keeps_the_rate_at_the_payload_depth():
    result = model.flush_window((2048, 2048), 0, 29)
    assert result.lost_beats == 0
    assert result.peak_fifo <= model.PAYLOAD_DEPTH - 3


@pytest.mark.parametrize("rule", ["idle", "distant"])
def test_flush_started_away_from_a_close_keeps_the_rate(rule):
    result = model.flush_window((2048, 2048), 0, 29, fifo_depth=16, flush_rule=rule)
    assert result.lost_beats == 0
    assert result.peak_fifo <= 13
