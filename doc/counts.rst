.. ---------------------------------------------------------------------------
.. counts.rst : reference counts, segment allocation and releases
.. ---------------------------------------------------------------------------

==========================================
Reference counts, allocation and releases
==========================================

1. Design
=========

Every segment of external memory has an 8-bit reference count. Three units
of the top keep these counts and the pool of free segments, all on
``clk_core`` except the release lane capture.

* ``tm_refcnt`` holds the 4,096 counts in four banks. Bank ``b`` holds the
  segments whose bits 1:0 equal ``b``, in one ``tm_sram_2p128x64`` with
  eight counts per row. Row and byte are segment bits 11:5 and 4:2. Each
  bank is a read-modify-write pipeline that takes one operation per cycle.
* ``tm_segalloc`` keeps the free bitmap in one ``tm_sram_2p64x64`` (bit set
  for a free segment, row and bit are segment bits 11:6 and 5:0) and a
  64-bit summary register with one bit per bitmap row that holds a free
  segment. It hands out the lowest free segment and accepts the frees.
* ``tm_release`` captures the two release lanes on ``clk_half`` and sorts the
  releases into one queue per bank on ``clk_core``.

The operations on a count are the following.

============== ====================================== ==========================
Operation      Source                                 Effect
============== ====================================== ==========================
allocation     ``tm_segalloc``                        count set to one
increment      descriptor lane, per packet payload    count plus one
owner release  descriptor lane                        count minus one
release        read engine, through ``tm_release``    count minus one
============== ====================================== ==========================

A release that brings a count from one to zero frees the segment. A release
of a zero count is dropped, leaves the count at zero and raises
``event_stale_release``. A descriptor increments ``segment`` when its packet
has payload (``length_minus_one`` above 63), and also ``next_segment`` when
``crossing`` is set. A packet without payload takes no increment.

2. Ports
========

2.1 tm_refcnt
-------------

The count unit has the following ports. Vectors indexed by port carry the
descriptor lanes of partitions 0 to 3, and vectors indexed by bank belong to
count banks 0 to 3.

=========================== ========= ===== ================================================
Port                        Width     Dir   Meaning
=========================== ========= ===== ================================================
clk_core                    1         in    core clock branch
core_rst_n                  1         in    core reset, synchronous use, asserted low
init_active                 1         in    counts are cleared while high
init_index                  7         in    row cleared in this cycle
dl_valid                    4         in    descriptor on the lane of each port
dl_descriptor               4 x 64    in    the descriptor, laid out as ``descriptor_t``
dl_release_valid            4         in    owner release on the lane
dl_release_segment          4 x 12    in    segment of the owner release
increment_done              4         out   one pulse per descriptor, in lane order
release_valid               4         in    read engine release waiting, per bank
release_more                4         in    at least two releases waiting, per bank
release_segment             4 x 12    in    oldest waiting release, per bank
release_pop                 4         out   oldest release taken in this cycle, per bank
alloc_valid                 1         in    set the count of ``alloc_segment`` to one
alloc_segment               12        in    newly allocated segment
free_valid                  1         out   ``free_segment`` reached zero
free_segment                12        out   segment to return to the bitmap
event_stale_release         1         out   one pulse per dropped release
=========================== ========= ===== ================================================

The descriptor lane inputs come from the boundary register of the top, the
same stage that feeds ``tm_qmgr``. ``release_pop`` is combinational from the
bank arbitration, and ``increment_done`` from the credit return registers of
the banks (section 6). Every other output comes from a register.

2.2 tm_segalloc
---------------

The allocator has the following ports.

=========================== ========= ===== ================================================
Port                        Width     Dir   Meaning
=========================== ========= ===== ================================================
clk_core                    1         in    core clock branch
core_rst_n                  1         in    core reset, synchronous use, asserted low
init_active                 1         in    bitmap is set to all free while high
init_index                  7         in    row set in this cycle, bits 5:0 used
free_valid                  1         in    return ``free_segment`` to the pool
free_segment                12        in    segment to return
alloc_valid                 1         out   set the count of ``alloc_segment`` to one
alloc_segment               12        out   segment handed out in this cycle
seg_valid                   4         out   segment pushed to the supply FIFO of each port
seg_segment                 4 x 12    out   the pushed segment, equal to ``alloc_segment``
seg_ready                   4         in    supply FIFO of each port takes one more segment
free_segments               13        out   free segments in the bitmap, for ``FREE_SEGMENTS``
=========================== ========= ===== ================================================

2.3 tm_release
--------------

The release capture has the following ports.

