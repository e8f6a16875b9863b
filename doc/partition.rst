.. ---------------------------------------------------------------------------
.. partition.rst : design of the port partition tm_port
.. ---------------------------------------------------------------------------

=====================================
Tubingen-TM port partition
=====================================

1. Design
=========

``tm_port`` takes the packets of one ingress port on ``clk_core``. The first
four beats of every packet go to the top on the header lane. The payload
passes through a payload FIFO, is rotated into 16-byte rows aligned to the
fill position of its queue and is written into a packing buffer that holds
one 128-byte chunk per queue. Full chunks are read out of the buffer and sent
to the top on the chunk lane. A descriptor for every packet goes to the top
on the descriptor lane two cycles after its last beat.

The byte positions of a packet are reserved in the queue table when its last
beat is taken, in ingress order. The payload may still wait in the payload
FIFO at that time, so the write side never consults the queue table. It
receives the start position of each packet as a token in the payload FIFO
instead.

The units are listed below in the order of the data flow.

=============== ===========================================================
Unit            Content
=============== ===========================================================
port_ingress    input register (also the header lane register), framing,
                ``ing_ready``, payload FIFO with start and flush tokens
port_desc       queue table, descriptor build, descriptor lane, segment and
                header slot supply FIFOs
port_realign    packet write state, rotation, 16-byte residue, write stage
port_pack       packing buffer (two ``tm_sram_2p128x64``), write permission
port_drain      close list, flush jobs, chunk reads, chunk lane, flush answers
=============== ===========================================================

2. Pipeline
===========

Edge 0 is the ``clk_core`` edge at which a beat is taken at ingress. The
stages below hold for a beat that meets no back-pressure.

================================ ======= ==========================================
Stage                            Edge    Register
================================ ======= ==========================================
Input and header lane            0       ``hl_data``, beat index, last, queue
Payload FIFO                     1       FIFO head (an empty FIFO loads its head)
Descriptor stage                 1       end position and segment limit of the packet
Descriptor lane, queue table     2       ``dl_*``, table entry of the queue
Write stage                      2       rotated row, byte mask, close flags
Packing buffer row write         3       SRAM write from the write stage
Row 0 read of a closing chunk    3       SRAM read in the closing cycle (low phase)
First chunk lane beat            5 or 6  ``cl_*``, 6 when the closing cycle is a high phase
================================ ======= ==========================================

``dl_valid`` is therefore registered two cycles after the last beat is taken,
against a budget of four. For a runt the count starts at its last pad beat,
because the descriptor follows the last header beat. A runt of one beat
thus takes five cycles from its only ingress beat to ``dl_valid``. This is
not shortened, because a packet that ends just before the runt would then
put two descriptors within four cycles on the descriptor lane.

3. Ingress
==========

3.1 Framing
-----------

The framing state holds the beat index of the next beat (0 to 127), the
queue and the error flag of the packet. Beats are classified when taken.

============================== =================================================
Beat                           Action
============================== =================================================
``sop`` outside a packet       starts a packet, queue from ``ing_queue``
no ``sop`` outside a packet    discarded (also every beat after reset)
``eop`` on beat 0 to 2         runt: padded to beat 3 with zero beats, error
``eop`` on beat 3, empty > 0   runt: unused bytes zeroed, length 64, error
``eop`` on beat 3 or later     end of packet, length from beat index and empty
beat 127 without ``eop``       cut: end of packet at 2,048 bytes, error
beats after a cut              discarded up to and including ``eop``
``sop`` inside a packet        ignored
============================== =================================================

Unused bytes of every last beat are zeroed at the input register, so padded
bytes of a runt read as zero on the header lane. The input register is the
header lane register, and ``hl_slot`` is entry 0 of the slot FIFO, which is
popped when the packet ends.

3.2 Ready
---------

``ing_ready`` is a register ANDed with ``rst_n``, so it is low from the moment
the reset is asserted (R18). The framing takes beats with the register alone,
since every register is reset while ``rst_n`` is low. The register is set
when all of the following hold:

* the queue table has received its initial segments (32 pops after reset);
* the slot FIFO and the segment FIFO each hold at least two entries;
* no pad beats remain after this edge (R14);
* FIFO count + write at this edge + ``ing_ready`` + 1 is at most 16.

