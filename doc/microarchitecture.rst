.. ---------------------------------------------------------------------------
.. microarchitecture.rst : units, lanes and pipelines inside the tile
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM microarchitecture
=====================================

1. Levels and units
===================

The tile has two levels. The port partition ``tm_port`` is hardened once and
placed four times (``u_port0`` to ``u_port3``, west to east). The top
``tm_top`` holds the clock and reset generators, the per-port header, queue
and scheduler units, the reference counts, the segment allocator, the memory
write merge and the register block. Sizes are fixed in ``tm_pkg``.

=================== ======== ============ =====================================================
Unit                Level    Clock        Function
=================== ======== ============ =====================================================
port_ingress        tm_port  clk_core     input register, framing, header lane, payload FIFO
port_realign        tm_port  clk_core     rotation of payload beats into 16-byte rows with byte masks
port_pack           tm_port  clk_core     packing buffer and its write permission
port_drain          tm_port  clk_core     close list, drain order, flushes, chunk lane
port_desc           tm_port  clk_core     queue table, descriptor build, supply FIFOs, owner releases
tm_clkgen           tm_top   clk_core     divider gates, phase signals
tm_rstgen           tm_top   both         reset synchronisers, initialisation sequence
tm_merge            tm_top   clk_half     chunk capture, line assembly, memory write port
tm_hdrstore         tm_top   clk_core     header SRAMs of one port
tm_qmgr             tm_top   clk_core     descriptors, queues, header hold and flush of one port
tm_hdrout           tm_top   clk_core     header output pipeline of one port
tm_schedif          tm_top   clk_qtr      enqueue reports and dequeue requests of one port
tm_refcnt           tm_top   clk_core     reference counts, four banks
tm_segalloc         tm_top   clk_core     free-segment bitmap and allocation
tm_release          tm_top   clk_half     release capture, queued per bank in clk_core
tm_regs             tm_top   both         register port and its crossing
=================== ======== ============ =====================================================

Wrappers hide every SRAM, clock gate and synchroniser:

=================== ===============================================================================
Wrapper             Ports
=================== ===============================================================================
tm_sram_2p128x64    clk, write_enable, write_address[6:0], write_data[63:0], write_mask[63:0], read_enable, read_address[6:0], read_data[63:0]
tm_sram_2p64x64     the same with 6-bit addresses
tm_sram_1p256x128   clk, enable, write, address[7:0], write_data[127:0], read_data[127:0]
tm_clock_gate       clk, enable, test_enable, gated_clk
tm_sync             clk, d, q (two flip-flops, no reset)
tm_reset_sync       clk, rst_in_n, rst_out_n (asynchronous assertion, release after two edges)
=================== ===============================================================================

Read data of every SRAM is valid in the cycle after the read and stays until
the next read. A write mask bit of one writes that bit. A read of the address
being written in the same cycle of a two-port SRAM returns the old data.

2. Clock and phase signals
==========================

``tm_clkgen`` counts ``clk_core`` cycles in a 2-bit counter that is held at zero
during the core reset. The counter value after edge ``n`` of the released
core is ``(n + 1) mod 4``, where edge 0 is the first edge with the reset
released. The gate enables are latched while ``clk_core`` is low and decide
the next rising edge.

================ ========================= ===================================================
Signal           Value                     Meaning
================ ========================= ===================================================
half_phase       counter bit 0 is zero     this ``clk_core`` cycle ends on a ``clk_half`` edge
qtr_phase        counter is zero           this ``clk_core`` cycle ends on a ``clk_qtr`` edge
================ ========================= ===================================================

Both are one during the core reset. Each is a ``clk_core`` flip-flop output,
and every consumer gets its own registered copy (the partitions through their
``half_phase`` port).

A signal launched by a divided clock changes only at that clock's edges. A
``clk_core`` register that samples it with enable ``half_phase`` (or
``qtr_phase``) takes it once per divided period. A signal that a ``clk_core``
register launches for a divided-clock register must not change at the
divided edge itself, so it is loaded only at the end of cycles with the phase
signal low (enable ``!half_phase`` for ``clk_half``, ``!qtr_phase`` for
``clk_qtr``). The divided edge then takes the value loaded at the
``clk_core`` edge before it. Such a path is timed in one ``clk_core`` period,
and no multicycle path is set on it.

3. Partition lanes
==================

Every lane between a partition and the top is on ``clk_core`` and is
registered at both ends, except the chunk lane, whose capture is on
``clk_half``.

3.1 Header lane
---------------

One beat per cycle, ``hl_valid`` with ``hl_slot``, ``hl_beat`` and ``hl_data``.
Beats 0 to 3 of every packet are sent in order, padded beats of a runt
included. The top always takes them.

3.2 Descriptor lane
-------------------

``dl_valid`` carries one descriptor (``dl_descriptor``, laid out as
``descriptor_t``) for the packet with header slot ``dl_slot`` in queue
``dl_queue``. It is sent after the last header beat and after the packet's
last payload beat has been accepted at ingress. At most one descriptor is sent
every four cycles. The top always takes it.

