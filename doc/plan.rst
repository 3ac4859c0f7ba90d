Moissanite-LLR plan
===================

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port, built in ASAP7 for a 960 ps clock (1.042 GHz). Eight 200GbE member
links form the port. Each member moves three 64-bit PCS blocks (one 192-bit
word) per cycle, so the block carries eight words a cycle in each direction.
The block is built as eight hardened partitions ``llr_member`` (``u_member0``
to ``u_member7``, one per member) under the top level ``llr_port``, which holds
the spine. It was planned at about 211,000 instances and has 56 SRAM macros.
Trial synthesis gives about four times the planned logic, as described under
Sizing.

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
members. The bus passes whole frames, taking the failed members in round-robin
order, and gives each frame to the next UP member in round-robin order that
has room for it in its egress slice. A
frame on the bus keeps its ``vc`` and ``vseq``, takes a new ``mseq`` on its new
member, and stays in the failed member's buffer until the new member's ACK for
it is returned. A failover therefore never needs room in another retry buffer.
The failed member's bank keeps serving releases.

Resynchronization
~~~~~~~~~~~~~~~~~

When a member link comes up, both ends exchange SYNC frames before data, and
``mseq`` restarts at 0 in each direction. After a core reset, SYNC frames also
carry the stamper's numbers and the R bit, and the far end enters a port
resync phase in which it empties its banks and retry buffers and both sequence
spaces restart in step.

The stamper's numbers reach a partition through a copy of its counters at the
stamper and a register in the egress slice, and the partition registers them
once more, so a SYNC carries the numbers of two cycles before it is formed.
The stamper stops one cycle after a phase begins. A member that leaves UP for
the phase sends its first SYNC 14 cycles after the phase begins, so that SYNC
carries the numbers at which stamping stopped, with 11 cycles to spare. A
member that is already in SYNC state can send a SYNC in the first three
cycles of the phase with numbers that miss the last stamps. The far end takes
it only if it is the first SYNC from this port to reach it in its phase, which
needs the member's earlier SYNCs to be missing, as when it left DOWN 14 to 16
cycles before the phase began. This case stays open with review F4.

A partition presents a received SYNC on ``rls_sync_valid`` for one cycle.
``rls_sync_r`` and ``rls_sync_next`` come from a register that is loaded on
the same edge and holds until that member's next SYNC. The release unit
registers all three at its input as they arrive, and in the next cycle it
picks the payload of the lowest member with a SYNC from those registers, so
the payload is needed only in the cycle of the pulse. A SYNC therefore opens
a phase, and sets the release unit's next numbers, two cycles after it is
presented. Nothing is timed from the arrival of a SYNC. The stamper's stop,
the members' SYNCs and the end of the phase are counted from the start of the
phase, and a member in SYNC state repeats its SYNC every 16 cycles, so the
second cycle changes no outcome.

Units
-----

=================  =========  ==========================================================================================
unit               level      function
=================  =========  ==========================================================================================
``rx_lane``        partition  input registers, tag check and extraction, FCS in two stages, ``mseq`` check, loss record
``reseq_bank``     partition  paged frame store, descriptor pool, write-behind cache, window compare, release reads
``ack_nak``        partition  link state, ACK and NAK state, replay timer, SYNC, message and control frame choice
``tx_lane``        partition  tag insertion, MARK and control frames, ``mtx`` output
``retry_buffer``   partition  retry ring, frame records, free by ACK, replay reader, bus-frame table
``mem_bist``       partition  march test of the seven macros of the partition
``member_regs``    partition  configuration, status and counters on the register bus
``apb_slave``      top        APB3 on ``pclk`` and the request and acknowledge crossing to ``clk``
``port_regs``      top        register decode, member retire, BIST start and status
``reg_stage``      top        register bus stage above a partition, request east and reply west (one per lane)
``stamper``        top        per-VC ``vseq`` counters across the eight egress lanes, window rule
``egress_slice``   top        egress input registers, stamp merge, replay tap, bus merge into ``etx`` (one per lane)
``release_unit``   top        release loop, grants, lane assignment, next expected numbers, resync phase, hold
``crossbar``       top        8 x 8 routing of 200-bit lanes with equal latency on every path
``ingress_slice``  top        switch-ingress output registers and skid buffer (one per lane)
``replay_bus``     top        bus arbiter, bus frame routing, return of ACK and NAK outcomes
``reset_ctrl``     top        reset synchronizers and an equal-depth reset pipeline
=================  =========  ==========================================================================================

The release unit is the module ``release_unit``, because ``release`` is a
reserved word in Verilog. The window compare of a bank is the submodule
``reseq_window``, and the bus-frame table of a retry buffer is ``bus_table``.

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
words a row (``RING_WORDS`` = 512). A table of ``RING_FRAMES`` = 64 frame
records holds the current ``mseq``, VC, ``vseq`` quarter, byte count and
length of each frame (28 bits), and the slot number is the ``oslot`` of the
replay bus. Each record is written only when its frame closes or takes a new
``mseq``, so every record sits behind its own clock gate. A frame's start in
the ring follows from the lengths of the frames before it, and its ``vseq`` is
read from its tag in the ring. The ring frees rows from its tail as the oldest
frames are acknowledged. A frame claims its record and 64 words when the
egress slice takes its first word on ``swe`` (``etx_claim``), and returns the
unused words when it closes. The macros allow one row operation a cycle, and
while a new frame is written the replay reader's reads give way to its writes.

Resequence bank
~~~~~~~~~~~~~~~

Three 256x128 macros form 256 rows of two words, managed as 32 pages of 16
words from a free list. Frames are packed within and across pages, and a page
returns to the free list when every frame in it has left. A frame that finds
no frame left in the page being written starts a page of its own, so that this
page returns too; kept, its words behind the writer would cost a 64-word frame
beside the held-back space. A frame admitted
into the held-back space (room for one 64-word frame, four pages) starts a page
of its own, so the held-back space returns as soon as that frame leaves. The
two-port register file holds the descriptor pool of ``BANK_DESC`` = 64 entries
(page list, start, length and byte count), shared by all VCs with one held
back per VC. The VC, ``vseq`` and length of every descriptor are also kept in
flip-flops for the window compare and the ``rls_len`` outputs.

Write-behind cache
~~~~~~~~~~~~~~~~~~

Frames leave a bank in release order, which is not always arrival order, and
each read out of arrival order costs an extra row access. The bank therefore
writes every completed row into a cache of ``ROWS`` = 14 rows of flip-flops
(5,376 flip-flops) and copies it to the macro later. Reads take the macro
first, and a cached row waits for a cycle in which no read needs the macro. A
frame released while its rows are still cached is read from the cache without
a macro access. The cache also holds the partly filled row, because the macro
has no write mask. A new row that finds its cache slot still waiting for the
macro cannot be stored, and its frame is dropped for lack of room.

The macros are written from a write stage of one row, so that their write
data and address leave registers. The oldest completed row is copied into
the stage when the stage is empty or when no fetch needs the macro in that
cycle, both of which are known early in the cycle. The macro write follows
in the next cycle in which no read takes the macro. A write in a cycle whose
read hits the cache leaves the stage empty for one cycle. The row's slot
keeps the row and stays pending until the write is done, so a read of that
row still hits the cache. Each eighth of the stage has its own copy of the
write-back slot select, as the read selects do. The lookup compares the
cache tags with both rows that a read can need, the next fetch and the
held one, and the registered ``rls_hold`` picks between the results.