=========================== ========= ===== ================================================
Port                        Width     Dir   Meaning
=========================== ========= ===== ================================================
clk_core                    1         in    core clock branch
clk_half                    1         in    divided clock of the release interface
core_rst_n                  1         in    core reset, asserted low, clears the ``rel_ready`` gate
init_active                 1         in    ``rel_ready`` stays low while high
half_phase                  1         in    this ``clk_core`` cycle ends on a ``clk_half`` edge
rel_valid0, rel_valid1      1         in    release on lane 0 and lane 1
rel_segment0, rel_segment1  12        in    segment of each lane
rel_ready                   1         out   both lanes are taken at this ``clk_half`` edge
release_valid               4         out   queue of each bank holds a release
release_more                4         out   queue of each bank holds at least two
release_segment             4 x 12    out   oldest release of each bank
release_pop                 4         in    oldest release of the bank is taken
=========================== ========= ===== ================================================

3. Count bank pipeline
======================

An operation granted in cycle ``t`` passes the stages below. Each stage is
one ``clk_core`` cycle.

========== ====== =========================================================================
Stage      Cycle  Action
========== ====== =========================================================================
arbitrate  t      one operation per bank is chosen and registered
request    t+1    the macro read address comes from the register, the index is compared
                  with the operations in the read and update stages
read       t+2    the count byte is selected from the macro output, or replaced by the
                  last result when the operation two ahead has the same index, and registered
update     t+3    count, adder, zero tests and macro write, the new count is registered
event      t+4    ``free_valid`` or ``event_stale_release`` from the update result
========== ====== =========================================================================

A read sampled at the end of the request stage misses the writes of the two
operations ahead of it. The one two ahead writes at the same edge, and a
two-port macro returns the old data then. Its result is taken from the last
result register in the read stage. The one directly ahead is still in the
update stage and is forwarded inside the loop. Both index compares are made
in the request stage from registers, so the update stage contains only the
count loop.

The count loop is a register, a 2:1 multiplexer that selects the forwarded
count, an 8-bit increment and a saturating decrement side by side, and a
multiplexer that selects the result. An allocation selects the constant one.
The tests for zero and one are taken from the selected count, in parallel
with the adder, and give the stale and free flags. A release of a zero count
writes zero back, so the write enable does not wait for the zero test. The
new count is written to all eight byte lanes of the row, and the write mask
selects one.

4. Operation arbitration
========================

Each bank chooses one operation per cycle in the order below.

========= ============================ =================================================
Priority  Request                      Rule
========= ============================ =================================================
1         allocation                   always taken, ``tm_segalloc`` does not wait
2         release with the token       owner release first, then the read engine
3         increments                   round robin among the four ports
========= ============================ =================================================

At most one release of either kind is issued per cycle over all four banks.
The holder of the release token is chosen one cycle ahead from registered
state. An owner release always qualifies for the token, and owner releases
go ahead of the read engine. A read engine release qualifies only for a bank
that had no increment request in the choosing cycle, and only while no
descriptor queue holds a waiting entry. The token holder is not chosen again
for the next cycle unless it still has a release left after this one
(``release_more``). Because only one release is issued per cycle, at most
one free and one stale event leave per cycle. The read engine delivers at
most one release per cycle on average, so the token costs no throughput.

Each bank arbitrates among the heads of its own input FIFOs, one per port
(section 5), so the choice uses only registers beside the bank. A grant
pops the FIFO head and reaches no register at the port.

5. Port to bank hop
===================

Each port offers one operation per cycle, in entry order, with the
increments of an entry before its owner release. An offered operation is
sent when the port holds a credit for its bank. It is then loaded into the
port's send register, which drives a one-hot bank valid, the count index
(segment bits 11:2) and the release flag to all four banks. The FIFO of
that port at the addressed bank writes it at the next edge. When the bank
grants the FIFO head, it registers a credit return for that port, and the
port adds the credit back at the following edge.

Every path between a port and a bank starts at a register and ends at a
register without turning back, so each of the long wires between a port's
partition and a bank's column is timed in a cycle of its own. The send
register feeds the FIFO write through at most two gates. The credit return
feeds the port's credit counters and the acknowledge select (section 6).

A credit is held for four cycles: the send, the send register, the FIFO
head, and the credit return. The sizes below follow from this loop and from
the rates in section 6.

=============================================== ==========================================
Item                                            Size
=============================================== ==========================================
FIFO per port and bank                          4 entries of 11 bits
credits per port and bank                       4, one per FIFO entry
credit counters                                 four 3-bit counters per port
acknowledge thresholds                          4 per port, 7 bits each
=============================================== ==========================================