================ ====== ====================================================
Field            Bits   Meaning
================ ====== ====================================================
segment          12     segment of the first payload byte
next_segment     12     segment of the rest of the payload, if crossing
offset           11     first payload byte within ``segment``
length_minus_one 11     packet length minus one
link             7      zero from the partition, set by the top
error            1      cut, runt, or marked at ingress
crossing         1      payload continues in ``next_segment``
sequence_number  9      number of ``segment`` within its queue, modulo 512
================ ====== ====================================================

``dl_release_valid`` with ``dl_release_segment`` is the owner release of a
segment that its queue has left. It is sent with or after the descriptor of
the last packet that has payload in that segment. When both come in one
cycle, the top applies the descriptor's increments first.

3.3 Positions
-------------

Every queue numbers its segments with a 9-bit sequence number, starting at
zero after reset and advancing by one whenever the queue moves to a new
segment. A position is ``{sequence, offset}`` (20 bits) and names one payload
byte of a queue. Positions of a queue increase with the order of its bytes.
Two positions ``a`` and ``b`` of one queue are compared as follows: ``a`` is
at or beyond ``b`` when the sequences are equal and the offset of ``a`` is at
least that of ``b``, or when ``(a.sequence - b.sequence) mod 512`` lies in 1
to 255. Since a port holds at most 128 packets and each occupies at most two
segments, the live positions of a queue span fewer than 256 sequence numbers.

The last byte of a packet's payload lies at ``{sequence, offset + payload - 1}``,
or at ``{sequence + 1, offset + payload - 2049}`` when it crosses. After reset
the accepted position of every queue stands one byte before the queue's
first byte (``{511, 2047}``), so no byte counts as accepted until the
queue's first chunk has been taken by the memory write port.

3.4 Chunk lane
--------------

A chunk transfer is four beats of 256 bits (32 bytes each, beat ``k`` holds
bytes ``32k`` to ``32k + 31``). The partition loads ``cl_valid``,
``cl_beat``, ``cl_data`` and ``cl_strobe`` only at the end of cycles with
``half_phase`` low, that is at ``clk_core`` edges between two ``clk_half``
edges, so they are stable across the next ``clk_half`` edge. A beat is taken
at a ``clk_half`` edge at which ``cl_valid`` and ``cl_ready`` are both high.
``cl_ready`` comes from a ``clk_half`` register. The partition samples it at
the end of cycles with ``half_phase`` high, together with its own
``cl_valid``, and so learns at the ``clk_half`` edge itself whether the beat
was taken. ``cl_address`` (segment and chunk),
``cl_queue`` and ``cl_position`` are constant over the four beats.
``cl_position`` is the position of the highest byte that the transfer
strobes. Transfers of one queue are sent in position order, and a transfer
always has four beats, with zero strobes where it writes nothing.

3.5 Supplies
------------

``seg_valid`` and ``seg_segment`` push a free segment into the partition's
segment FIFO, ``slot_valid`` and ``slot_index`` a free header slot into its
slot FIFO. A push is taken in every cycle in which ``seg_valid`` or
``slot_valid`` is high. ``seg_ready`` and ``slot_ready`` are registered, and
the top may push in the cycle after it has seen them high, so each FIFO keeps
room for two entries in hand while its ready is high. A segment in the FIFO
already has count one.

3.6 Flush
---------

``fl_valid`` with ``fl_queue`` asks the partition to write every payload byte
of the queue's packets whose descriptors were sent before the request. The
request goes through the payload path behind those packets' beats. It enters
the payload FIFO in a cycle in which no beat is written there, which every
packet leaves in its beats 0 to 2, and takes the queue's position from the
queue table. The table takes a packet only at its end, so a request that
meets a packet of its own queue past beat 3 carries that packet's start. The
writer then sends it with no open bytes if the packet has already closed the
chunk, because the close writes the flushed bytes. The flush write takes the
read port when no closed chunk waits and the payload FIFO has no backlog, or
after 1,024 cycles ahead of the closes, so its wait is bounded under
sustained ingress as well.

The partition writes the open part of the queue's current chunk (if any) as
one chunk transfer and answers with ``fd_valid`` and ``fd_queue`` once that
transfer has been handed to the chunk lane, or at once when nothing was
open. A close of the same chunk takes over a flush that still waits for the
read port, and the flush is then answered when the close is handed to the
chunk lane, so a close never waits behind a flush of its own queue. The top
sends at most one flush request per queue until its answer. A flush serves
every header held when it was requested, and the queue becomes eligible for
another flush only through headers dequeued after that request.

4. Top internal signals
=======================

4.1 Clock and reset generator
-----------------------------

``tm_clkgen`` drives ``clk_core_tree`` (the ``clk_core`` branch through its
always-enabled gate), ``clk_half``, ``clk_qtr``, ``half_phase``,
``qtr_phase``, ``mw_phase``, ``rel_phase`` and ``sch_phase``.