The last rule counts the beat that may be taken at this edge and the beat
that the new value admits. A runt's ``eop`` clears the register at the edge
that takes it, so runts are taken at most one per four cycles. A flush token
is counted like a beat. It is written only when the credit with the token
still admits a beat, so it never lowers the register at its own edge.

At most one payload packet ends every five cycles and a move pops one
segment, so two segments in hand cover the pop of a packet already taken and
the one that the new ``ready`` may admit. The same holds for header slots,
with one pop per packet.

4. Queue table
==============

The queue table holds one entry per queue in flip-flops (832 in all).

=============== ===== =======================================================
Field           Bits  Meaning
=============== ===== =======================================================
segment         12    current segment, count one for the queue
next_segment    12    prefetched segment, count one for the queue
sequence        9     number of ``segment`` within the queue, modulo 512
offset          11    fill position, first free byte of ``segment``
count           8     packets with payload in ``segment``
=============== ===== =======================================================

After reset the first 32 segments from the supply fill ``segment`` and
``next_segment`` of every queue, and ``sequence``, ``offset`` and ``count``
are zero. A packet of payload ``P = length - 64`` bytes ends at
``end = offset + P``. Nothing changes for ``P = 0``. Otherwise the entry
is updated as follows.

======================== ============= ============== ======== ============
Case                     segment       offset         count    sequence
======================== ============= ============== ======== ============
``end < 2048``, count    unchanged     ``end``        +1       unchanged
below 253
``end = 2048`` (full)    next_segment  0              0        +1
count was 253 (254th)    next_segment  0              0        +1
``end > 2048`` (cross)   next_segment  ``end - 2048`` 1        +1
======================== ============= ============== ======== ============

Every move pops the segment FIFO into ``next_segment`` and sends the owner
release of the old segment with the descriptor of the packet that caused it,
which is the last packet with payload there. A crossing packet counts as the
first packet of its new segment (R5), so no segment carries more than the
owner and 254 packets. The descriptor carries ``segment``, ``next_segment``,
``offset`` and ``sequence`` as they were before the update, the crossing
flag, and the error flag.

The end position is formed from a copy of the offset of the queue being
framed, which is read one cycle before the packet end. Packet ends are at
least four cycles apart and the table follows an end by two, so the copy
is current when the end arrives.

5. Payload FIFO
===============

The payload FIFO holds 24 entries (``PAYLOAD_DEPTH``): a head register and a
circular buffer of 23. Each entry has 128 data bits, a token flag, a last
flag and the byte count of a last beat. A token keeps its fields and the
flush flag in data bits 0 to 49. There are three kinds of entry.

=============== ====================== ==================================================
Entry           Written                Content
=============== ====================== ==================================================
payload beat    beats 4 and later      data, last flag, byte count
start token     beat 3 of a packet     queue, segment, next_segment, sequence, offset,
                with payload           and a flag for a count of 253
flush token     a free write cycle     queue, segment, sequence, offset
=============== ====================== ==================================================

Both tokens read the queue table. At beat 3 of a packet every earlier packet
of the same queue has updated the table, because packet ends are at least four
cycles apart and the update follows two edges after the end. The table
takes a packet's bytes only at its end, so it lags the FIFO while a packet
is arriving. A flush token reads the table in the cycle in which it is
written, which gives the following cases for a packet of its own queue.

* The packet ended two or more cycles before: the table holds its end, and
  the token follows all its beats.
* The packet ended in the cycle before: the table does not hold its end yet,
  so the token waits one cycle.
* The packet is past beat 3 and has not ended: the token carries the
  packet's start and lies between its start token and its last beat. The
  writer corrects it as section 8 describes.

The queue is chosen by round robin among the waiting bits, starting after
the queue of the last token, because under full-rate ingress every packet
can leave a request behind and a fixed order starves the last queues. The
choice is registered, and the token is written in a later cycle. A flush token is written only when all of the following hold:

* the input register writes nothing into the FIFO in this cycle, which
  holds at least in beats 0 to 2 of every packet;
