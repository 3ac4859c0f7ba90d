Moissanite-LLR plan
===================

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port, built in ASAP7 for a 960 ps clock (1.042 GHz). Eight 200GbE member
links form the port. Each member moves three 64-bit PCS blocks (one 192-bit
word) per cycle, so the block carries eight words a cycle in each direction.
The block is built as eight hardened partitions ``llr_member`` (``u_member0``
to ``u_member7``, one per member) under the top level ``llr_port``, which holds
the spine. It has about 211,000 instances and 56 SRAM macros.

What you see at the ports and registers, and the link protocol, are given in
"Moissanite-LLR interface". This plan gives the structure, the sizes and the
budgets behind it, and how each is verified.

Data flow
---------

Egress
~~~~~~

Switch-egress lane ``swe<i>`` feeds member ``i``. The stamper at the centre of
the spine gives each frame that starts on an egress lane the next ``vseq`` of
its VC, in lane order within a cycle, so that the numbers of a VC are
consecutive across the eight lanes. The egress slice above partition ``i``
merges the stamp into the tag and passes the frame on ``etx``. The partition's
transmit lane adds ``mseq``, a piggybacked ACK or NAK and the tag CRC, writes
the frame into the retry buffer and sends it on ``mtx`` in the same pass. The
frame stays in the retry buffer until the far end acknowledges it.

Ingress
~~~~~~~

The receive lane checks the tag CRC, the FCS (CRC-32 over 24 bytes a cycle, in
two stages) and ``mseq`` continuity, and writes good frames into the
resequence bank with a descriptor. The release unit at the centre of the spine
collects a window mask per VC from every bank, releases for each VC the frames
that continue its sequence from whichever bank holds them, and sends the
grants back to the banks. The banks stream the granted frames on ``rdat`` into
the crossbar, which routes each frame to a free switch-ingress lane.

ACK, NAK and replay
~~~~~~~~~~~~~~~~~~~

ACKs are cumulative per member in ``mseq`` order, so that one ACK frees the
whole acknowledged prefix of the retry buffer whatever the frame sizes. A NAK
names a VC, or all VCs, and the first ``mseq`` to send again. The transmitter
answers with a MARK frame and the replay of the frames it names, each with a
new ``mseq``. A replay timer per member covers a lost ACK, NAK or last frame,
and a member whose timer expires four times without progress is declared DOWN.

Failover
~~~~~~~~

When a member goes DOWN its egress lane stops taking frames, and its retry
buffer sends every frame it holds over the shared replay bus to the surviving
members, one frame at a time in round-robin order. A frame on the bus keeps its
``vc`` and ``vseq``, takes a new ``mseq`` on its new member, and stays in the
failed member's buffer until the new member's ACK for it is returned. A
failover therefore never needs room in another retry buffer. The failed
member's bank keeps serving releases.

Resynchronization
~~~~~~~~~~~~~~~~~

When a member link comes up, both ends exchange SYNC frames before data, and
``mseq`` restarts at 0 in each direction. After a core reset, SYNC frames also
carry the stamper's numbers and the R bit, and the far end enters a port
resync phase in which it empties its banks and retry buffers and both sequence
spaces restart in step.

Units
-----

=================  =========  ==========================================================================================
unit               level      function
=================  =========  ==========================================================================================
``rx_lane``        partition  input registers, tag check and extraction, FCS in two stages, ``mseq`` check, loss record
``reseq_bank``     partition  paged frame store, descriptor pool, write-behind cache, window compare, release reads
``ack_nak``        partition  link state, ACK and NAK state, replay timer, SYNC, message and control frame choice
``tx_lane``        partition  tag insertion, MARK and control frames, ``mtx`` output
``retry_buffer``   partition  retry ring, free by ACK, replay reader for local replays and the replay bus
``mem_bist``       partition  march test of the seven macros of the partition
``member_regs``    partition  configuration, status and counters on the register bus
``apb_slave``      top        APB3 on ``pclk`` and the request and acknowledge crossing to ``clk``
``port_regs``      top        register decode, member retire, BIST start and status
``stamper``        top        per-VC ``vseq`` counters across the eight egress lanes, window rule
``egress_slice``   top        egress input registers, stamp merge, replay bus merge into ``etx`` (one per lane)
``release``        top        release loop, grants, next expected numbers, resync phase, hold
``crossbar``       top        8 x 8 routing of 200-bit lanes with equal latency on every path
``ingress_slice``  top        switch-ingress output registers and skid buffer (one per lane)
``replay_bus``     top        bus arbiter, bus frame routing, return of ACK and NAK outcomes
``reset_ctrl``     top        reset synchronizers and an equal-depth reset pipeline
=================  =========  ==========================================================================================