The cache size follows from the age of a row when it is read. Take the last
word on ``mrx`` as cycle 0. Word ``j`` of an ``n``-word frame enters the cache
in cycle ``j - n + 3`` and is read in cycle ``11 + j + s``, where ``s`` is the
number of cycles that the frame waits for a predecessor on a later member
(member skew). A row is therefore ``7 + n + s`` cycles old when it is read,
counted from the cycle in which it was completed. For a minimum frame
(``n`` = 3) and a skew of 8 cycles that is 18 cycles, in which 9 newer rows are
completed at one row every 2 cycles. With the row itself, the partly filled
row and the next slot to fill the cache needs 12 slots. The 14 slots leave
2 rows, about 4 cycles, of margin, of which the write stage can hold a slot
for one cycle more. A 64-word frame is always older than the cache and is
read from the macro.

At full line rate a bank's backlog behind a missing frame does not shrink, and
it drains once the input falls below line rate. The descriptor pool and the
page store bound it, and frames beyond that are NAKed.

Bank bandwidth limit
~~~~~~~~~~~~~~~~~~~~

A bank fills at one word a cycle at line rate and streams at most one word a
cycle on ``rdat``, one frame at a time. Frames of a VC start in ``vseq``
order, so a frame waits while an earlier frame of its VC is still arriving on
another member or while its own bank streams another frame. A cycle in which
a bank waits is never made up while its input stays at line rate, so its
backlog grows until the page store refuses frames, which are then NAKed.

The macros do not set this limit. A read always takes the macro before a
cached row, so a granted word is never late, and a frame that misses the
cache costs only macro cycles. Counted over the ``skew`` run, a bank's macros
are busy in 68% of cycles while the bank streams in 55%, and no word is
refused for a cache slot.

The table gives the ingress throughput at ``swi`` at seeds 1 to 4, on the RTL
as at commit ``df63359`` with the bench of commit ``d383eb1``. The ``skew``
rows measure 1,000 cycles after 300 cycles of traffic, with no link delay.
The ``mixed`` row measures 3,000 cycles after 1,000, with the link delay of
20 cycles. Every frame dropped for room is NAKed and sent again. The bench's
own mix (``mix``) has 70% of its frames of 64 to 72 bytes and the rest
spread evenly from 64 to 1,522 bytes. In ``half``, half the frames are of
64 bytes and a quarter of the rest of 1,522 bytes, and the others are spread
evenly. In ``random`` every frame is spread evenly over 64 to 1,522 bytes,
and in ``short`` over 64 to 200 bytes.

=====================================  ==========================================  =====================  =========================
traffic                                options                                     ingress words per      frames dropped for room
                                                                                   1,000 cycles
=====================================  ==========================================  =====================  =========================
``mix``, member 5 five cycles late     ``+test=skew`` (limit 7,900)                4,320.6 to 4,685.8
``mix``, no member late                ``+test=skew +late_cycles=0``               4,260.6 to 4,685.8
``half``, member 5 five cycles late    ``+test=skew +lengths=half``                4,866.6 to 5,347.6
``random``, member 5 five cycles late  ``+test=skew +lengths=random``              5,671.1 to 6,084.9
``short``, member 5 five cycles late   ``+test=skew +lengths=short``               5,244.7 to 5,652.5
minimum, member 5 five cycles late     ``+test=skew +lengths=min``                 4,784.8 to 5,094.2
minimum, no member late                ``+test=skew +lengths=min +late_cycles=0``  8,000
``half``, no member late               ``+test=mixed`` (limit 8,000)               4,138.7 to 4,606.3     193 to 213 (149 to 167
                                                                                                          NAKs)
mixed-length pattern (review S5)       second part of ``+test=skew``               6,302.1 at every seed
=====================================  ==========================================  =====================  =========================

The waits also set the release latency. With ``half`` lengths and each member
starting a frame in 350 of 1,000 idle cycles, the far end starts 1,500 frames
in 6,487 to 6,853 cycles (``+test=mixed +start_rate=350 +frames=1500``), and 392 to 442 of the 424 to 466 frames with nothing missing ahead
leave ``swi`` more than 17 cycles after their last word on ``mrx``. The
slowest takes 842 to 1,027 cycles (at seed 4, VC 2 ``vseq`` 224 ends on
``mrx6`` in cycle 4,005 and starts on ``swi0`` in cycle 5,032).

The ``workload`` run reaches line rate because its minimum frames complete
in ``vseq`` order and never wait. Line rate with uneven waits needs a bank
to stream faster than it fills after a wait, through a wider ``rdat`` or a
second stream per partition. That changes the partition's ports and the
release unit's rule of one frame per bank, and is open in this version (rows
F6 and S5 of "Moissanite-LLR design review").

Release loop and latency
------------------------

The release unit broadcasts each VC's next expected ``vseq`` on ``rls_next``.
Each bank compares every descriptor it holds with the window of the next
``MASK_W`` numbers of each VC and returns the masks on ``rls_mask``, with the
lengths of the first two present frames per VC on ``rls_len``. The masks of a
cycle are computed against the ``rls_next`` value that the bank sampled
``MASK_LAT`` cycles earlier.

The window compare has two register stages. The first places each valid
descriptor at its offset from the sampled ``rls_next`` of its VC and holds
the masks. It measures each descriptor's distance from the value sampled one
cycle earlier and registers it ahead of the OR tree, as a one-hot group of
eight and three low bits, over ``MASK_W + 4`` = 20 numbers. Four copies of
the sampled value each serve 16 descriptors, and a second copy of each
descriptor's VC, kept apart from the first, selects its base. In the next
cycle the OR tree places every descriptor that is valid in that cycle at its
registered distance, and each VC's result is shifted down by the advance of
``rls_next`` between the two samples. The release unit advances a VC by at
most 4 a cycle, so no frame in the window falls off the top. A larger
advance, which only a SYNC or a reset makes, empties the masks for one cycle
more than before, while the release unit still waits for the numbers to
settle. A descriptor's VC and number are written at its frame's first word
and its valid bit rises at a later word, so a descriptor that becomes valid
in cycle 3 of the table below had its distance measured in cycle 2, and it
reaches the first stage's register at the end of cycle 3, as before. The
bank asserts this order in simulation. Each descriptor's offset from the
newer sample, for the length gather, is formed from its registered distance
in the same cycle. The second stage finds the two lowest frames of each VC in
the held masks, shifts each mask to the ``rls_next`` sampled one cycle later,
and gathers the lengths at both positions. Each descriptor's offset is
compared with the positions of every VC and masked by its own VC, so no
position waits for a select. The lane flags of a VC pick among the two gathered lengths, so they
drive four selects instead of every descriptor.
The search for the two lowest frames still reads the held masks in the same
cycle, and it starts the deepest path of the window (review F8).

The release unit registers the masks at its input, so a mask that it uses is
``MASK_LAT + 1`` = 3 cycles old. It aligns each VC's masks by the sum of its
last three advances. A lane takes at most one frame in three cycles, so the
shift is at most 8. Each cycle, for each VC and bank, the head is the first
set bit in aligned positions 0 to 3, and the VC advances over the run of
present frames that can start now. The two older advances are known a cycle
ahead, so the input register holds the heads already decoded for each of the
five possible last advances, with whether one or two present frames lie
behind the window. Heads in a bank whose busy count will not have run out,
and heads of a shift beyond 8, are cleared there too. The loop selects by its
last advance and masks only the banks that it granted in the cycle before. At most 4 frames
start a cycle, which is more than the 8/3 minimum frames a cycle that the
lanes can take. A frame can start when its bank has no frame still being
scheduled and a lane is free, tracked by busy counters loaded from the
lengths. When two VCs want the same bank, each VC's claim is checked against
the claims of higher-priority VCs in one parallel step, and the priority
rotates every cycle. When more frames could start than the four slots or the
free lanes allow, the starts in the lowest banks go first, whatever their VC,
and a VC's starts of one cycle must lie in rising bank order. Frames that end
together on several members were numbered in lane order at the far end, so
this rule keeps the banks' waits in that order. Deferred by VC priority
instead, a bank fell behind the banks above it, never made the cycle up at
line rate, and made every later frame of the lower banks wait too, until the
page stores filled (review F14). This is the one-cycle loop, and everything
around it is pipelined. Inside the loop, two starts are ordered by bank from
the heads in lower banks, without waiting for the picks, and every grant
field but the grant itself is formed ahead of the grants, which select last.