* the credit of section 3.2 with the token still admits a beat;
* no other flush token is in the FIFO or in the write stage;
* the flush job list holds no flush job and has a free entry;
* no packet of the token's queue ended in the cycle before.

A partial close may still fill the job list after the token is written, and
the token then waits in the write stage until a job leaves.

A write goes to the head only while the head and the circular buffer are
both empty. Every other write goes to the circular buffer, so its write
enables do not depend on the pop of the head. When the head is popped in
the same cycle and the buffer is empty, the write is also loaded into the
head and the read pointer moves past it. The head then holds the same
entries as before, without a cycle of delay.

6. Realignment and packing
==========================

6.1 Rotation
------------

A start token loads the write state of the packet: queue, segment,
next_segment, sequence, and a 12-bit position that runs on past 2,048 into
``next_segment``. Every beat but the last has 16 bytes, so the rotation
``position mod 16`` holds for the whole packet. Each beat is shifted left by
the rotation. Bytes that land in the current row are merged with the residue
of the previous beat and written with a byte mask. Bytes that spill over
become the new residue. A residue left after the last beat is written in one
more cycle, in which the start token of the next packet is taken as well,
because the residue leaves from the old packet state at that edge. The write
side needs one cycle for the start token, one for each beat and one for a
residue that no start token shares, against four header beats and the beats
at ingress, so it keeps up with one beat per cycle.

6.2 Write stage
---------------

Every row write, residue write and flush passes through a register stage
before the packing buffer. The SRAM write pins, the write permission and the
drain start therefore begin at flip-flops. A flush keeps its offset in the
chunk and last byte fields of the stage. The stage takes a new entry in every
cycle in which it is empty or its own entry leaves, and the payload FIFO pops
only then.

6.3 Packing buffer
------------------

The packing buffer consists of two ``tm_sram_2p128x64``.

=========== ================= ====================================
SRAM        Bytes of a row    Address
=========== ================= ====================================
``u_low``   0 to 7            ``{queue, row}``, row 0 to 7
``u_high``  8 to 15           ``{queue, row}``, row 0 to 7
=========== ================= ====================================

Slot ``q`` (rows ``8q`` to ``8q + 7``) holds the open chunk of queue ``q``,
row ``r`` holding chunk bytes ``16r`` to ``16r + 15``. A chunk closes when
its byte 127 is written. When the 254th packet of a segment ends inside a
chunk, that partial chunk is closed at the packet's last row write.

6.4 Write permission
--------------------

A closed chunk drains in place. A row of a slot whose chunk is closed may be
written only after the drain has read it. The writer waits otherwise, and the
payload FIFO fills behind it. A close of a slot also waits until the previous
chunk of that slot has been read completely, so a slot holds at most one
closed chunk. The pending bit of the slot in the write stage is looked up one
cycle ahead, for the entry that the stage holds or takes next.

7. Drain
========

7.1 Order
---------

The read port serves one job at a time, each job reading all 8 rows of one
slot. A new job starts in a cycle with ``half_phase`` low, when the previous
job has read its last row and its last row pair leaves for the lane. Jobs are
chosen in this order:

#. a chunk that closes in this cycle (row 0 is read while row 7 is written);
#. the closed chunk of the slot that blocks the writer, which is the queue at
   the head of the payload FIFO;
#. the oldest closed chunk in the close list;
#. the oldest flush job or partial close.

A flush job in entry 0 starts only while the payload FIFO holds no entry
behind its head, or when the list is full so that a partial close can enter.
Flushes therefore take the read port only when no closed chunk waits and the
writer has no backlog. A close that arrives during a flush job then waits
about 8 cycles, which the FIFO absorbs. A partial close also jumps ahead when
it blocks the writer.

A job that has waited 1,024 cycles (``JOB_WAIT``) in entry 0 goes ahead of
every close. In a cycle with a close or partial push it starts nothing, and
the closing chunk enters the close list. Pushes stop when the close list or
the job list is full, so the job starts at the latest at the fifth start
cycle after it became due.

The chunk lane carries transfers in job order. A close waits for the previous
job of its slot. A flush job is pushed only for a chunk whose earlier chunks
have been read, and the close of its own chunk cancels it while it waits, so
the transfers of a queue reach the lane in position order.