Memories
--------

Each partition holds six ``fakeram_256x128`` (single port, 16.72 x 84 um) and
one ``fakeregfile_64x64`` (two port, 8.36 x 28 um). Every macro sits behind a
wrapper that adds the BIST multiplexer. The SRAM Liberty files have a typical
view only, so their timing carries a 10% derate and every figure that rests on
them is an estimate.

Retry buffer
~~~~~~~~~~~~

Three 256x128 macros side by side form a ring of 256 rows of 384 bits, two
words a row (``RING_WORDS`` = 512). A frame table of ``RING_FRAMES`` = 128
slots records the start row, length, VC, ``vseq`` and current ``mseq`` of each
frame, and the slot number is the ``oslot`` of the replay bus. The ring frees
rows from its tail as the oldest frames are acknowledged. Writes of new frames
use half of the one row operation a cycle that the macros allow, and the
replay reader uses the rest, because new frames wait while a replay is read.

Resequence bank
~~~~~~~~~~~~~~~

Three 256x128 macros form 256 rows of two words, managed as 32 pages of 16
words from a free list. Frames are packed within and across pages, and a page
returns to the free list when every frame in it has left. A frame admitted
into the held-back space (room for one 64-word frame, four pages) starts a page
of its own, so the held-back space returns as soon as that frame leaves. The
two-port register file holds the descriptor pool of ``BANK_DESC`` = 64 entries
(start page and offset, length and byte count), shared by all VCs with one
held back per VC. The VC, ``vseq`` and length of every descriptor are also
kept in flip-flops for the window compare and the ``rls_len`` outputs.

Write-behind cache
~~~~~~~~~~~~~~~~~~

Frames leave a bank in release order, which is not always arrival order, and
each read out of arrival order costs an extra row access that the bank has no
slack for. The bank therefore keeps its newest rows in a cache of flip-flops
and writes a row to the macro only when it leaves the cache, and not at all if
every frame in it has been released by then. A frame released while its rows
are cached is read without a macro access. The cache also holds the partly
filled row, because the macro has no write mask.

The cache covers a member skew of 8 cycles at line rate. The first row of a
minimum frame can be complete 2 cycles before the frame's last word is taken
on ``mrx`` (when the frame starts in the second half of a row). With no skew
that row is read in cycle 9 after the last word (grant sampled in cycle 6, row
read in the third cycle after it, see the latency table). A frame that waits
for a predecessor on a member 8 cycles behind is read in cycle 17, 19 cycles
after its first row was completed, and by then 9 newer rows have been
completed at one row every 2 cycles. The cache therefore holds 10 complete
rows and the partly filled row (4,032 flip-flops). At full line rate a bank's
backlog behind a missing frame does not shrink, and it drains once the input
falls below line rate. The descriptor pool and the page store bound it, and
frames beyond that are NAKed.

Release loop and latency
------------------------

The release unit broadcasts each VC's next expected ``vseq`` on ``rls_next``.
Each bank compares every descriptor it holds with the window of the next
``MASK_W`` numbers of each VC and returns the masks on ``rls_mask``, with the
lengths of the first two present frames per VC on ``rls_len``. The masks of a
cycle are computed against the ``rls_next`` value that the bank sampled
``MASK_LAT`` cycles earlier, and the release unit shifts each mask by the
advance it has made since.