The grants go to the banks on ``rls_gnt``. Lanes are assigned one cycle after
the grant, the ``s``-th start of a cycle taking the ``s``-th free lane, so
that same-cycle starts of a VC follow lane order. The routes go to the
crossbar, which loads each route in the cycle before the frame's first word
reaches the hub. In a cycle in which the release unit presents ``rls_hold`` it
makes no grant, and its bank and lane busy counts keep their values. A
replayed frame that arrived late is found wherever it lies in a bank, and a
bank discards a descriptor that falls behind the broadcast number without a
grant (a duplicate).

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
FCS first stage, then the FCS compare and the frame verdict                   2
descriptor valid in the bank                                                  3
window compare, first stage                                                   4
``rls_mask`` register                                                         5
release unit input register                                                   6
release decision into the ``rls_gnt`` register (``g`` = 7)                    7
grant input register, descriptor match and register file read                 8 to 10
macro or cache read of the first row                                          11
read register                                                                 12
first word on ``rdat`` (``g + RDAT_LAT``)                                     13
hub input register in the crossbar, after up to 560 um                        14
input register of the ingress slice, after up to 1,000 um                     15
``swi`` output register in the ingress slice                                  16
============================================================================  =====

A frame with nothing missing ahead of it therefore leaves ``swi`` 16 cycles
after its last word is taken on ``mrx``, 1 cycle inside the 17 allowed. The
``banks`` run measures 16 cycles for lone frames on an idle link. Under load
only the grant stretches. A frame waits there while its bank still schedules an
earlier frame, while no lane is free, while a higher-priority VC holds its
bank, or when 4 frames already start in that cycle. Every cycle of
``rls_hold`` adds one cycle after the grant. The ``workload`` and ``release``
runs measure 17 cycles at most, so at full load the margin is used up.

The hop from the crossbar's hub registers to the ingress slices has no
register to spare, so the crossbar keeps its own logic short. Each lane's
one-hot select is held in ten copies, one for every 20 bits of the 200-bit
lane word, so that no select register drives more than 20 gates. The word is
picked by a two-level AND-OR with nothing after it, and a lane without a
route has an empty select instead of a gate on its valid bit. Synthesized
alone at SS without wires, the lane leaves the hub about 190 ps after the
clock, which leaves about 700 ps for the wire to the slice.

Each ingress slice holds 7 words for the words in flight when the switch core
lowers ``swi`` ready: a skid buffer of 6 words and a spare register behind the
``swi`` output register. The ``swi`` ready input arrives late and reaches only
the output register and the spare. A word offered while ready is low goes into
the spare, and the spare's flag, a register, stands in for ready in the rest
of the slice: it stops the skid buffer and is the slice's hold request. The
hold round trip from ready is therefore seven registers: the spare's flag,
the release unit's input register, the ``rls_hold`` register, the partition's
hold register, the ``rdat`` register, the crossbar hub and the slice's input
register. Ready low in cycle ``r`` raises the flag in cycle ``r + 1`` and gives
the first gap at the slice's skid buffer in cycle ``r + 7``. The skid buffer
covers the six registers behind the flag, and the spare holds the one word
that the flag's register lets through. Each slice also queues the idle cycles
of a stall as empty entries, so every lane keeps the same delay through a
stall as long as the eight ready inputs are alike, and frames of one VC keep
their start order across lanes. Any register added to or removed from that
loop changes the depth.

Replay bus
----------

The replay bus arbiter sits at the centre of the spine, and the partitions and
egress slices that it serves lie up to about 1,000 um away. Every path between
the arbiter and a slice therefore passes one relay, a row of registers halfway
along the spine: egress slice 2 relays lanes 0 to 3 and egress slice 5 relays
lanes 4 to 7, so that every lane has exactly one register stage in each
direction and no path of the bus crosses more than about 630 um. Each end
registers what arrives before any logic, and each path leaves a register with
no logic in front of it. The relay's registers carry the name of its slice,
so placement holds them above partition 2 or 5.

The replay tap of member ``i`` is part of egress slice ``i``, above the
partition. It drives ``rpl_ready``, ``rpl_ret_ready`` and ``rpl_done_*`` from
registers of its own. The partition's ``rpl`` word and ``rpl_ret`` outcome
arrive late in the cycle, so the tap loads them into registers in every cycle
in which it is ready and only a few control registers see ``rpl_valid``,
``rpl_eop`` and ``rpl_ret_valid`` in their own cycle. The same holds for the
egress slice's own lane: every choice of the next ``etx`` word is formed from
registers, and ``etx_ready`` only enables the result. ``etx_busok`` and
``rls_up`` are combined in one register as they arrive.

The arbiter serves one failed member at a time. It opens that member's tap and
keeps it open until another failed member has a frame waiting, and then asks it
to stop. The tap closes at its next frame boundary and reports that it has
closed, and only then is the next tap opened, so frames of two members never
mix on the bus. Each relay masks its four taps' words with their valid bits and
merges them with an OR, and the arbiter merges the two relays' words into its
merge register, which feeds its word queue.

Each frame at the head of the word queue is sent to the next member in
round-robin order that is UP, can take a bus frame (``etx_busok``) and has a
free entry in its slice's bus queue. The rest of the frame follows as entries
come free. The member for the next frame is picked a cycle ahead from
registers, and each member's credit flag is formed for both outcomes of its
send, so a send waits only for the pick's credit and the queue's head and the
decision still takes one cycle. The slice starts the frame at its next frame
boundary, alternating with its own new frames. Outcomes travel back the same
way: the tap holds one outcome from ``rpl_ret`` until the arbiter takes it, and
the outcome for the failed member passes the arbiter's register, the relay and
a register in that member's tap.

Placement holds the slices' and the hub's registers by their names (see Die
and spine), and synthesis names a register after any of the nets that it
drives. Every register that drives the far end of a path is therefore held
inverted, so that its own net keeps the name of the unit it belongs to.
Synthesis also merges registers that load the same value, so the arbiter keeps
one copy of the bus word and of the outcome fields for each relay, and each
tap loads its outcome fields only for its own member.

Both queues are sized by the loops that they cover.

==================  =======  =====================================================================
queue               depth    loop
==================  =======  =====================================================================
arbiter word queue  7 words  a ready passes the arbiter's ready register, the relay, the tap's
                             ``rpl_ready`` and word registers, the relay's merge register and
                             the arbiter's merge register, 6 cycles, and one more word is sent
                             from the queue as it arrives
slice bus queue     6 words  a freed entry passes the slice's credit register, the relay, the
                             arbiter's credit register and send register, the relay and the
                             slice queue, 6 cycles
==================  =======  =====================================================================

The arbiter reserves a word queue entry for every ready that it sends and
frees it when the ready comes back through the merge register without a word.
It sends a word to a slice only against a credit for that slice's queue, so
neither queue can overflow, and with these depths the bus moves one word a
cycle. You will find the latencies that the pipeline adds in "Moissanite-LLR
interface" (Failover).

Note that a frame longer than a slice queue holds the bus until its new member
reaches the end of the frame it is sending, because the arbiter learns of a
slice's frame boundaries too late to aim at them. Minimum frames fit in a slice
queue and never hold the bus, but with frames of mixed lengths at line rate a
frame can wait there for most of a 64-word frame.

Status and frees
----------------

The members' status levels and the retry buffers' frees also cross up to half
the die, and each is registered before any logic at the end that receives it.
They only steer decisions that tolerate a late view: a late free keeps a
quarter held in the stamper a little longer, and a late status level delays a
link's change of state or what a register read shows.