``tm_rstgen`` drives ``core_rst_n`` (on ``clk_core_tree``, used as a
synchronous reset by every core-domain flip-flop of the top),
``reg_rst_n`` (on ``clk_reg``), ``init_active`` (high for ``INIT_CYCLES``
cycles after the core reset is released), ``init_index[6:0]`` (counts 0
upwards during ``init_active``) and ``init_done``. Units initialise their SRAMs
and tables while ``init_active`` is high, using ``init_index`` as the row.

The valid and ready outputs on ``clk_half`` and ``clk_qtr`` (``mw_valid``,
``rel_ready``, ``sch_enq<p>_valid`` and ``sch_deq<p>_ready``) are gated by a
copy of the core reset in their own clock domain. Each copy is a
``tm_reset_sync`` in the unit that drives the output, clocked by the divided
clock and cleared by ``core_rst_n``. It falls with the asynchronous assertion
of ``rst_core_n`` and rises two divided-clock edges after ``core_rst_n``, long
before the initialisation ends. The gate is therefore timed from a register of
the output's own clock, and no ``clk_core`` register reaches a divided-clock
output.

Each partition takes its own copy of the core reset as ``rst_n``, a
``tm_reset_sync`` on ``clk_core_tree`` in ``tm_top`` that is cleared by
``core_rst_n`` and placed beside its partition. Inside the partition the
reset gates ``ing<p>_ready``, so that path starts next to the partition
instead of at the reset generator. The copy falls with the asynchronous
assertion of ``rst_core_n`` and is released two ``clk_core`` edges after
``core_rst_n``. This later release is harmless for the following reasons.

* The partition's own registers, its outputs to the top included, stay at
  their reset values, which are the values the top expects from an idle
  partition.
* The top sends nothing that the partition must take before the
  initialisation ends. Segment supplies wait for ``init_active`` to fall, and
  both supplies wait for the partition's registered ``seg_ready`` and
  ``slot_ready``, which are low while the partition is in reset. Flushes and
  chunk lane handshakes need traffic, and ``ing<p>_ready`` stays low until
  the supplies have arrived (about 540 cycles).
* ``half_phase`` is sampled into a register in every cycle, so the
  partition's phase is correct from its first cycle out of reset.

4.2 Reference counts
--------------------

``tm_refcnt`` takes each port's descriptor lane (segment, next segment,
crossing, payload present) and owner releases directly, and returns
``increment_done[p]`` to that port's ``tm_schedif``. The unit gives one
pulse per descriptor, in the order of that port's descriptors, while the
descriptor's last operation is in the request stage of its bank (two cycles
before its write), and four cycles after the descriptor without contention.
Any later operation on that segment enters the bank behind the increment,
so a release can never meet a count that lacks it. Every operation
(increment, release, owner release and the allocation's count of one) passes
the same read-modify-write pipeline of its bank. The count used by an
operation is forwarded from the write stage when the operation ahead wrote
the same segment, and from the count written at the previous edge when the
operation two ahead did, because the SRAM read misses both writes.
``tm_schedif`` sends a queued enqueue report only after its pulse. Releases
come from ``tm_release``. A count that reaches zero is passed to
``tm_segalloc`` as ``free_valid`` with ``free_segment``. Descriptor
increments and owner releases take priority over releases from the read
engine, and ``rel_ready`` falls while the release queues are full.

The descriptor queues stand beside their partitions and the four banks one
per column, so every transfer between them is registered at its source and
no path goes from a port to a bank and back in one cycle. Each port sends
one operation per cycle from a send register into a FIFO of four entries
that it owns at the addressed bank, and holds four credits per bank. A
credit is spent on the send and comes back from a register at the bank one
cycle after the bank takes the entry, four cycles later in all, so the
credits never stall a port that is served without contention. Each bank
arbitrates among its four FIFO heads with the rules and the round robin
of the reference count document (Reference counts, allocation and
releases, section 4), and the bank pipeline behind the arbitration keeps
its stages and forwarding.

The operations of one descriptor may go to different banks and complete in
any order. The port therefore stores, with each descriptor's last
operation, the number of operations sent up to it, and pulses
``increment_done`` when that many credits have come back. The pulse is
combinational from the credit return registers through a population count
and a select, so it keeps the request-stage timing. A descriptor on the
``tm_refcnt`` inputs in cycle 0 is sent in cycle 1, granted at its bank in
cycle 3 and acknowledged in cycle 4, one cycle later than with a grant
returned to the port. The queue's backlog flag, which keeps the release
token from the read engine, is registered and so seen one cycle late.

4.3 Accepted chunks
-------------------

``tm_merge`` reports every chunk transfer that the memory write port has taken,
as ``accepted_valid[p]``, ``accepted_queue[p]`` and ``accepted_position[p]``,
launched on ``clk_half``. ``tm_qmgr`` samples them with ``half_phase``.

4.4 Register fields and events
------------------------------

``tm_regs`` drives ``cfg_flush_delay[11:0]`` and takes ``init_done``,
``free_segments[12:0]`` and one-cycle event pulses ``event_stale_release``,
``event_empty_dequeue[p]``, ``event_packet_error[p]`` and ``event_enqueue[p]``.