With four credits a port can send to one bank in every cycle, so the
credits never limit a port that is served without contention, and the
descriptor queue drains as fast as with a direct grant. Under contention
the round robin serves each port at least once in four cycles, and the
FIFO at the bank holds the operations that would otherwise wait in the
descriptor queue. A FIFO never overflows, because the port sends only
against a credit, and the FIFO needs no full flag.

6. Descriptor queues
====================

Each port has a queue of six entries: a head, a next entry and four waiting
entries. One lane event, a descriptor or an owner release or both, makes one
entry. An entry holds the segment, the next segment, the owner release
segment, three pending bits and a flag for descriptors. An owner release of
a segment that the same descriptor increments cancels that increment at
entry, because the increment applies first and the owner still holds the
count above zero. A crossing descriptor that carries the owner release of
the segment it leaves therefore needs one operation.

Operations leave the head while it has pending ones, and otherwise the
next entry. A head without pending operations retires in the following
cycle and the next entry moves up, so a waiting port loses no cycle.

The operations of one descriptor can go to different banks and leave their
FIFOs in any order, so the acknowledge is taken from counts. The port counts
the operations it sends and the credits that return. When a descriptor's
last operation is sent, or the descriptor is reached and has none, the port
stores a threshold equal to the number of operations sent so far, this one
included. ``increment_done`` pulses in the cycle in which the returned
credits reach the oldest threshold, that is while the last of those
operations is in the request stage of its bank. Every increment of the
descriptor, and every operation that the port sent earlier, is then inside
its bank pipeline. Any later operation on that segment enters the same
pipeline behind the increment and sees the new count, and the write follows
before the enqueue report can leave the tile. Four thresholds are held per
port, and a descriptor's last operation waits in the queue while all four
are in use. The compares against zero to four returned credits are made from
registers, so a credit return passes only a population count, a 5:1 select
and a gate before it leaves as ``increment_done``. The pulse is not
registered, because a register would delay every enqueue report by one more
cycle. The path from the credit return register through ``tm_schedif``
crosses one long wire and ends at the launch register.

The latency below counts cycles from a descriptor on the ``tm_refcnt``
inputs in cycle 0, without contention.

=============================================== ======
Event                                           Cycle
=============================================== ======
entry in the next register, operation sent      1
send register drives the bank FIFO              2
FIFO head granted                               3
operation in the request stage, credit return   4
``increment_done``                              4
=============================================== ======

An allocation or a token release in the same bank, or a grant to another
port, adds one cycle each. The pulse comes one cycle later than with a grant
returned to the port in the cycle of its request. A descriptor without
increments is acknowledged in cycle 2 when its port has no operation
outstanding, and otherwise with the last earlier operation. The backlog flag
that keeps the release token from the read engine is set while the queue
holds a waiting entry or cannot send for lack of a credit or a threshold. It
is registered, so the arbitration sees it one cycle late.

The depth follows from the rates below.

=============================================== ==========================================
Quantity                                        Value
=============================================== ==========================================
entries per port                                at most one every 4 cycles
entries with an increment, per port             at most one every 5 cycles on average
operations per entry                            one, except at a segment change
extra operations at a segment change            at most two (second increment, late owner release)
service in one bank                             one operation per cycle, round robin over ports
=============================================== ==========================================

A packet with payload is at least 65 bytes, or 5 ingress beats, so even with
all four ports in one bank the increments take at most 0.8 of its cycles.
Round robin then grants a port at least once in every four cycles in which
it requests, which is faster than its entries arrive, so in steady traffic a
port holds the head and the next entry. The four waiting entries absorb the
bursts that the lane rule allows: descriptors with payload four cycles
apart, and segment changes that each add up to two operations and an
allocation in the same bank. In simulation with every segment in one bank
the peak was three entries at one packet per five cycles, and five entries
for bursts at four cycles with every owner release sent after its
descriptor.

The descriptor lane has no back-pressure, so the depth is a design limit.
It does not cover all queues of the four ports changing segment within a
few packets while all their segments lie in one bank. That case needs 64
queues brought to the end of their segments together.

7. Release capture and queues
=============================

The lanes are registered on ``clk_half`` when ``rel_ready`` is high.
``rel_ready`` is a ``clk_half`` register gated by a ``clk_half`` copy of
``core_rst_n``, so it falls with the asynchronous assertion of the core reset
and the gate is timed from a ``clk_half`` register. It is low through the
reset and the initialisation. The captured lanes are pushed into the bank
queues at the end of the ``half_phase`` cycle, that is at the next
``clk_half`` edge, once per ``clk_half`` period. Both lanes may go to one
bank in one cycle.