A job leaves the close list or the flush job list in the cycle after its
start. No job can start in that cycle, so the lists are updated without
waiting for the start decision. No flush job starts in a cycle with a partial
close push, so a cancel never meets the start of the same job. The flushed
mark of a started job is written in the cycle after the start and forwarded
to a flush token of the same queue in that cycle.

``half_phase`` is registered at the input and inverted, because it alternates
in every cycle from the last cycle of the core reset on. The copy is reset to
one, as the input is during reset.

7.2 Chunk lane
--------------

Even rows are read in cycles with ``half_phase`` low and odd rows in the cycle
after. The even row is held in a 128-bit register and the odd row comes
straight from the SRAM output, so ``cl_data`` is loaded at the end of a low
phase with ``{odd row, even row}``. ``cl_ready`` is sampled with ``cl_valid``
at the end of every high phase, and a new beat is loaded only when the old
one was taken or ``cl_valid`` was low. Until then no read is issued, and the
SRAM output keeps the odd row. A job takes 8 cycles when ``cl_ready`` stays
high, which matches 16 bytes per cycle at ingress.

``cl_address`` is ``{segment, chunk}``. The strobes of a transfer cover the
chunk bytes from the first byte that no flush has written up to the last byte
of the job (127 for a full chunk). The first byte is taken from the flushed
mark in the cycle after the start, ahead of the first load. ``cl_position`` is ``{sequence, chunk,
last byte}``. A transfer always has four beats.

8. Flush
========

A flush request sets a waiting bit of its queue in ``port_ingress``. The
request waits there until a flush token can enter as section 5 describes,
and the token then carries the table position of the queue. When the token
reaches the writer, every byte of every packet of that queue whose descriptor
was sent before the request has been written into the packing buffer. A
packet of the same queue that arrives in the meantime does not delay the
token.

The writer keeps a flag that is set by a start token and cleared by the last
beat of the packet. A flush token that finds the flag set for its own queue
carries the start of that packet. If the packet has since moved on to a
later chunk, that chunk's close has already been pushed and writes the
flushed bytes, so the writer sends the flush with offset ``chunk * 128``,
which has no open bytes.

Each queue has a flushed mark, the number of bytes of its open chunk that a
flush has already written. The token is handled as follows.

=============================================== ===============================================
Condition at the token                          Action
=============================================== ===============================================
``offset mod 128 = 0``                          nothing open, ``fd_valid`` at once
``offset mod 128`` at most the flushed mark     nothing new, ``fd_valid`` at once
otherwise                                       flush job for bytes from the mark to
                                                ``offset - 1``
=============================================== ===============================================

The flushed mark is set to the end of the flush when its job starts and
cleared when a close job of the queue starts. A full or partial close of a
chunk whose flush job is still waiting cancels that job and answers the flush
at once, and the close then strobes from the unchanged mark, so it writes the
bytes of the flush as well. ``fd_valid`` of a flush job follows the load of
its fourth beat onto the chunk lane. Answers wait in a bit per queue and leave
one per cycle.

9. Buffer depths
================

9.1 Payload FIFO
----------------

The payload FIFO has 24 entries. The writer
blocks only when a row that it needs has not been read. The read port then
needs at most 8 cycles to finish the current job, after which the blocking
chunk is read one row per cycle ahead of the writer.

The burst of closes is the worst case. Each of ``N`` queues holds 127 bytes,
and one 80-byte packet arrives for each, every 5 cycles. Each packet writes two
FIFO entries (start token and one beat) and closes one chunk, and the chunk
lane drains one chunk per 8 cycles. When the last packet arrives,
``5 (N - 1) / 8`` packets have left the FIFO, so the FIFO holds

``2 (N - 5 (N - 1) / 8) = 2 (3N + 5) / 8`` entries,

which is 13.25 for ``N = 16``. The cycle model reads a peak of 11 entries.
``ing_ready`` stays high while the FIFO holds at most ``PAYLOAD_DEPTH - 3``
entries, because the credit of section 3.2 counts a write in the same cycle,
the beat that the edge may accept and the beat that the new ``ready`` admits.