Each cycle, for each VC, the release unit ORs the masks of the eight banks and
advances the next expected number over the run of present frames that can
start now, up to ``WINDOW`` frames. A frame can start when its bank has no
frame still being scheduled and a lane is free, tracked by busy-until counters
loaded from the lengths. This is the one-cycle loop, and everything around it
is pipelined. The grants go to the banks on ``rls_gnt`` and to the crossbar's
route pipeline. A replayed frame that arrived late is found wherever it lies in
a bank, and a bank discards a descriptor that falls behind the broadcast number
without a grant (a duplicate).

The latencies at the partition ports are fixed.

============  =====  ==============================================================================
constant      value  meaning
============  =====  ==============================================================================
``MASK_LAT``  2      ``rls_next`` sampled at the end of cycle ``c`` is the base of the masks in ``c + 2``
``RDAT_LAT``  6      a grant sampled at the end of cycle ``g`` gives the first ``rdat`` word in ``g + 6``
============  =====  ==============================================================================

The budget from the last word taken on ``mrx`` (cycle 0) to the first word of
the frame on ``swi`` is derived below. The number in each row is the cycle in
which the result is first visible after that stage's register.

============================================================================  =====
stage                                                                         cycle
============================================================================  =====
``mrx`` input register                                                        1
FCS first stage                                                               2
FCS second stage, descriptor written                                          3
window compare into the ``rls_mask`` register (``MASK_LAT`` less the input)   4
mask across the spine into the release unit's input register                  5
release decision into the ``rls_gnt`` register                                6
grant sampled by the bank at the end of cycle 6 (``g`` = 6)                   7
descriptor look-up, read slot, macro or cache read, read register, alignment  8 to 11
first word on ``rdat`` (``g + RDAT_LAT``)                                     12
hub input register, after up to 560 um                                        13
hub register                                                                  14
``swi`` output register in the ingress slice                                  15
============================================================================  =====

A frame with nothing missing ahead of it therefore leaves ``swi`` 15 cycles
after its last word is taken on ``mrx``, 2 cycles inside the 17 allowed. The
figure holds while ``swi`` ready is high and the frame's bank and a lane are
free. Every cycle of ``rls_hold`` adds one cycle.

Each ingress slice holds a skid buffer for the words in flight when the switch
core lowers ``swi`` ready: the slice's ready input register (1 cycle), the
path to the release unit (1), the ``rls_hold`` register (1), the partition's
hold register (1) and the two hub stages (2), so 6 words per lane.

Sizing
------

``NUM_VC`` is 8 in the plan. It sets the width of the masks, lengths and next
numbers at every partition port, and the width of the release loop, so it
moves both the partition and the top most. Trial synthesis decides it, and any
value from 4 to 8 is accepted, with throughput unchanged, because one VC alone
can fill all eight lanes (``WINDOW`` = 8). The outcome is recorded in runs/.

``vseq`` has 14 bits because at most 8 retry buffers of 128 frames plus 8 banks
of 64 descriptors (1,536 frames) can be outstanding in one VC, well below half
the space. The stamper's window rule in "Moissanite-LLR interface" (Ingress
ordering and throughput) keeps the numbers in use below half the space when a
frame stays in a retry buffer for a long time.

A retry buffer sustains line rate while the round trip is short enough for its
128 frames. Minimum frames take 3 cycles each, so 128 frames cover 384 cycles.
Take off the block's own latency from ``mtx`` back through ``mrx`` to the free
(about 20 cycles) and one maximum reverse frame (64 cycles) that the ACK may
wait behind, and line rate holds in both directions for a round trip of up to
300 cycles from a frame's last word on ``mtx`` to the ACK for it on ``mrx``.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

The partition's area follows from its estimate of 24,000 instances, its
macros and 53% utilization (macros included).

================================================  ===========
item                                              area (um²)
================================================  ===========
6 x ``fakeram_256x128`` (16.72 x 84 um)           8,426.9
1 x ``fakeregfile_64x64`` (8.36 x 28 um)          234.1
24,000 cells at 0.14 um² on average               3,360.0
total                                             12,021.0
area at 53% utilization                           22,681
================================================  ===========