==================================================  =====  ==========================================================
signal                                              delay  path
==================================================  =====  ==========================================================
``rpl_free_*`` to the stamper                       4      the egress slice above the partition, the stamper's input
                                                           register, the count of frees by VC and quarter, and the
                                                           quarter's free count
``rpl_peers_up`` of each partition                  2      each ``rls_up`` registered at the replay bus arbiter, then
                                                           the OR of the other members' levels in a register there
UP and DOWN in ``PORT_STATUS``                      2      the arbiter's registers and an input register of
                                                           ``port_regs``
resync, ``STAMP_STOP``, ``TX_VSEQ``, ``RX_VSEQ``    1      an input register of ``port_regs``
==================================================  =====  ==========================================================

The delay of a free is counted from the cycle in which ``rpl_free_valid`` is
high at the partition to the first cycle in which the window rule sees the
frame as freed. The stop bit of its VC can fall one cycle after that. The other
delays are the cycles by which a value is older than the level at the
partition's pin or the hub unit's register.

Sizing
------

``NUM_VC`` is 4. It sets the width of the masks, lengths and next numbers at
every partition port, and the width of the release loop, so it moves both the
partition and the top most. The values 4 and 8 are accepted with throughput
unchanged, because one VC alone can fill all eight lanes (4 starts a cycle).

``vseq`` has 14 bits because at most 8 retry buffers of 64 frames plus 8 banks
of 64 descriptors (1,024 frames) can be outstanding in one VC, well below half
the space. The stamper's window rule in "Moissanite-LLR interface" (Ingress
ordering and throughput) keeps the numbers in use below half the space when a
frame stays in a retry buffer for a long time.

A retry buffer sustains line rate while its 64 frames cover the round trip.
Minimum frames take 3 cycles each, so 64 frames cover 192 cycles. An ACK is
delivered at the first word of its frame, so the round trip is twice the link
delay, one 64-word frame in the reverse direction that the ACK may wait for,
and about 15 cycles of pipeline at the two ends. A link delay of 25 cycles each
way gives 2 x 25 + 64 + 15 = 129 cycles, which leaves about 60 cycles of
margin. The plan supports a link delay of at most 25 cycles each way, and the
testbench runs 20 cycles each way.

Buffers in the spine are sized by the round trips that they cover.

========================  ==========  ==================================================================
buffer                    depth       reason
========================  ==========  ==================================================================
ingress slice skid        7 words     the ``swi`` ready hold round trip, 6 in the queue and a spare
egress slice words        5 entries   a word waits four cycles for its frame's number from the stamper
egress slice numbers      2, bypass   an idle lane's number passes straight through
stamper requests          2 per lane  a request queues only when it cannot be stamped at once
replay bus words          7, shared   the ready loop between the arbiter and a replay tap (see Replay bus)
slice bus words           6 per lane  the credit loop between the arbiter and an egress slice
========================  ==========  ==================================================================

Synthesized size
~~~~~~~~~~~~~~~~

The estimate is 24,000 instances per partition and 19,000 for the top's own
logic. Trial synthesis gives about four times that, and ``NUM_VC`` was set to
4, the value that comes nearest the estimate at both levels.

==========================================  ===========  ==========  ===================
netlist                                     cells        flip-flops  outline at 53% (um)
==========================================  ===========  ==========  ===================
``llr_member``, first synthesis             125,077      18,943      129.6 x 406.1
``llr_member``, after the retry rework      103,743      16,680      129.6 x 367.2
``llr_member``, ``NUM_VC`` = 4              89,321       16,152      --
``llr_member``, after the timing rework     82,116       16,598      --
``llr_member``, window compare split        81,850       16,654      --
``llr_port``, the top's own logic           83,909       23,037
``llr_port``, ``NUM_VC`` = 4                70,202       21,444
``llr_port``, after the timing rework       67,556       21,356
``llr_port``, registers across the die      82,887       29,325
==========================================  ===========  ==========  ===================

The rework cut the retry buffer from 128 to 64 frame records. Four VCs halve
the bank's window compare and the release loop, and leave the throughput
figures unchanged. The bank's cache alone has 6,144 flip-flops, a quarter of
the planned instance count, and the top's lane buffers (ingress skids, egress
word queues and the registers at both ends of each lane) hold about 16,000 of
its flip-flops. The runs are recorded in runs/ as runs R01 to R03 and R07.
Because the partition is about four times its planned size, the floorplan
derived below does not hold yet. It stays the target.

A synthesis that keeps the hierarchy (83,848 cells, 2.4% more than flat)
splits the partition as follows.

==========================================  ===========  ==========
unit                                        cells        flip-flops
==========================================  ===========  ==========
``reseq_bank`` without its window           34,260       9,452
``reseq_window``                            23,092       785
``retry_buffer`` with its bus table         11,926       4,086
``rx_lane``                                 5,640        946
``tx_lane`` with its skid buffers           3,522        957
wrappers, BIST, registers, ACK/NAK, gates   5,408        430
==========================================  ===========  ==========

The write-behind cache (its rows, the write-back and read selects and their
tags) takes about 18,300 cells. Trial syntheses of changed RTL gave these
counts for the whole partition. The first two also ran on the bench, with the
same figures and the same ``skew`` miss. None of them was placed, and none is
in the RTL.

=====================================================================  ===========
change                                                                  cells
=====================================================================  ===========
12 cache rows, and one clock gate for each descriptor's fields          73,367
the same, with each descriptor holding its distance from its VC's
next ``vseq`` in place of the 14-bit compares                          68,429
the same, with 48 descriptors (bench not run)                           63,341
=====================================================================  ===========

Twelve rows leave 4 of the 16 rows' margin above the 8 cycles of member
skew, and the distance form depends on ``rls_next`` advancing by at most 15
in a cycle outside a resync, which no assertion checks yet.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

The partition's area follows from its estimate of 24,000 instances, its
macros and 53% utilization of the core area (macros included).

================================================  ===========
item                                              area (um²)
================================================  ===========
6 x ``fakeram_256x128`` (16.72 x 84 um)           8,426.9
1 x ``fakeregfile_64x64`` (8.36 x 28 um)          234.1
24,000 cells at 0.14 um² on average               3,360.0
total                                             12,021.0
core area at 53% utilization                      22,681
================================================  ===========

The average cell area assumes about one third flip-flops (0.29 um² each) in
the ASAP7 7.5-track library. The width was set by a row of the macros: three facing
pairs of 16.72 um macros with an 8 um pin channel in each pair, on the
placement grid, take 125.1 um, so the core is 125.28 um wide. The columns that
replaced the row keep that width. The height is
22,681 / 125.28 = 181.0 um, rounded up to 181.44 um (84 rows of 2.16 um). With
a core margin of 2.16 um on every side, the partition is 129.6 x 185.76 um.
The placed utilization is recorded in runs/.

The synthesized partition is 3.4 times the estimate (see "Synthesized size"),
and at 53% on the RAM row's width it did not route: run R11's partition,
129.6 x 332.64 um, used 71% of M3 and 60% of M5 after global routing against
46% of M2 and 45% of M4, and detailed routing left 157,296 violations after
its first pass. Most of its wires run between the member pins on the south
edge and the spine pins on the north edge, so the vertical layers carry
them, and every one crosses the band across the middle. At 43% on a core
181.44 um wide the global route after placement still overflowed 7,446 times,
all on M3 and M5 in that band. From run R12 the core is 233.28 um wide and
sized for 34% (``CORE_WIDTH`` and ``UTILIZATION`` in ``flow/llr_member.mk``),
which gives the partition 237.6 x 278.64 um; the RAM columns, 260.6 um tall,
set the least height. This misses the planned outline and utilization, and
stands in ``signoff/pending`` as ``partition_outline``.