A flush job holds the read port for 8 cycles, so it delays the closes behind
it, and with them the writer's pops, by at most 8 cycles. A flush therefore
adds at most 8 entries to the backlog that the closes leave. A job that starts
in the normal way finds at most the head entry in the FIFO, and a job that
goes ahead after ``JOB_WAIT`` may meet the peak of a burst. The 80-byte burst
with such a job on top needs 11 + 8 = 19 entries, within the 21 that 24
entries allow. At 16 entries, the plan's minimum, flushes under full-rate
ingress lose one to three beats in about one window in 25 (12,000 cycles,
four ports) in the RTL and in the cycle model. At 24 entries neither loses a
beat in the same workloads (Tubingen-TM models, section 4).

With 193-byte packets each packet closes two chunks (16 lane cycles) for 13
ingress cycles. The chunk lane, not the FIFO, limits this burst. It needs 256
lane cycles for 208 ingress cycles, and holding its backlog of about 48 cycles
would take about 38 entries (32 in the cycle model), so ``ing_ready``
falls for about 14 cycles during the burst. In sustained traffic the lane needs one chunk per 128
payload bytes and keeps up.

9.2 Other buffers
-----------------

The other buffers are sized as follows.

=================== ======= ==============================================================
Buffer              Entries Reason
=================== ======= ==============================================================
close list          4       a close waits only while another job holds the read port,
                            and with a full list the writer waits and the payload
                            FIFO takes the delay
flush jobs          2       one flush job and one partial close, further flush requests
                            wait at ingress
segment FIFO        4       two in hand for ``ready`` plus two for the two-cycle
                            supply loop
slot FIFO           6       one pop per packet, and the supply loop of five cycles can
                            wait for the descriptor read port of the top
=================== ======= ==============================================================

``seg_ready`` and ``slot_ready`` are set when count + push in this cycle +
ready + 1 is at most the depth of the FIFO. A push (``seg_valid`` or
``slot_valid``) is taken in every cycle in which it is high, so the top may
push in the cycle after it saw ready high.

10. Reset
=========

``rst_n`` is the partition's own copy of the top's synchronised core reset,
asserted with it and released two ``clk_core`` edges after it. It acts as a
synchronous reset on every control flip-flop. Datapath registers (payload,
residue, lane data) have no reset. After reset the FIFOs are empty, every
queue has offset,
count and sequence zero, and no chunk is open. The partition raises
``ing_ready`` once the top has supplied 32 segments for the queue table and
two more of each supply, so it relies on the top to supply only after its own
initialisation. Beats up to the next ``sop`` are discarded (R12).

11. Timing
==========

Every path of the partition is built for one ``clk_core`` period of 1.0 ns
at SS with the setup uncertainty, the 5% OCV derate and the 10% SRAM derate,
and leaves room for the wires and clock tree of the flow. The following rules
keep the logic depth within that budget.

* The SRAM write pins come straight from the write stage. The read address
  selects between the running job and the next pick by a registered flag.
* The pop of the payload FIFO head selects last. It reaches the head register
  and the FIFO count and pointer, and never the write enables of the circular
  buffer.
* The drain start depends on the write stage, on registered drain state and
  on the valid flag of the FIFO head only. List updates after a start are
  made one cycle later.
* Table lookups on the queue of a packet or flush are made one cycle ahead
  of their use.

``ing_ready`` is the one combinational path through the partition, from
``rst_n`` to the port. It serves only the asynchronous assertion of the reset
(R18), because the register is already low when the reset is released. The
constraints must bound this path instead of timing it against a
``clk_core`` edge.

12. Size
========

The flip-flops are distributed as below.

=========================== ==========
Group                       Flip-flops
=========================== ==========
Payload FIFO                3,216
Queue table                 832
Realignment and write stage 390
Chunk lane registers        331
Close list and flush jobs   200
Input and header lane       148
Flushed marks, pending      129
Row hold register           128
Descriptor stage and lane   119
Supply FIFOs                98
Other control               about 140
=========================== ==========

The flow's synthesis (``make tm_port-synth``) gives 35,068 cells and 5,749
flip-flops, without the buffers and sizing of the later stages. The
flip-flop count exceeds the plan's first estimate of 3,400, mainly because
the payload FIFO and the queue table alone need about 4,000.