The average cell area assumes about one third flip-flops (0.29 um² each) in
the ASAP7 7.5-track library. The width is set by the macro row: three facing
pairs of 16.72 um macros with an 8 um pin channel in each pair take
3 x (2 x 16.72 + 8) = 124.3 um, so the partition is 130 um wide with 2.8 um on
either side, and 22,681 / 130 = 174.5 um sets the height to 175 um. The
partition is 130 x 175 um at 52.8% utilization. The synthesized instance count
and the placed utilization are recorded in runs/.

Partition layout
~~~~~~~~~~~~~~~~

The six large macros form one row across the middle of the partition, in
three pairs that face each other (an MY macro and an R0 macro, with the pins on
M4 facing into the 8 um channel between them). The retry buffer takes the
three western macros and the bank the three eastern ones. The receive and
transmit lanes sit in the south band (about 45 um) next to the member pins,
and the spine interface registers and the descriptor register file sit in the
north band (about 46 um). Buses between the bands cross the macro row on M5
and M6, above the macros' obstruction on M1 to M4. Partitions route on M1 to
M6, with their supply pins on M6.

Die and spine
~~~~~~~~~~~~~

The die is about 1,140 x 335 um. The eight partitions sit in one row along the
south edge in member order, 8 x 130 + 7 x 12 = 1,124 um wide, which leaves
8 um at each end. The spine, about 150 um tall, lies above the row. Above
partition ``i`` it holds egress slice ``i``, ingress slice ``i`` and the
replay-bus tap for member ``i``, with ``swe<i>`` and ``swi<i>`` on the north
edge directly above. The release unit, stamper, crossbar hub and replay bus
arbiter sit at the centre of the spine, so that no bank or lane is more than
about 560 um from them. The APB slave and ``port_regs`` sit at the west end
next to the APB pins.

The worst cut across the spine is at the hub, with four partitions on one side.

====================================================  =======  ============
signals across the centre cut                         count    timing
====================================================  =======  ============
``rdat`` streams into the hub (4 x 200)               800      one cycle
hub to the four ingress slices (4 x 200)              800      one cycle
``rls_mask`` and ``rls_len`` (4 x 224)                896      one cycle
``rls_gnt`` and ``rls_hold`` (4 x 18, 1)              73       one cycle
``rls_next`` and ``rls_resync`` (broadcast)           113      one cycle
``rls_sync_*``, ``rls_up``, ``rls_live`` (4 x 116)    464      registered
replay streams, outcomes, frees, down (4 x 235)       940      registered
replay bus to the hosts (broadcast)                   210      registered
stamps and ``etx_snext``                              192      registered
register bus, retire and BIST                         180      registered
total                                                 4,668
====================================================  =======  ============

The spine's 150 um height gives 3,125 M4 tracks (0.048 um pitch) and 2,344 M6
tracks (0.064 um pitch), 5,469 in all. The 2,682 signals that must cross in
one cycle take 49% of them. The other 1,986 carry a register in every slice
(hops of about 140 um) and can use the remaining M4 and M6 tracks or M2. One
cycle reaches 640 um at the slow corner, so 560 um closes.

Pins
~~~~

================  ============  ===============================================================
pins              side          order and layer
================  ============  ===============================================================
``mrx<i>_*``      south         member order, under partition ``i``
``mtx<i>_*``      south         member order, under partition ``i``
``swe<i>_*``      north         lane order, above partition ``i``
``swi<i>_*``      north         lane order, above partition ``i``
``clk``           north         centre of the edge
``apb_*``         west          together, next to the APB slave
``pclk``          west          next to the APB pins
``rst_n``         west          next to the reset controller
``presetn``       west          next to the APB pins
``scan_*``        west          chain order
``test_mode``     west
================  ============  ===============================================================

A partition has its member lanes (403 pins) on its south edge and every spine
port (about 1,330 pins, ``clk`` at the centre) on its north edge, on M3 and M5
at every other track, which uses 42% of the slots of the 130 um edge.