Partition layout
~~~~~~~~~~~~~~~~

The six large macros stand in two columns against the partition's west and
east edges, three in each, stacked 4.32 um apart and centred in height. The
retry buffer takes the western column, in MY so that the pins on M4 face east
into the core, and the bank the eastern one, in R0 with its pins facing west.
The receive and transmit lanes sit in the south band next to the member pins.
The spine interface registers and the descriptor register file sit in the
north band, with the register file against the north edge at 60% of the
width, under the release pins. North-south buses run through the core between
the columns on M2 to M6. An earlier row of three facing pairs across the
middle left them only M5 and M6 over the macros, whose obstruction covers M1 to
M4, and global routing overflowed four times as much (review F11, run R10).
Partitions route on M1 to M6, with their supply pins on M6.

Die and spine
~~~~~~~~~~~~~

The eight partitions sit in one row along the south edge in member order. The
partition pitch is 141.264 um (the 12 um channel rounded down to the 0.432 um
grid, so 11.664 um), and the row is 7 x 141.264 + 129.6 = 1,118.4 um wide. With
8.64 um at each end the die is 1,135.7 um wide. The spine, 250 um tall, lies
above the row, so the die would be about 1,136 x 439 um with the planned
partitions; with the partitions of run R09 (129.6 x 332.64 um) it is
1,135.7 x 585.4 um, and with the partitions of run R12 (237.6 x 278.64 um,
pitch 249.264 um) 1,999.7 x 531.4 um. The spine was 150 um tall until run
R11, whose global route overflowed at the hub (review F13), and 250 um until
run R16, whose trial routes halved the overflow at 400 um; the die is now
1,999.7 x 684.7 um. Above partition ``i`` the
spine holds egress slice ``i``, ingress slice ``i``, the replay-bus tap for
member ``i`` and register stage ``i``, with ``swe<i>`` and ``swi<i>`` on the
north edge directly above.
The release unit, stamper, crossbar hub and replay bus arbiter sit at the
centre of the spine, so that no bank or lane is more than about 560 um from
them (about 1,000 um with the partitions of run R12). The APB slave and ``port_regs`` sit at the west end next to the APB
pins.

Placed for wire length alone, the slices gathered around the hub (run R08),
up to 500 um from their partition and their lane pins. Global placement of
the top therefore first spreads each slice's registers over its half of the
column above its partition, ingress slice in the west half and egress slice
in the east half, in the northern half of the spine next to the lane pins,
and holds them there while it places the rest
(``flow/anchor_units.tcl``). Only registers keep their unit's name in flat
synthesis, so the slice's other logic follows its registers. They are
released before legalization and repair.

With only the slices held, the placer pressed the hub into a band a few rows
high along the partitions' north edge, next to the partition pins that it
drives, and the top's global route after placement overflowed 179,960 times
there (review F13). The hub's registers (crossbar, release unit, stamper and
replay bus) are therefore held too, spread over a box 400 um wide
(``HUB_WIDTH``) at the die's centre, from the partitions' north edge up to
the slices, and released with them. On the same netlist and abstract the
overflow fell to 23,098, most of it along the box's north edge and over the
two middle partitions' north edge (run R12).

The box's lower edge then met the partitions' edge, and the wires from the
six outer partitions to the hub ran along the spine's lowest rows, where the
two middle partitions' spine pins also rise. The box now starts a fifth of
the spine's height above the partitions (``HUB_LIFT``), and a hard placement
blockage keeps the 30 um under it free of cells (``HUB_KEEPOUT``), since the
crossbar's input multiplexers otherwise follow the ``rdat`` pins down to the
edge. In trial routes of the global placement the overflow fell from 60,586
to 8,521, nearly all of it at the middle partitions' spine pins (run R16).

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
replay relay to the arbiter, frees, down              346      registered
replay relay from the arbiter                         245      registered
stamps and ``etx_snext``                              192      registered
register bus, retire and BIST                         111      registered
total                                                 4,040
====================================================  =======  ============

The spine's 400 um height gives 8,333 M4 tracks (0.048 um pitch) and 6,250 M6
tracks (0.064 um pitch), 14,583 in all. The 2,682 signals that must cross in
one cycle take 18% of them (29% of the 9,114 that a spine 250 um tall gives). The partitions' abstracts block M1 to M6, and M7
runs north and south, so no east-west net can leave the spine. The other 1,358 carry a register in every slice
(hops of about 140 um), or at both ends and halfway on the replay bus, and can use the remaining M4 and M6 tracks or M2. The
560 um reach is what sets the spine port budget below.

Pins
~~~~

==================  ============  ===============================================================
pins                side          order and layer
==================  ============  ===============================================================
``mrx<i>_*``        south         member order, under partition ``i``
``mtx<i>_*``        south         member order, under partition ``i``
``swe<i>_*``        north         lane order, above partition ``i``
``swi<i>_*``        north         lane order, above partition ``i``
``clk``             north         centre of the edge
``apb_*``           west          together, next to the APB slave
``pclk``            west          next to the APB pins
``rst_n``           west          next to the reset controller
``presetn``         west          next to the APB pins
``scan_*[0:31]``    north         the four chains of partition ``i`` above it
``scan_*[32:35]``   north         the ``clk`` chains, each over the north end of its stripe
``scan_*[36]``      west          the ``pclk`` chain, next to the APB pins
``scan_en``         west          next to the APB pins
``test_mode``       west
==================  ============  ===============================================================

The member pins of the die lie straight below the partition's own. A partition
has its member lanes (403 pins) on its south edge and every spine port (about
1,330 pins) on its north edge, alternating between M5 and M3 and kept 2 um
from each corner. On the north edge they use about 44% of every other track of
the two layers.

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

The member lanes pass the top by wire alone, from the die's south pins to the
partition's pins straight above them. The partition gets the top's 430 ps and
20 ps for that wire, 450 ps outside, and keeps 960 - 30 - 450 = 480 ps after
the 30 ps setup uncertainty.

The spine ports run register to register across up to 560 um of the top. For
a partition input the top's part is its register's clock to output (about
100 ps) and the wire, and for a partition output it is the wire and the top
register's setup (about 30 ps). The top gets 600 ps, which covers 560 um while
buffered wire on M4 and M6 costs at most (600 - 100) / 560 = 0.89 ps/um at the
slow corner. The placed top must confirm that figure. The partition keeps
960 - 30 - 600 = 330 ps, which covers its own register and pin buffer (about
140 ps and 70 ps) with about 120 ps to spare.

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
     - 450 (47%)
   * - ``mrx_ready``, ``mtx_*`` data and framing
     - out
     - ``func``
     - 450 (47%)
   * - ``etx_*``, ``rls_*``, ``rdat_*``, ``rpl_*`` and ``reg_*``
     - in and out
     - ``func``
     - 600 (63%)
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in and out
     - ``func``
     - 400 (42%)
   * - every port
     - in and out
     - ``shift``
     - 400 (4%)

The last stage of the reset pipeline is placed in the spine above each
partition, so ``rst_n`` meets its 400 ps.

Clocks
------

``clk`` enters at the centre of the north edge. A top-level trunk, balanced
along the spine, feeds the spine's own tree and the clock pin of each
partition on its north edge. Each partition builds its own tree, and the top's
tree is balanced against the partitions' insertion delay taken from their
timing models. ``pclk`` enters on the west edge and clocks only the APB
slave's half of the crossing. In ``shift`` mode the tester drives ``clk`` and
``pclk`` at 10 ns. Clock gates are ASAP7 ICG cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``. They gate register groups that
share one load enable, down to the 28-bit frame records of the retry buffer
and the half rows of the bank's cache.

