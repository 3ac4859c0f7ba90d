Moissanite-LLR design review
============================

The plan was reviewed against the requirements before any design work by
reviewers who had no part in it, who worked concrete cases through it step by
step and reported only faults that they could show with a failing case. A
second review of the corrected plan worked six more cases (S1 to S6), and
each finding below was fixed in the plan or in "Moissanite-LLR interface", or
is listed as open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The far end sends VC ``v`` only on member ``v`` with minimum frames at
       line rate. A bank that reports only its queue heads sees its next frame
       at least 4 cycles after a release, so it delivers 3 words in 4 cycles
       and ingress falls to 6 words a cycle.
     - high
     - Banks report a window mask per VC, and the release loop advances a VC
       over several present frames in one cycle.
     - ``release_pipe``, ``+test=release``
   * - R2
     - With lanes bound to VCs, all traffic on VC 0 gives 1 word a cycle, and
       three VC 0 frames that end in the same cycle leave at cycles 14, 17 and
       20, past the 17-cycle limit.
     - high
     - A released frame takes any free lane. Frames of one VC start in
       ``vseq`` order, and same-cycle starts are ordered by lane number.
     - ``+test=release``, ``+test=workload`` (latency figure)
   * - R3
     - Member 5's path is 5 cycles longer, so bank 2 releases a VC 1 frame
       ahead of an older VC 0 frame, which costs 4 reads and 3 writes in 6
       cycles. At line rate the bank never recovers and its queues overflow
       with nothing lost. Mixed lengths do the same without skew.
     - high
     - A write-behind cache of the newest rows serves frames released soon
       after arrival. The plan states the skew it covers (8 cycles) and that
       a backlog drains only below line rate.
     - ``+test=skew``
   * - R4
     - A member sends minimum frames on 8 VCs and receives 64-word frames.
       With one per-VC ACK per received frame each VC is acknowledged once
       every 512 cycles, and the 512-word retry buffer fills for any round
       trip.
     - high
     - ACK is cumulative per member in ``mseq`` order, and NAK stays per VC.
     - ``+test=release``
   * - R5
     - Frame ``vseq`` 100 is lost with member 0 and its replay lands in bank 1
       behind ``vseq`` 101. A release unit that sees only queue heads never
       finds it, and the VC stops for good.
     - high
     - The window compare of R1 finds a descriptor wherever it lies in a bank.
     - ``llr_msgs``, ``+test=degraded``
   * - R6
     - Member 0 fails, then member 1 fails during its replay. The survivors'
       buffers fill with frames the far end cannot take until a frame that sits
       in buffer 1, and buffer 1 waits for the bus.
     - high
     - A bus frame stays in the failed member's buffer until the new member's
       ACK is returned, so a failover needs no room elsewhere.
     - ``llr_msgs``, ``+test=failover``
   * - R7
     - A tag fails its CRC and no later frame of that VC follows, so nothing
       NAKs it. A lost ACK keeps the oldest frame until the buffer fills. A
       one-way link failure is never detected.
     - high
     - A replay timer per member, a cumulative ACK repeated while idle, and a
       member declared DOWN when its replays make no progress.
     - ``llr_msgs``, ``+test=errors``
   * - R8
     - After a core reset of the near end it restarts ``vseq`` at 0 while the
       far end expects 5,000, so frames are dropped as duplicates or a VC
       hangs.
     - high
     - SYNC frames after a core reset carry each VC's next ``vseq`` and the R
       bit, and the far end enters a port resync phase.
     - ``llr_msgs``, ``+test=resets``
   * - R9
     - Two banks each hold an oldest frame that waits on a frame needing the
       other bank's held-back space, which a ring does not free while its
       oldest frame stays, so both VCs are NAKed for ever.
     - high
     - Banks store frames in pages from a free list, and a frame in the
       held-back space takes a page of its own.
     - ``llr_msgs`` (deadlock with full banks), ``+test=banks`` (crossed held-back space)
   * - R10
     - A 64-word VC 0 frame on lane 0 holds back 3-word VC 0 frames on lane 1.
       Bank 1 receives 22 of them before the long frame ends, and with eight
       descriptors per VC the ninth is dropped with nothing lost.
     - high
     - One pool of 64 descriptors shared by all VCs, with one held back per VC.
     - ``+test=banks``
   * - R11
     - A lone 3-word frame on an idle link leaves its third word in the write
       assembly register, since the macro has no write mask, and the release
       reads a stale row.
     - medium
     - The write-behind cache includes the partly filled row.
     - ``+test=banks`` (lone frames on an idle link)
   * - M7
     - An M7 power strap between two reserved tracks can be at most one track
       (0.032 um) wide, so M7 cannot spread current as a normal grid layer.
     - note
     - The grid spreads current on a dense M8 and uses M7 only for vias
       between M6 and M8.
     - IR-drop sign-off at both levels with bumps as the only sources, and the
       reserved-track check on the final GDS
   * - S1
     - Member 0's ACKs are all corrupted while its link stays up, and the
       other seven members keep sending minimum frames of VC 0. After about
       3,500 cycles an unacknowledged frame of VC 0 is more than half the
       number space old, and its replay is taken as a new frame.
     - high
     - The stamper stops stamping a VC while a retry buffer holds a frame of it
       two quarters behind the next number (the window rule). The reference
       model shows that the rule still lets a frame sit exactly half the space
       behind, and a change to the duplicate test is proposed in
       "Moissanite-LLR plan" (Reference model).
     - ``llr_msgs``, ``+test=oneway`` (ACKs withheld, ``STAMP_STOP``)
   * - S2
     - A NAK is lost. A later cumulative ACK either frees the lost frame or
       never advances past it.
     - high
     - Each replay starts with a MARK frame naming the first ``mseq`` and the
       VCs it covers, and the receiver holds its ACK below a lost frame until
       a MARK covers it. The reference model shows that a MARK after a loss
       of all VCs is dropped for its ``mseq``, and a change is proposed in
       "Moissanite-LLR plan" (Reference model).
     - ``llr_msgs``, ``+test=errors`` (lost NAK and MARK)
   * - S3
     - After a core reset, SYNC frames reach the eight members of the far end
       at different times, so the far end discards new frames or admits old
       ones.
     - high
     - The first SYNC with R set starts one port resync phase, every UP member
       goes back to SYNC and drops data until its own exchange is done, and
       only the first SYNC of the phase sets the release numbers. The
       reference model shows two faults left in this rule, listed in
       "Moissanite-LLR plan" (Reference model).
     - ``llr_msgs``, ``+test=resets`` (SYNCs skewed across members)
   * - S4
     - A failover deadlocks when the missing frame queues behind frames that
       wait for it: new frames wait on ``etx`` for retry room and block the
       bus replay, or two members have failed and one holds the bus.
     - high
     - A new frame is taken on ``swe`` only when the retry buffer has a free
       record and room for a 64-word frame (``etx_room``, with every frame
       claimed on ``etx_claim``), bus frames need no room (``etx_busok``),
       and the bus passes whole frames round-robin among all failed members.
       A bus frame starts only right behind a MARK of all VCs, or while
       every ``mseq`` that its carrier has sent is acknowledged and no MARK
       is due, because any frame of the carrier's own ahead of it may be
       refused, and the loss that the refusal records drops the bus frame.
       The carrier's replay frames wait while a bus frame waits, except the
       one ahead of a due MARK and, in a replay of all VCs, the lead frames
       ahead of a bus frame of their VC. A far end that takes only each
       VC's next expected frame therefore takes the missing frame from the
       first carrier that sends it, unless a link error intervenes. Open:
       3 of 200 draws of ``own_refuse`` still stop while three members are
       retired, with bus frames behind the carriers' held new frames on
       ``etx`` (``own_frame_refuse_stall`` in ``signoff/pending``).
     - ``llr_msgs``, ``+test=failover``, ``+test=failover_refuse``,
       ``failover_refuse_seeds``, ``carrier_refuse``, ``own_refuse`` and
       ``+test=ring_limit`` (in ``+test=defects``, seed 10 in sign-off)
   * - S5
     - With no skew and no error, lane 0 alternates 64-word frames of VCs A
       and B and lanes 1 to 7 alternate 3-word frames of A and B. The bank
       needs 3.5 row accesses in 3 cycles and falls behind.
     - high
     - Not built in this version, and listed as open. The proposed fix rebuilds
       the preamble from the descriptor and stores the rest in 128-bit units
       across three separately addressed macros.
     - ``+test=skew`` runs the pattern after its first part and holds it
       to 8,000 words per 1,000 cycles
   * - S6
     - The switch core stalls one switch-ingress lane, and a later frame of a
       VC starts on another lane before an earlier one.
     - medium
     - The switch core must drive the eight ``swi`` ready inputs alike, and
       the ingress slices advance in step.
     - ``release_pipe`` (hold), ``+test=backpressure``
   * - F1
     - Found by the reference model: five rules of the first interface lose or
       hold frames. A SYNC with SEEN set that arrives while UP restarts the
       link for ever, a MARK after an ``mseq`` gap is dropped so only a timer
       give-up recovers, the last SYNC with R set starts a second resync
       phase, a port whose members all go down at once never comes back, and
       a replay exactly half the ``vseq`` space old is stored as new.
     - high
     - Each rule was corrected in "Moissanite-LLR interface". The earlier
       rules stay in the model's tests as strict expected failures.
     - ``tests/test_model.py``, ``llr_msgs``, ``+test=errors``,
       ``+test=resets``, ``+test=oneway``
   * - F2
     - Found by ``llr_msgs``: after a NAK of all VCs the MARK's ACK frees a
       frame that has not been sent again yet.
     - high
     - A frame chosen for a replay is not freed until it has been sent again.
     - ``llr_msgs``, ``+test=errors``
   * - F3
     - Found by ``llr_msgs``: a port takes a core reset while one member of
       the far port still holds a SEEN from the earlier session. The far port
       ends its resync phase, then a late SYNC with R set and SEEN clear
       starts a second phase and empties retry buffers of newer frames.
     - medium
     - Open. No local rule yet tells a repeated R from a second reset; a
       session number in the SYNC payload is the proposed fix.
     - ``llr_msgs`` (configuration ``msgs_resync`` ends in this
       counterexample)
   * - F4
     - Found by the reference model: a SYNC still in flight from the exchange
       that brought a slow member up reaches the reset end after its reset
       and sets release numbers from before the far end's phase.
     - medium
     - Open, with F3, since the same session number would reject it.
     - ``tests/test_model.py`` (strict expected failure)
   * - F5
     - Found by arithmetic on ``llr_msgs``: new frames wait at 1024
       unacknowledged ``mseq`` values but replays do not, so four timer
       periods of NAK repeats can push the span past half the space.
     - medium
     - Closed. Replayed frames and bus frames wait at 1536 unacknowledged
       values and MARKs only at 2047, so a MARK is numbered at every NAK
       while the far end's loss holds the ACK back. A member also refuses
       bus frames on ``etx_busok`` from 1536 on. A replayed frame is read
       only below 1528, so one read ahead never starts at 1536.
     - ``span_limit``, ``mark_numbers`` and ``replay_limit`` (in
       ``+test=defects``)
   * - F6
     - Found by the bench: with member 5 five cycles late and mixed frame
       lengths at line rate, ingress falls well below line rate (run R07).
       A bank fills at one word a cycle and
       streams at most one word a cycle on ``rdat``, one frame at a time, so
       a cycle in which it waits for an earlier frame of a VC is never made
       up. Its backlog grows until the page store refuses frames, which are
       then NAKed.
     - high
     - Open, with S5. The macros are not the limit. A read always takes
       the macro before a cached row, so the bank never delays a granted
       word. Counted over the run, a bank's macros are busy in 68% of cycles
       and no word is refused for a cache slot, while the bank streams in
       55%. Frames read late miss the cache, but that costs only macro
       cycles, which are spare. The figures over four seeds are in the
       plan's "Bank bandwidth limit": the length mix sets the limit with or
       without the late member, and minimum frames with the late member
       also stay far below line rate, so any uneven wait at full line rate
       does the same. Line rate then needs a bank to
       stream faster than it fills after a wait, through a wider ``rdat`` or
       a second stream per partition. That changes the partition's ports and
       the release unit's rule of one frame per bank, so no change inside
       the bank can close this row.
     - ``+test=skew``
   * - F7
     - Found at trial synthesis: 128 retry-buffer frames in flip-flops cost
       about 22,000 cells per partition.
     - medium
     - The retry buffer holds 64 frames, so line rate with 3-word frames
       needs a link delay of at most 25 cycles each way.
     - ``+test=release`` (minimum frames out, maximum frames in, 20-cycle
       link delay)
   * - F8
     - Found at placement (run R08): the bank's window compare and its front
       lengths take 20 cells after the held masks, and with placement the
       path is 230 ps longer than the cycle that the latency table gives it.
     - high
     - Open, in part fixed. The second stage now compares each offset with
       the two lowest positions of every VC and masks the match by the
       descriptor's own VC, gathers the lengths at both positions per VC,
       and applies the lane flags after the gather, so no flag reaches every
       descriptor. It shifts the masks while the lowest frame is compared
       with the shift. The first stage takes ``rls_next`` from four
       registers of 16 descriptors each. No cycle is added. At synthesis the
       window's worst slack rises from +87 to +101 ps and the partition has
       266 cells fewer. The front positions still come from the held masks
       in the same cycle, so the front lengths do not yet come from
       registers, and the path from the held masks to the lengths is still
       19 cells deep. The bank's read selects ``o_hot``, ``o_hit`` and
       ``o_half`` now have eight register copies, one for each 48 row bits.
       Commit ``43de35b`` registers each descriptor's distance from the base
       ahead of the OR tree. Run R23 placed at -183.7 ps against R22's
       -284.2 ps, but reached -221.5 ps at global route against -168.5 ps,
       now led by the second stage's length gather, so the finding stays
       open: run R26's routed partition, before its repair stage, misses by
       136.2 ps at sign-off into the window's first stage (run R25 after one
       repair pass, 248.8 ps; trial R22c, on older RTL, 200.8 ps).
     - run R08 (placed timing), runs R22 and R23, trial R22c's and runs
       R25's and R26's sign-off,
       ``+test=release`` (one-VC latency 17), ``+test=banks`` (idle latency
       15 at the time, 16 now), ``+test=workload``
   * - F9
     - Found at placement (run R08): the spine ports leave 330 ps inside the
       partition, and the register bus counters and replay outputs that
       start or end deep in the south band miss it by about 207 ps.
     - medium
     - Open. Those registers need placing next to the north edge, or the
       budget moving toward the partition.
     - run R08 (placed timing)
   * - F10
     - Found at the top's placement (run R09): ``port_regs`` at the west end
       drives the register bus (``reg_addr``, ``reg_wdata``, ``reg_req``) to
       all eight partitions in one cycle, about 1 mm to ``u_member7``, and
       misses by 1,435 ps at SS.
     - high
     - Fixed in the RTL, not yet placed. A ``reg_stage`` above each
       partition (``u_reg_stage0`` to ``u_reg_stage7``) takes the request,
       write data, retire and BIST start one partition east a cycle, and the
       acknowledge, read data and BIST status one partition west, with the
       replies merged by OR. An access to member ``i`` takes 2i + 2 more
       cycles, and 3 to 5 APB wait states instead of 3. The partition is
       unchanged.
     - ``+test=registers`` (reads and writes of members 0, 3 and 7, retire
       of member 2, BIST in all eight), ``+test=release``, ``+test=errors``
       and ``+test=resets`` (counters of every member); placed timing of the
       top still to be run
   * - F11
     - Found at the partition's global route (runs R08 and R09): after the
       clock tree and hold repair the partition holds 61% of its core, and
       global routing on M2 to M6 left 18,044 overflows, 13,602 of them on
       M5 and 4,421 on M3, the vertical layers, while the horizontal ones
       were 26 to 46% used. The partition's traffic runs north and south
       between its member pins and its spine pins, and the macro row across
       its middle leaves only M5 and M6 over the macros and M3 in the
       channels between them.
     - high
     - The RAMs stand in columns on the east and west edges. The overflow
       at global placement fell from 13,430 to 3,210 (run R10), and after
       the tree and repair from 18,044 to 5,342 (run R11), still on M3 and
       M5. The core was then widened to 233.28 um at 34% (run R12), and
       global routing left no overflow. With half of M2 held back at
       global route (run R13), detailed routing's first pass left 41,962
       violations, where R12's left 52,269 and R11's 157,296. The outline
       misses the plan until the partition has fewer cells (81,850 against
       72,000 allowed).
     - runs R09 (global route), R10 (row against columns), R11, R12 and R13
   * - F12
     - Found at the partition's clock tree (run R09): hold repair added
       13,157 buffers, and the worst hold misses that it left were on scan
       inputs of the member-lane input registers, whose clock comes about
       130 ps after the mean. Chains stitched by location before the tree
       join registers on different branches.
     - medium
     - The chains are cut again after the tree with each leaf's registers
       together (``flow/scan_reorder.tcl``). Hold repair at the tree stage
       then added 295 buffers, and hold was met at global route (run R11).
       The lane input registers' late leaf was not moved.
     - runs R09 and R11 (clock tree stage), ``make check-scan`` on the
       routed partition
   * - F13
     - Found at the top's global route (run R11, on the clock tree of run
       R09): 861,048 overflows, most on M2 to M4 (296,843, 241,288 and
       183,403), with 35% of the routing resources used over the whole die,
       and setup at -4,901 ps. The partitions' abstracts block M1 to M6 over
       their whole area, so above the partition row only M7 is free, and it
       runs north-south. Every east-west bus then stays in the 150 um spine,
       and the congestion report puts most of the overflow at the hub between
       x = 400 and 800 um, where all eight lanes meet. The rest lies in the
       gcells of the partitions' pins along their edges.
     - high
     - Open. The spine is now 250 um tall and the slices take its northern
       half, which brought the overflow of the global placement alone to
       179,960. The hub still packs against the partitions' edge, and with
       3% of the core movable a lower density target does not move it, so
       it needs a region of its own in the middle of the spine, or a share
       of its logic in the lane slices. The top's signal layers end at M7.
       The hub's registers are now held in a box 400 um wide at the spine's
       centre during global placement, and the global route of the placed
       top fell from 179,960 to 23,098 overflows (run R12, on R11's
       netlist). With the wider partitions of run R12 the far partitions
       stand about 1,000 um from the hub, and the placed top misses setup
       by 2,298.7 ps (run R13). In run R15 the global route of the top's
       clock tree overflowed 798,473 times, since ``buffer_ports`` had put
       a buffer on every member-lane port and the buffers found room only
       between the partitions. Without them (``flow/partition_feeds.tcl``)
       it overflowed 201,871 times, in the middle partitions' top 60 um,
       where the router pushes wires into their blocked area beside the
       spine pins, and in the spine's lowest 50 um around the hub. Run R16
       made the spine 400 um tall, started the hub's box a fifth of it above
       the partitions and kept the 30 um under the box free of cells during
       global placement, so that the outer partitions' wires rise before
       they turn to the hub. The trial route of the global placement fell
       from 60,586 to 8,521 overflows and the global route of the clock
       tree to 1,571 (1,893 with slew repaired ahead of it). In run R18,
       on views that ask more hold at the member inputs, hold repair chained
       buffers on the member lanes in the channels between partitions, and
       the global route overflowed 126,555 times; with the lane nets held
       as wires (``flow/feed_nets.tcl``) it overflowed 1,472 times. The
       top's detailed route then ended with 378 violations after thirteen
       passes, most on M2, which carries 42% of the wire; the top holds back
       a quarter of M2 at global route, against half in the partition.
       On the repaired RTL of run R25 the global route overflowed 1,743,728
       times in the middle of the hub's box, where global placement had
       stopped early with the hub's logic in clusters. Run R27 pads the
       top's cells and places on to 5% overflow; its trial route fell to
       1,622 overflows, most of them from cells beside the middle
       partitions, which the floorplan now keeps out. Placed so (run R28),
       its wires need at most 0.99 times the tracks of a 10 um square, and
       the top has not been routed globally since.
     - run R11 (global route of the top, before and after), runs R12, R13,
       R15, R16, R18, R25, R27 and R28
   * - F14
     - Found at sign-off of the routed partition (runs R13 and R14): the
       ``degraded`` run on the routed netlist, inside the top's RTL, gives
       5,012.6 ingress words per 1,000 cycles with one member down against
       7,000, and latency up to 376 cycles, from every start. The
       synthesized netlist passes, and equiv proves the two netlists equal
       with ``scan_en`` at 0.
     - high
     - The netlist is not at fault: run R14's rtl check proves the routed
       netlist equal to the RTL, and the RTL itself fails ``degraded`` at
       bench seeds 2 and 7 (ingress 4,750.6 and 4,912.5) and ``workload``
       at 9 of 12 seeds (5,162 to 5,419). The netlists met other stimuli
       because the testbench draws from one generator shared by every
       process (review F18). The release unit deferred the starts beyond
       its four slots by VC priority. Frames that end together on several
       members were numbered in lane order, so a deferred bank fell behind
       the banks above it, never caught up at line rate, and made the later
       frames of the lower banks wait, until the page stores filled and
       frames were NAKed. Fixed in commit ``43bfc33``: starts beyond the
       slots are ranked by bank. Both runs then pass at all twelve seeds
       (7,000 and 8,000 each way, latency 16). The partition's netlists in
       this RTL pass ``degraded`` from every start (run R15); the top has
       not been rebuilt from it.
     - ``degraded`` and ``workload`` in the bench at seeds 1 to 12 (before
       and after); gatesim in ``signoff run`` (run R15)
   * - F15
     - Found at sign-off of the routed partition (runs R13 and R14): the
       static drop is 1.10% to 1.36% against the partition's 0.4%, worst
       beside the east RAM column, with M5 and M6 straps 5.4 um apart.
     - high
     - Fixed in run R15. The drop was local: in R14 only 33 nodes exceeded
       0.4%, and the next came at 0.39%. The worst lay on one row in the
       4.56 um gap between two stacked RAMs of the east column, which no M6
       strap crosses and which the placer had filled with repair buffers,
       and the second worst (1.05%) at the register file's pins, which draw
       6.7 mW where two M5 straps crossed the macro. Rows within half a gap
       of a RAM are now cut, and the register file has a grid of its own
       with M5 straps 0.54 um apart. R15's sign-off read 0.30% on VDD and
       0.31% on VSS. Reopened by run R17: the partition rebuilt on the
       fixed RTL with the same grid read 0.40014% on VDD, at the clock
       buffer clkload483 near the north edge (135.7, 270.8 um). Run R18
       read 0.39929%, and run R24 found that the core grid's last M6 pair
       ended 3.3 um short of the north edge, where only the RAM columns'
       grids had M6; the grid script now adds a full-width pair there. Run
       R25's partition with the pair read 0.29% on VDD and 0.35% on VSS.
     - ir in ``signoff run`` (runs R13, R14, R15, R17, R18 and R25)
   * - F16
     - Found at sign-off of the routed partition (run R13): the rtl check's
       reader took five arrays that load on per-entry gated clocks (the bus
       table's entry fields, the retry buffer's frame records) for memories
       and could not map them, so the routed netlist was never compared
       with the RTL.
     - medium
     - Fixed in commit ``f1d92a8``: the arrays are packed. Synthesis and the
       bench give the same results, and run R14's rtl check read the RTL and
       proved the routed netlist equal to it with ``scan_en`` at 0, in 49
       minutes.
     - rtl in ``signoff run`` (run R14)
   * - F17
     - Found with the bench at other seeds: the ``banks`` run fails at
       seeds 1, 3 and 4, before and after commit ``43bfc33``, with 54
       ingress frames left after the drain. In its crossed held-back phase,
       members 0 and 1 enter a repeating cycle of NAK and replay from about
       cycle 2,362, the case of review R9.
     - high
     - Fixed in the bank. After the idle phase the writers of banks 0 and
       1 stood 4 and 1 words into pages whose frames had all left. Each
       bank kept that page, so each 64-word frame took four new pages
       and only six of the eight fitted beside the held-back space, where
       the test expects seven. The seventh and eighth were both refused:
       the NAK of the seventh reached the far end while it sent the eighth,
       the replay of both went ahead of the crossed frame, and each replayed
       seventh was refused again and NAKed while the eighth was being sent
       again, so the crossed frame was never sent on either member. The idle
       phase's lengths set the writer's offset, hence the seeds. A frame that
       finds no frame left in the writer's page now starts a page of its
       own, so seven frames fit, only the eighth is refused, and its NAK
       comes after the crossed frame has started. The run passes at seeds
       1 to 12, and every other run but ``skew`` at seeds 1 to 12 with the
       same figures. The protocol limit behind it stays open: with nine
       frames a bank in a trial copy of the test, two are refused and the
       run fails in the same way, since a replay goes before new frames and
       the NAK of a replayed frame arrives while the next one is sent.
       Closing it needs a change to the link protocol, which is not built.
     - ``banks`` in the bench at seeds 1 to 12 (before and after)
   * - F18
     - Found while tracing F14: the testbench's random numbers come from one
       xorshift state that every clocked process of the bench draws from.
       The order in which a simulator runs those processes in a cycle
       decides which process gets which number, so a seed repeats a run
       only on the same build. A passive probe added to the routed netlist's
       build turned its failing ``degraded`` run into a passing one.
     - medium
     - Fixed in commit ``4e5b590``: each far-end link, lane, switch sink and
       the test sequence draw from a generator of their own, seeded from the
       run's seed and a hash of their name, and frame numbers are counted per
       lane. With a process delayed by ``#0`` on every edge, the old bench
       changed 9 of 18 far-end traces of ``workload``, and the new one none.
       The figures of ``workload`` and ``degraded`` at seeds 1 to 12 are
       unchanged, ``skew`` changed its ingress figure, and
       ``banks`` now fails at its own seed (review F17). The test sequence
       still changes settings on the same clock edge as the processes that
       read them, which Verilator orders consistently and another simulator
       need not.
     - the bench's runs with a process delayed by ``#0``, before and after

   * - F19
     - Found on run R18's top clock-tree database: the partitions' timing
       models give their pins no slew limit, so repair left the nets from
       the top's registers to the partitions without repeaters. One BUFx12
       drove ``rls_next[0]`` 825 um to four partitions (153 fF of wire,
       1.7 ns at SS), and flat timing of the routed top puts 4.3 ns of wire
       on ``stamp_next[27]`` to ``u_member0``.
     - high
     - Fixed in the flow (commit ``744f57b``): the top's placement, clock
       tree and global-route repairs set a slew limit of 320 ps on every pin
       and split wires longer than 150 um. On R18's clock-tree database the
       path from ``rls_next[0]`` went from -1,335.8 to -377.3 ps.
     - a scratch repair of run R18's clock tree, runs R19 and R20
   * - F20
     - Found while pipelining the replay bus: no bench run drives the bus's
       bounce path, where a replayed frame reaches a member that has gone
       down and returns to its origin. A forced trial (two members' status
       held low during the ``workload`` replay) bounced 9 frames, which were
       sent again, and the run passed, but that trial is not in the bench.
     - medium
     - Open. A run that takes a member down while replayed frames are on
       their way to it is still to be written, and stands as a pending row.
     - none yet: the forced trial above, which is not in the bench
   * - F21
     - Found on run R21's top clock-tree database: hold missed by 527.6 ps
       at SS from a partition's ``reg_rdata`` into ``hop_rdata[140]``,
       whose clock arrived 2,322.6 ps after the source while the
       partition's registers were clocked at about 1,707 ps. The tree
       builder had put 38 balancing buffers ahead of the register tree, and
       the register tree's leaves spread from 1,572.5 to 1,984.9 ps at SS.
     - high
     - Partly fixed in the flow (commit ``0953597``): the tree stage
       compares the mean arrival of the top's registers with the partitions'
       registers (clock pin plus the model's clock-tree path) and takes
       balancing buffers out or adds some. Hold after the tree went from
       -403.9 ps (run R21) to -281.7 ps (run R22). The spread inside the
       register tree is open, and a single pass corrected 34.7 ps of a
       140.8 ps offset in run R22.
     - runs R21 and R22, scratch trees of run R20's placement
   * - F22
     - Found on run R22's placed top, routed globally without repair in run
       R23: setup -1,216.7 ps at SS on the global route's parasitics against
       -614.5 ps on placement estimates, with 39% of the wire on M2 and 22%
       on M3. Run R18's routed top had 52% of its 50 to 100 um repeater
       segments on M2, whose resistance is 1.4 times the average wire that
       placement estimates with, so the top's paths across the die are
       judged too kindly before routing.
     - high
     - Open. Withholding 80% of M2, 70% of M3 and 35% of M4 at the global
       route overflowed 480,461 times and did not improve the worst slack
       (-1,246.4 ps). Judge the top at global route, and move its long
       nets to M6 and M7 by layer assignment or a non-default rule.
     - run R23's global-route trials (``runs/r23_second_repair_and_top_paths.rst``)
   * - F23
     - Found on run R22's repaired partition, repaired a second time in run
       R23 (trial R22b): the port-skew step chased the mean that the first
       pass had raised and buffered 85 more registers, some twice, and hold
       repair behind them cost 450.2 ps of setup on input paths. The second
       pass without it (trial R22c) cleared hold, but its repeater on a long
       clock leaf made 3 output registers 71.2 ps late against their mean.
     - medium
     - Fixed in the flow: the port-skew step runs in the first pass only,
       and a long clock leaf gets a copy of its driver in place of a
       repeater (trial R22d).
     - trials R22b, R22c and R22d, sign-off's clocks check