Reserved M7 tracks and supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip reserves every third track of the platform's M7 grid over the whole
die (tracks ``k`` with ``k mod 3 = 0``, pitch 0.064 um, offset 0.016 um,
counted from the die's west edge) for switch-core buses that cross the port.
No shape may lie on them, so the router gets the other two tracks of three.
ASAP7's M7 is vertical, so the long east-west buses of the spine use M4 and M6
and M7 serves the vertical runs. An M7 power strap between two reserved tracks
can be at most one track (0.032 um) wide, so the grid spreads current on a
dense M8 and uses M7 only for vias between M6 and M8. M8 and M9 carry power
only and are fed from VDD and VSS bumps on a 50 um staggered array.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition next to its pin. The
eight copies share one budget, so it is set by the farthest copy.

The member lanes run from the die's south pins through a port buffer and a few
micrometres of wire to the partition. The top's share is about 50 ps (buffer,
wire and clock skew between the top and the partition) on top of the 430 ps
outside the die, so the partition sees 480 ps outside and keeps 450 ps after
the 30 ps setup uncertainty.

The spine ports run register to register across up to 560 um. One cycle
reaches 640 um at the slow corner with a flip-flop at each end (about 100 ps
clock to output and 30 ps setup), so buffered wire costs about
(960 - 30 - 100 - 30) / 640 = 1.25 ps/um and 560 um takes 700 ps. For a
partition output the outside is that wire and the top register's setup,
730 ps. For a partition input the outside is the top register's clock to
output and the wire, 800 ps. The partition keeps 200 ps and 130 ps, which
covers its own register and pin buffer (about 140 ps and 70 ps) with about
60 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 58 12 12 18

   * - partition ports
     - direction
     - mode
     - outside delay (ps)
   * - ``mrx_*`` data, framing and ``link_up``, ``mtx_ready``
     - in
     - ``func``
     - 480 (50%)
   * - ``mrx_ready``, ``mtx_*`` data and framing
     - out
     - ``func``
     - 480 (50%)
   * - ``etx_*`` inputs, ``rls_next``, ``rls_gnt_*``, ``rls_hold``,
       ``rls_resync``, ``rpl_ready``, ``rpl_ret_ready``, ``rpl_done_*``,
       ``reg_*`` inputs, ``rst_n``
     - in
     - ``func``
     - 800 (83%)
   * - ``etx_ready``, ``etx_room``, ``etx_busok``, ``rls_*`` outputs,
       ``rdat_*``, ``rpl_*`` outputs, ``reg_*`` outputs
     - out
     - ``func``
     - 730 (76%)
   * - ``scan_in``
     - in
     - ``shift``
     - 5,000 (50%)
   * - ``scan_out``
     - out
     - ``shift``
     - 5,000 (50%)

``scan_en`` and ``test_mode`` are constant in each mode. The last stage of the
reset pipeline and a register of the register bus are placed in the spine
above each partition, so ``rst_n`` and ``reg_*`` meet the spine budget.

Clocks
------

``clk`` enters at the centre of the north edge. A top-level trunk, balanced
along the spine, feeds the spine's own tree and the clock pin of each
partition at the centre of its north edge. Each partition builds its own tree,
and the top's tree is balanced against the partitions' insertion delay taken
from their timing models. ``pclk`` enters on the west edge and clocks only the
APB slave's half of the crossing. In ``shift`` mode the tester drives ``clk``
and ``pclk`` at 10 ns. Clock gates are ASAP7 ICG cells behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``, and they gate
register groups of 32 bits or more that share one load enable.

Resets
------

Each clock domain can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - core (``rst_n``)
     - Every buffer, bank, counter and state on ``clk`` is cleared, and the
       lanes are neither ready nor valid. APB accesses end with ``pslverr``
       and read 0. When it ends, members with ``link_up`` start SYNC with R
       set and the far end resynchronizes the port.
   * - APB (``presetn``)
     - The APB slave and the core half of its handshake are reset. Traffic on
       the lanes continues.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``, followed by a pipeline of ``RESET_PIPE`` = 3
registers with the same depth to every partition and to the top's units, so
that every lane leaves reset in the same cycle. The pipeline's stages are
placed along the spine, with the last stage for partition ``i`` above it.
``presetn`` is synchronized to ``pclk`` for the APB slave, and to ``clk``
(combined with the core reset) for the core half of the handshake. Core
registers use a synchronous reset, because ASAP7 has no scan flip-flop with an
asynchronous reset, and only the reset synchronizers use an asynchronous
assert. ``test_mode`` bypasses the synchronizers.