Each bank queue holds eight releases. When ``rel_ready`` is decided for the
next ``clk_half`` period, a bank may still receive the captured lanes (up to
two), the transfer at the coming edge (up to two) and the transfer being
admitted (up to two). ``rel_ready`` is therefore set only while every bank
holds at most four entries, counting the captured lanes, and no queue can
overflow even when its bank serves nothing. With all releases in one bank
served at one per cycle, a queue holds one or two entries and ``rel_ready``
stays high.

8. Segment allocation
=====================

An allocation takes three cycles. The allocator reads the bitmap row given
by the lowest set summary bit. In the next cycle it finds the lowest free
bit of that row and registers it. In the third cycle it clears the bit and
chooses the next port in rotation whose ``seg_ready`` is high. The push to
that port and the allocation to ``tm_refcnt`` leave from registers in the
following cycle, so the count is set to one before the partition can use
the segment. The summary bit of the row is cleared when the row has no
other free bit.

Frees own the bitmap write port. A free sets its bit with the write mask,
sets the summary bit of its row and increments ``free_segments``. An
allocation waits in its third cycle while a free is written. A free into
the row being searched is missed by that row's read, so it is remembered and
keeps the summary bit set.

One segment per three cycles exceeds the demand. Four ports fill at most
64 bytes per cycle, or one segment every 32 cycles, and the 254-packet rule
adds at most one segment per 1,270 cycles per port. After the
initialisation the supply FIFOs are filled at the same rate. ``seg_ready``
is read one cycle before the push, and pushes are at least three cycles
apart.

9. Initialisation and reset
===========================

While ``init_active`` is high every count bank writes zero to row
``init_index`` and the allocator writes all ones to bitmap row
``init_index[5:0]``, so 128 cycles clear the counts and 64 set the bitmap.
The summary register and ``free_segments`` are held at all ones and 4,096.
No operation is issued during the initialisation, because the partitions,
the allocator and the release lanes are all idle until it ends.

A core reset empties every queue and pipeline. The read engine must be reset
with the tile, since a release of a segment that has been allocated again
after the reset cannot be told from a valid one. A release that arrives for
a free segment finds a zero count and is dropped and counted.

10. Timing and size
===================

The units were synthesised alone with Yosys and the ORFS ABC speed script
on the ASAP7 RVT SS libraries, and timed with OpenSTA at 1.0 ns with 30 ps
setup uncertainty, ideal clocks, no wire load and a 10% derate on the
macros. These figures rest on typical-only macro models and no parasitics,
so they are estimates.

=============================================== ================ ===========
Path                                            Arrival          Slack
=============================================== ================ ===========
count loop, last count to last count            445 ps           +516 ps
count loop to macro write data                  788 ps           +132 ps
bank arbitration into registers                 790 ps           +170 ps
bank arbitration to ``release_pop``             719 ps           +51 ps
macro read data to read stage register          400 ps           +550 ps
bitmap read data to allocator register          766 ps           +196 ps
=============================================== ================ ===========

Inputs from the partition lanes were given 400 ps and those from
neighbouring units 150 ps, and every output 200 ps outside the unit. The
count loop has nine cells between registers. The path into the macro write
data ends on an eightfold fanout that synthesis left unbuffered. Synthesis
gives the sizes below.

=============== ============ ============ ================
Unit            Cells        Flip-flops   Area
=============== ============ ============ ================
tm_refcnt       8,120        1,302        1,113 um2
tm_segalloc     1,339        113          154 um2
tm_release      2,108        387          308 um2
=============== ============ ============ ================

The four descriptor queues hold about 1,000 of the flip-flops and 5,000 of
the cells of ``tm_refcnt``.

These figures were taken without the port to bank hop of section 5 and
have not been repeated with the ASAP7 libraries. A generic Yosys mapping of
``tm_refcnt`` alone, with and without the hop, gives the figures below.

=============================================== ================ ================
Mapping                                         Without the hop  With the hop
=============================================== ================ ================
flip-flops                                      1,462            2,454
generic cells, flip-flops included              5,540            8,845
longest path, two-input gates                   22               25
=============================================== ================ ================

The hop replaces the request buffers with sixteen bank FIFOs (832
flip-flops), the send registers, credit counters and acknowledge thresholds
of the ports (304) and the credit return registers (16). The longest path
stays inside a descriptor queue, from the head entry through the send
decision to the credit counters.