Inside a partition the tree is built from one buffer (``BUFx12``) with the
clock wires estimated on M5. The memories' clock pins are taken off the root
before the tree is built and then hung on the nearest leaf of the register
tree, so that they are clocked with the registers that they talk to rather
than on a macro tree of their own. In run R08 the tree showed 276 to 327 ps of
skew at the slow corner before repair, because the tree builder balances the
gated branches of the bank's cache against the free ones only coarsely: a
gate over 192 to 411 registers got a subtree of three or four levels, and the
free branches were delayed to match by 76 delay buffers, 550 to 660 ps of
insertion in all.

The tree stage therefore first copies each clock gate until no gate drives
more than 16 registers (``flow/clone_gates.tcl``): the registers are split by
location, and each copy, on the same clock, enable and test enable, sits at
the centre of its group. Every copy computes the same gated clock, so the
logic does not change. On the placed database of run R08 this left 72
delay buffers and put 14,000 of the 16,516 registers within 440 to 500 ps of
insertion (before it: 459 to 662 ps), with 786 gate copies added.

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
synchronizer on ``clk``, followed by a pipeline of ``RESET_PIPE`` = 5
registers with the same depth to every partition and to the top's units, so
that every lane leaves reset in the same cycle. The pipeline's stages are
placed along the spine, with the fourth stage for partition ``i`` above it.
The outer partitions lie about 1,000 um from the reset controller, so five
stages let placement keep each hop well under 500 um. Each partition has a
chain of its own, whose fifth stage lies inside the partition in one copy
for each of its units, so the partition's ``rst_n`` input reaches only those
seven registers. The top's units of lane ``i`` share the first four stages,
and the egress slice, the ingress slice and the register stage each have
their own copy of the fifth. The hub's units (stamper, release unit, crossbar
and replay bus) are fed the same way, and the port registers and the core
half of the APB slave have chains of their own of the same depth, so no reset
register drives flip-flops across the die, and an APB access that reaches the
core as the lanes leave reset is served.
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
interface" (Top-level ports). Scan flip-flops replace the plain ones before the floorplan with their scan
input and enable left open, and the chains are stitched by location after
global placement, balanced within one flip-flop in each level. An enable net
with 16,000 loads before placement made every resize rebuild its Steiner
tree, which is why it is joined only at stitching. The first stage of a synchronizer is never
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
while the members receive and send minimum frames at line rate and one retry
buffer replays its full window onto the other seven members. The activity for
power comes from that phase of the ``workload`` run on the routed netlist, not from default toggle rates, which were found about 30% off
for dynamic power in "Power Estimation Techniques: what to expect, what not to
expect" (Conclusions). The power per instance and the drop at each level are
recorded in runs/.

The partition's grid has M1 and M2 rails, and M5 and M6 straps 5.4 um apart,
the M6 straps being its supply pins. Over the RAMs, M5 straps reach their M4
pins. No M6 strap crosses the 4.56 um gap between two stacked RAMs, so rows
within half that gap of a RAM are cut, and no cell hangs on a rail that is
fed from one end. In the workload run the register file draws 6.7 mW, about
seven times the 0.9 mW counted above, so it has a grid of its own with M5
straps 0.54 um apart. Run R15 measured 0.30% of drop in the partition.


Verification
------------

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench drives ``llr_port`` against a model of the peer
block written from "Moissanite-LLR interface". Its runs are selected with
``+test=NAME``. Throughput runs use a link delay of 20 cycles each way.

================  ==============================================================================================================
run               traffic and checks
================  ==============================================================================================================
``workload``      all members at line rate with minimum frames both ways, throughput, latency, and the peak-power phase
``degraded``      member 6 goes DOWN at line rate, its failover and the backlog drain, throughput with seven members
``release``       VC ``v`` only on member ``v``, then VC 0 on every member (latency at most 17), then minimum frames sent
                  while maximum frames are received
``skew``          member 5 five cycles late with mixed lengths at line rate (at least 7,900 words per 1,000 cycles, no drops
                  and no replays), then the open mixed-length pattern without skew (at least 8,000)
``failover``      member 0 fails and member 1 fails during its replay, with members 2 to 7 skewed by 24 cycles
``errors``        bad FCS, bad tag, bad length and lost frames in both directions, lost ACKs and NAKs
``oneway``        ACKs withheld on one member, the stamper's window rule (``STAMP_STOP``) and the timer give-up
``resets``        APB reset, core reset and far-end core reset in mid-traffic, an access in the first cycle after each
``banks``         lone frames on an idle link (latency), a 64-word frame ahead of short frames, crossed held-back space
``backpressure``  gaps and stalls on ``mrx``, ``mtx``, ``swe`` and ``swi`` (``swi`` ready common to all eight), APB reads alongside
``registers``     every register, retire, and memory BIST on all 56 macros (on the final netlist at sign-off)
``defects``       thirteen scenarios, each after a core reset: the retry buffer's 64 frames, a failover to a far end that
                  refuses frames (once, then from four more seeds), an APB reset alone, a late link, a VC out of range, a
                  bus frame cut by its member, NAK repeats, SYNC spacing, DATA right behind the SYNC, MARKs lost at the
                  span bound, a replay restarted by a NAK of all VCs, and a frame named by two replays
``mixed``         mixed lengths on every member with the link delay, throughput over a window or latency over a frame budget
                  (not in the sign-off list)
================  ==============================================================================================================

Every run also judges what each member sends on ``mtx``: frames held without
an ACK against the retry buffer's size, the unacknowledged ``mseq`` span, NAK
repeats, SYNC spacing, replayed frames against their first sending, and CTRL
frames sent without a cause. A CTRL frame whose ACK equals that of the
member's last frame (a NAK from ``m`` counting as the ACK ``m - 1``) must come
at least 64 cycles after that frame. Because the port's ``mtx`` register can
hold a frame back while ``mtx`` is not ready, a frame taken within four cycles
of such a cycle starts no check of the next one. With the last sent ACK never
loaded from an ACK message in ``ack_nak``, ten of the twelve sign-off runs fail
this check. The ``oneway`` run passes, and ``skew`` fails first on its
throughput figure.

The ``workload`` run measures throughput and latency on steady traffic. The
far end sends minimum frames on all eight ``mrx`` lanes at line rate over
random VCs, the switch core offers minimum frames on all eight ``swe`` lanes,
and ``swi`` and ``mtx`` ready stay high. After every member is UP and
300 cycles of traffic, the bench counts the words accepted on the ``swi``
lanes (ingress) and the ``swe`` lanes (egress) over 1,200 cycles, in whole
frames from the first start to the last end of each lane, and prints each as
words per 1,000 cycles. A figure counts only if every lane that carried frames
gives a window of at least 1,000 cycles.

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
measurement, the far end drops member 3's ACKs and stops sending on it until
its retry buffer holds its full window (500 cycles). Member 3's link then goes
down, and its window replays over the bus onto the other seven, which keep
receiving and sending at line rate. The activity for power is written over the
600 cycles of that phase only.

The second part of the ``skew`` run sends the pattern of mixed lengths that
exceeds the bank's access budget without skew (lane 0 alternating 64-word
frames of VCs 1 and 2, lanes 1 to 7 alternating 3-word frames of the same
VCs) and holds it to 8,000 words per 1,000 cycles. A run stops 16 cycles
after its first failed check, so the ``skew`` run of the sign-off list ends
at its first part. Add ``+keep_going=1`` to run through.

A figure that carries a limit is followed by a line that compares the two and
ends in ``met`` or ``MISS``, and a miss is also a failed check:

.. code-block:: text

   FIGURE mixed_pattern_ingress_words_per_kcycle 6302.1
   [5908] mixed_pattern_ingress_words_per_kcycle 6302.1 against at least 8000.0: MISS