Scan
----

Every flip-flop is scanned except the reset synchronizers' own, which
``test_mode`` bypasses. Chains stay within one clock domain, so no lockup
latch is needed. Each partition has 4 chains on ``clk``, and the top has 4 on
``clk`` and 1 on ``pclk``, 37 in all, numbered as in "Moissanite-LLR
interface" (Top-level ports). Chains are stitched after synthesis and balanced
within one flip-flop in each level. The first stage of a synchronizer is never
the last element of a chain, so that no ``scan_out`` pin follows a stage that
can be metastable in function. The chain lengths are recorded in runs/.

Memory BIST
-----------

``mem_bist`` in each partition runs a march C- over every address with both
data polarities on its seven macros in parallel, through the BIST multiplexer
of each wrapper. A write of ``BIST_CTRL`` starts every partition at once, so
all 56 macros are tested together, and the per-macro results are read from
``BIST_FAIL0`` and ``BIST_FAIL1``. A run takes about 10 x 256 cycles for the
256x128 macros. BIST takes every macro away from its function, so start it only
with every member DOWN or retired.

Power
-----

Static IR drop may be at most 3% of 0.70 V (21 mV) at 1.25 times peak power.
Static drop scales with current, so at the workload's peak power the limit is
21 / 1.25 = 16.8 mV, or 2.4%. The drops of the levels add along the path from
the bumps to the cells, so the limit is shared as follows.

=========================================  ===========  =======
level                                      share        mV
=========================================  ===========  =======
top (bumps to the partitions' M6 pins)     2.0%         14.0
partition (M6 pins to its cells)           0.4%         2.8
total at peak power                        2.4%         16.8
=========================================  ===========  =======

Each ``fakeram_256x128`` counts at 2.6 mW and each ``fakeregfile_64x64`` at
0.9 mW, 16.5 mW per partition and 132 mW for the block. Peak power is drawn
while every member receives and sends minimum frames at line rate and one
retry buffer replays its full window onto the other seven members. The
activity for power comes from that phase of the ``workload`` run on the
routed netlist, not from default toggle rates, which were found about 30% off
for dynamic power in "Power Estimation Techniques: what to expect, what not to
expect" (Conclusions). The power per instance and the drop at each level are
recorded in runs/.

Verification
------------

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench drives ``llr_port`` against a model of the peer
block written from "Moissanite-LLR interface". Its runs are selected with
``+test=NAME``.

=================  ===========================================================================================================
run                traffic and checks
=================  ===========================================================================================================
``workload``       all members at line rate with minimum frames both ways, throughput, latency, and the peak-power phase
``degraded``       one member DOWN and its failover replay, throughput with seven members
``one_vc``         every frame on one VC over all members, ingress throughput
``vc_per_member``  VC ``v`` only on member ``v`` at line rate, ingress throughput
``skew_mixed``     member skew up to 8 cycles with mixed frame lengths at line rate, throughput and no drops
``errors``         bad FCS, bad tag, lost frames, lost ACK, NAK and MARK frames, one-way failure, ACKs withheld
``resets``         each reset alone in mid-traffic, an access in the first cycle after each, SYNCs skewed across members
``backpressure``   ``mtx`` ready, ``swi`` ready (all eight together) and APB wait states
``failover2``      a second member failing while the first one's window is on the replay bus
``asym_ack``       minimum frames sent while maximum frames are received, at the 300-cycle round trip
``long_short``     a 64-word frame ahead of short frames of its VC, and lone minimum frames on an idle link
``apb_bist``       every register, memory BIST on all 56 macros on the final netlist
=================  ===========================================================================================================

The ``workload`` run measures throughput and latency on steady traffic. The
far end sends minimum frames on all eight ``mrx`` lanes at line rate over all
VCs, the switch core offers minimum frames on all eight ``swe`` lanes, and
``swi`` and ``mtx`` ready stay high, with a round trip of 256 cycles. After
every member is UP and 2,000 cycles more, the bench counts the words accepted
on the ``swi`` lanes (ingress) and the ``swe`` lanes (egress) over a window of
about 10,000 cycles that starts at a first word and ends at a last word, and
prints each as words per 1,000 cycles.

=====================================  =======  ===============================================================
figure                                 limit    measured as
=====================================  =======  ===============================================================
``ingress_words_per_kcycle``           >= 8000  ``swi`` words accepted per 1,000 cycles in the window
``egress_words_per_kcycle``            >= 8000  ``swe`` words accepted per 1,000 cycles in the window
``release_latency_cycles``             <= 17    largest delay from the last word on ``mrx`` to the first on
                                                ``swi`` over frames with nothing missing ahead
``degraded_ingress_words_per_kcycle``  >= 7000  as above, with one member DOWN (``degraded``)
``degraded_egress_words_per_kcycle``   >= 7000  as above, with one member DOWN (``degraded``)
=====================================  =======  ===============================================================

A frame has nothing missing ahead when every earlier ``vseq`` of its VC has
been taken on ``mrx`` by the cycle of its own last word. After the
measurement, the far end withholds member 0's ACKs until its retry buffer
holds its full window, member 0 is retired, and its window replays over the bus
onto the other seven while all eight lanes keep receiving and the seven keep
sending. The activity for power is written over that phase only.

The ``skew_mixed`` run also runs the pattern of mixed lengths that exceeds the
bank's access budget without skew (lane 0 alternating 64-word frames of VCs A
and B, lanes 1 to 7 alternating 3-word frames of the same VCs) and prints what
it measures, with no limit, because that case is open in this version.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked by ``make model``, outside CI. ``llr_msgs``
covers the link and resequencing messages with two members, two VCs and small
windows, including loss, NAK, MARK, link down, failover, duplicates and a core
reset. ``release_pipe`` covers the release pipeline cycle by cycle with its
masks, next expected numbers, busy counters, grants, hold and drops. Each
checks ownership, data, order and deadlock, and each counterexample becomes a
testbench case.