The ``mixed`` run takes the options below. The first part of the ``skew``
run takes the first three, whose defaults there repeat its sign-off form, and
every run takes ``+keep_going``. The ``mixed`` run measures throughput over
3,000 cycles after 1,000 cycles of traffic, or, with a frame budget, latency
over every frame until the drain. It prints the
frames dropped for room and the NAKs sent, the number of frames over 17 cycles
of latency, and the slowest frame with its VC, ``vseq``, ``mrx`` lane and
``swi`` lane.

=========================  ===================  ===============  =============================================================
plusarg                    default (``skew``)   default          meaning
                                                (``mixed``)
=========================  ===================  ===============  =============================================================
``+lengths=NAME``          ``mix``              ``half``         length mix in both directions: ``min``, ``max``, ``random``,
                                                                 ``mix``, ``short`` or ``half``
``+late_mask=HEX``         ``20``               ``00``           members that are late
``+late_cycles=N``         5                    0                cycles by which they are late
``+start_rate=N``                               1000             an idle member starts a frame in N of 1,000 cycles
``+frames=N``                                   none             the far end starts N frames in all, then the run drains
``+keep_going=1``          off                  off              run on after the first failed check
=========================  ===================  ===============  =============================================================

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models, of the link messages and of the release pipeline, are
checked by ``make model`` outside CI. What they cover, what they found and
what they leave out are given in "Moissanite-LLR protocol models". Each
counterexample is a testbench case.

Reference model
~~~~~~~~~~~~~~~

A Python reference model of the block's function at frame level (no cycle
timing) joins two ports over eight member links and checks delivery exactly
once and in order per VC. Its tests run under pytest in a few seconds. The
model found six rules of the first "Moissanite-LLR interface" that fail a
scenario. Each failing scenario is kept as a strict expected failure with the
earlier rule, and the other scenarios run with the first five changes below.
The specification now has a rule for each of those five, in the form given
there, and the sixth is open (rows F1 and F4 of "Moissanite-LLR design
review").

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - change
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

Own checks
~~~~~~~~~~

The sign-off command leaves some targets to the project. These checks cover
them, each under ``make check-*`` with a ``-refuse`` target that must see it
fail on a bad input.

==================  =======================================================================  ==============================================
check               what it holds                                                            bad input
==================  =======================================================================  ==============================================
``check-scan``      a random pattern shifts through every chain of the netlist in            two scan inputs swapped in a copy of the
                    ``shift`` mode and comes out after exactly the chain's length, with      netlist
                    the chain's inversion (Verilator, cells from Liberty)
``check-reset``     after reset from unknown flip-flops, every ``valid``, ``ready``,         one reset connection cut in a copy
                    link-state and APB response output is known (Icarus, four-state)
``check-slvt``      SLVT cells are at most 25% of the level's cells                           ``tests/cases/slvt_heavy.v``
``check-m7``        no shape of the top's GDS lies on a reserved M7 track                     a small GDS with one wire on a reserved track
``flat-timing``     setup at the slow corner and hold at the fast one across both levels,     --
                    from each level's final netlist and parasitics, each partition copy
                    with its own
``check-ir``        the drop of the top plus the partition, scaled to 1.25 times the          a partition report without its VSS figure
                    workload's peak power, is at most 3% of 0.70 V on each rail
==================  =======================================================================  ==============================================

A lane's ``sop``, ``eop``, ``bytes`` and ``data`` count only while its
``valid`` is high, so the reset check does not hold them. They come from
data registers without a reset and are unknown after reset until the first
word passes. The scan check traces each chain in the database that it
simulates, so a chain that is stitched wrongly but consistently is caught only
by the rule that every flip-flop is on a chain and the chains differ in length
by at most one.

Figures from runs
-----------------

Cell counts, utilization, slack, power, IR drop and the test results come from
runs that are recorded in runs/. Only the figures that decide the plan's
sizes and margins are repeated here.

RTL freeze
----------

The RTL is frozen at commit ``f9ca1fc``: the RTL of both levels that runs R09
took through placement, the clock tree and routing. A later change to a file
under ``rtl/`` needs a reason from a report, a review finding or a failing
test, named in its commit. The runs so far call for these, all still open
but review F10:

- review F8: the window compare's front lengths from registers, without adding
  a cycle to the release loop (the partition's worst path, -219 ps after the
  clock tree in run R09). The positions are now compared without a select,
  the lane flags act after the length gather, and the first stage takes four
  copies of ``rls_next``. The front positions still come from the held
  masks;
- review F9: the spine-port registers of the register bus and the replay
  outputs next to the partition's north edge;
- review F10: a register stage of the register bus in each lane slice, and the
  acknowledge and read data the same way back (-1,435 ps at the top in R09),
  now in place as ``reg_stage``;
- review F6: a bank that streams faster than it fills after a wait, through a
  wider ``rdat`` or a second stream per partition, for the failing skew run.
  This changes the partition's ports and the release unit.
- the bank's read selects ``o_hot``, ``o_hit`` and ``o_half`` in eight
  copies, one for each 24 bits of the read word (commit ``b01b749``), from
  the worst path of run R13's global route: ``o_hot`` to ``rdat_data``
  through about 650 ps of buffers;
- the bus table's entry fields and the retry buffer's frame records as
  packed arrays (commit ``f1d92a8``), since sign-off's RTL reader took the
  unpacked ones, which load on per-entry gated clocks, for memories that it
  could not map (run R13);
- the release unit's rule for starts beyond the free slots (commit
  ``43bfc33``), from the failing ``degraded`` and ``workload`` runs at other
  seeds (review F14). It adds about 1,600 cells to the release unit in a
  generic synthesis;
- registers at both ends of the top's paths from the hub to the lane slices
  and partitions (commits ``e3f6e13``, ``53a3d0f``, ``01fc29d`` and
  ``050a26c``), since the routed top of run R18 misses setup by up to 3,276 ps
  at SS and its worst groups after placement are single-cycle paths across the
  die. The stamper's next numbers pass a copy of its counters and a register
  in each egress slice on their way to ``etx_snext`` (-2,456.5 ps), each lane
  slice, register stage and hub unit has its own last reset stage in place of
  the one register that reset the whole top (-1,387.0 ps), the stamp requests
  and returned numbers are registered at both ends, and each ingress slice
  registers its lane from the crossbar hub (-656.4 ps). The release latency
  under load is now 17 cycles, the limit. Synthesis of the top grows from
  70,127 to 82,887 cells and by 7,150 flip-flops, most of them in the deeper
  egress word queues and the ingress slices' input registers and skids;
- the replay bus registered at both ends of every path between the arbiter
  and the slices and partitions (commit ``26e3603``), from the routed top's
  setup misses across the die in run R18, up to 3,139 ps from the arbiter to
  the egress slices' bus grant, with the grant loop through the slices and
  ``rpl_ready`` and ``rpl_done_*`` to the partitions close behind. Each egress
  slice holds its member's replay tap and a bus queue of 4 words, and the
  arbiter's queue holds 5 words (see Replay bus). Replays start 7 cycles later,
  and synthesis of the top gives 86,676 cells and 32,131 flip-flops, against
  70,127 and 22,175 before;
- the bank's macro writes from a write stage of one row, its cache lookup
  with both candidate rows compared ahead of the hold's select, four copies
  of the grant for the descriptor match, eight copies of the write-back slot
  select, a second copy of each descriptor's VC for the window's base
  select, and 14 cache rows in place of 16 (commits ``de00903`` and
  ``f788098``), since the routed partition of run R18 misses setup at SS by
  301.7 ps at sign-off, on the write-back select into the macros' write
  data, the window compare's first stage and the grant match. The port
  latencies do not change. Synthesized alone with no wires, the bank's worst
  slack at SS goes from +80.3 to +144.8 ps and its cells from 57,167 to
  56,043;