Reference model
~~~~~~~~~~~~~~~

A Python reference model of the block's function at frame level (no cycle
timing) joins two ports over eight member links and checks delivery exactly
once and in order per VC. Its tests run under pytest in a few seconds. The
model found six rules of "Moissanite-LLR interface" that fail a scenario. Each
failing scenario is kept as an expected failure with the rule as written, and
the other scenarios run with the first five changes below, which are proposed
for that specification.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - proposed change
     - scenario that fails without it
   * - An UP member ignores a SYNC with SEEN set. A SYNC with SEEN clear still
       sends it back to SYNC.
     - The link goes back and forth between SYNC and UP and never stays UP.
   * - A MARK for all VCs whose ``from`` is at or before a recorded loss of all
       VCs is taken whatever its ``mseq``, and ``rx_next`` becomes its
       ``mseq`` plus one.
     - After a bad tag or an ``mseq`` gap the MARK is dropped, and the member
       recovers only by giving up.
   * - A SYNC with R set starts a resync phase only while its SEEN is clear.
     - The reset end's last SYNC starts a second phase that empties the banks
       again.
   * - A DOWN member may leave DOWN with frames in its buffer when no other
       member is UP and none of its frames is on the bus. It then sends them
       itself after the SYNC exchange.
     - Every link drops at once, and no member comes back.
   * - A frame whose ``vseq`` lies exactly half the space from the next
       expected number is a duplicate.
     - A late replay at exactly half the space is stored as a new frame.
   * - The release numbers are taken only from a SYNC sent in the far end's
       phase. The exact rule is not settled yet.
     - A SYNC left in flight from an earlier exchange sets stale numbers after
       a reset.

The model also fixes three points that the specification leaves open. A frame
waiting to be sent again is not freed by an ACK that covers its earlier
``mseq``. A member that goes from UP to SYNC returns the bus frames it holds,
as a member that goes DOWN does. The replay timer also runs for bus frames
that the member has sent.

Figures from runs
-----------------

Cell counts, utilization, slack, power, IR drop and the test results come from
runs that are recorded in runs/, and are not repeated here.