- registers at both ends of the top's status, credit and control paths across
  the die, since the placed top of run R20 misses setup at SS on them by up to
  771.6 ps (the frees into the stamper), 770.0 ps (``rpl_peers_up``) and
  697.0 ps (``swi`` ready to the release unit's hold). The frees, ``rpl_peers_up`` and the register
  block's status arrive later (see Status and frees), each ingress slice holds
  7 words, and the stamper's outputs and the slices' stamp requests keep their
  own units' names. The crossbar-to-ingress lanes (-427.3 ps) are left as they
  are, because they lie on the release path. Synthesis of the top grows from
  101,039 to 105,585 cells and from 39,275 to 41,276 flip-flops, most of it the
  ingress slices' spare words;
- the release unit's SYNC input registers and a shallower release loop
  (commit ``d2ad824``), from the placed setup of the top in run R20, where the
  SYNC collection from the partitions misses by up to 1,178.4 ps at SS and the
  loop by 827.2 ps into ``rls_gnt_vseq`` and 739.6 ps into its own step
  register. Each member's SYNC is registered as it arrives and takes effect
  one cycle later (see Resynchronization). The input register holds the heads
  for every possible last advance, and the grants, numbers and release latency
  are unchanged cycle for cycle. The bench's figures are unchanged, and in the
  ``resets`` run the wait for the members to come UP after the far end's core
  reset in mid-traffic takes 136 cycles against 125. Synthesized alone for ASAP7 at SS without wires, the unit's worst
  internal slack at 960 ps goes from +171.4 ps to +230.1 ps, and its size from
  14,537 to 21,068 cells and from 1,607 to 2,743 flip-flops.
- the window compare's first stage split at each descriptor's distance from
  the base, registered ahead of the OR tree, with the placed frames shifted by
  the base's advance (commits ``43de35b`` and ``61b1b36``), since the routed
  partition of run R22 misses setup at SS by 193.1 ps at sign-off on 3,054
  endpoints, nearly all from the base registers and descriptor fields through
  the base select, the compare and the OR tree into the first stage's masks.
  The port latencies and the latency table do not change, and the masks and
  lengths are the same cycle for cycle but for one more empty cycle after a
  SYNC or a reset moves ``rls_next`` by more than 4. Synthesized alone for
  ASAP7 at SS without wires, the worst slack into the first stage's masks goes
  from +127.5 ps to +339.5 ps, the bank's worst internal slack from +92.1 ps
  to +177.0 ps, and its size from 57,204 to 59,249 cells and from 10,373 to
  10,757 flip-flops. Laid out in run R25, the routed partition still misses
  setup at SS by 248.8 ps in the window compare.
- the replay bus and the egress slices' replay taps (commits ``1f21604`` and
  ``936e7bb``), from the placed setup of the top in run
  R22, which misses at SS by up to 605.2 ps on the outcome fields to
  partition 7 (one slice's register had taken all eight copies), 562.0 ps in
  the arbiter's loop from the returned credits to the bus word, 527.9 ps into
  the merge register and 503.1 ps from the partitions' late ``rpl_valid``. A
  relay in egress slices 2 and 5 halves every path of the bus, the taps
  register the partitions' words and outcomes as they arrive, and the
  arbiter picks each frame's member a cycle ahead (see Replay bus). Replays
  start 2 cycles later, words reach their new member and outcomes their
  failed member 2 cycles later, the arbiter's queue holds 7 words and each
  slice's bus queue 6. The bench's figures are unchanged. Synthesized alone
  for ASAP7 at SS without wires, the arbiter's worst internal slack goes from
  +101.1 to +374.3 ps and its size from 5,184 to 5,961 cells, and the egress
  slice's from +459.3 to +447.4 ps and from 4,662 to 5,407 cells.
- the crossbar's lane select, the reset pipeline and the register block's
  read select, from the placed setup of the top in run R22, which misses at SS
  by 439.0 ps from the crossbar's select registers to the ingress slices, by
  598.8 ps from the core reset synchronizer to the first stage of lane 7's
  chain, placed at the far end, and by 417.6 ps into the register block's
  read data. Each lane's select is held in ten copies of 20 bits each, kept
  apart by a keep attribute, and picks the word with a two-level AND-OR and
  no gate after it (see Release loop and latency); the crossbar's latency is
  unchanged. Every reset chain has five stages instead of three (see Resets).
  The register block registers the BIST status as it arrives, decodes the
  word into a select register in the request's cycle, and selects in two
  register stages, so a port register's reply takes 4 ``clk`` edges instead
  of 3 with the same 3 wait states. Synthesized alone at SS without wires,
  the crossbar's select to lane output goes from 295.1 to 189.2 ps (12,046 to
  15,761 cells, 1,672 to 2,304 flip-flops), and the register block's read
  path from +520.4 to +704.9 ps of slack (599 to 705 cells).
- the repairs of ten defects that the bench's ``defects`` run exposes at the
  ports, each named in its commit: a retry buffer that took 66 frames,
  because the egress slice admitted frames that the buffer counted only on
  ``etx`` (``etx_claim`` now claims the record and 64 words at ``swe``); a
  failover that stopped for good while a carrier replayed frames that the far
  end refused (a bus frame now goes ahead of the carrier's replay, and new
  frames wait only until the replay's MARK); bus frames that their member cut
  when it left DOWN, which the bus now drops; an APB reset that repeated the
  last access (the core half stops issuing from the second stage of its reset
  chain); R in SYNCs after the port's phase had ended (``rls_phase``); a
  frame with a VC out of range that was NAKed for good (it is now counted
  without a loss); a NAK sent twice in a row; SYNCs up to 64 cycles apart
  while frames were written into the ring; a DATA frame right behind the SYNC
  that completed the handshake, which was dropped (UP is now entered in the
  cycle that checks it); and replays that took the ``mseq`` span past half
  the space (every frame that takes an ``mseq`` now waits at 2047). The
  partition synthesizes to 84,476 cells with them (84,355 before) and the
  top to 125,113 (125,322 before).
- the repairs of three replay defects and of the failover that still
  stalled, from the ``defects`` run's ``replay_restart``, ``double_pick``,
  ``span_limit`` and ``failover_refuse_seeds`` scenarios. A replay marks its
  frames when it starts, so a restarted replay keeps what the interrupted one
  had left, and a count of copies in flight keeps a frame chosen twice from
  being freed by the ACK of its first copy. Replayed frames wait at 1536
  unacknowledged values, which leaves numbers to the MARKs. The partition
  takes its own last reset stage, one register for each unit (see Resets).
  The partition synthesizes to about 88,300 cells with them, most of the
  4,000 added in the retry buffer's 64 match compares.
- the start rule and the number limit of bus frames, from the ``defects``
  run's ``carrier_refuse`` and ``mark_numbers`` scenarios. A bus frame starts
  only right behind a MARK of all VCs, or while every ``mseq`` that its
  carrier has sent is acknowledged and no MARK is due, and the carrier's
  replay frames wait for it. A frame of the carrier's own that went ahead of
  it could be refused, and the loss that the refusal recorded made the far
  end drop the bus frame, so a failover ended only when chance spared a
  trip. Bus frames also wait at 1536 unacknowledged values, like replayed
  frames, and ``etx_busok`` falls there, so the numbers from 1536 to 2046
  stay free for MARKs. The partition synthesizes to 88,211 cells with them.
- the replay order and the read limit of replayed frames, from the
  ``defects`` run's ``own_refuse`` and ``replay_limit`` scenarios. A replay
  of all VCs sends the frames of one VC first, the next VC at each such
  replay, and new frames wait for them; a replay of one VC holds new frames
  behind its first frame. A member's own frames that went ahead of the frame
  that a VC waited for could be refused, and rule 6 then dropped that frame
  at every replay, which kept the same order. The retry buffer reads a
  replayed frame only below 1528 unacknowledged values and the lane starts
  it only below 1536, where a frame read ahead had started at 1536. The
  partition synthesizes to 88,592 cells with them.
