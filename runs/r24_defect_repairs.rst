R24: ten defect repairs, chain 36's clock and the partition grid's north band
=============================================================================

Ten defects of the RTL were found at the ports of ``llr_port`` with a far end
that follows "Moissanite-LLR interface". Run R24 added a bench run that
exposes each of them, repaired each cause in the RTL, put scan chain 36's
ports on ``pclk`` in both SDC modes, closed a gap in the partition's M6 grid,
and measured the throughput and latency figures with mixed frame lengths over
four seeds. No level has been laid out on the repaired RTL yet.

Bench run ``defects``
---------------------

The new bench entry ``+test=defects +seed=12`` runs ten scenarios in turn,
each after a core reset, and each also runs alone as ``+test=NAME``. The far
end gained banks that refuse a frame once a VC already holds a set number of
frames ahead of its next expected one, lost MARKs and lost SYNCs with SEEN
clear. Every run now also checks at ``mtx`` that a member holds at most 64 of
its own frames (512 words) without an ACK, that the unacknowledged ``mseq``
span stays below 2048, that no NAK goes out twice in a row, that SYNCs in
SYNC state are at most 16 cycles apart, that every DATA frame equals the
frame that the switch gave and that no SYNC carries R after the port's phase
has ended.

With the final bench on the RTL of commit ``25c26f1`` every scenario fails
alone, and the general
checks also fail ``workload``, ``oneway`` (frames beyond 64), ``errors``,
``backpressure`` and ``registers`` (a NAK twice in a row).

====  ===================  ======================================================================================
item  scenario             first failure on ``25c26f1``
====  ===================  ======================================================================================
1     ``ring_limit``       65 frames of ``swe0`` sent without an ACK (cycle 525)
2     ``failover_refuse``  no frame released for 600 cycles after RETIRE was cleared (cycle 4164)
3     ``apb_reset``        an APB reset alone repeated the last access: RETIRE reads 0x80 after a core reset
4     ``late_link``        ``mtx7`` sent SYNC with R after the port's phase had ended (cycle 441)
5     ``bad_vc``           49 NAKs after one DATA frame of VC 5 (cycle 1142)
6     ``cut_bus_frame``    a bus frame of 12 words sent with 9 and no SYNC behind it (cycle 819)
7     ``nak_repeat``       the same NAK in the next frame, one cycle later (cycle 289)
8     ``sync_spacing``     SYNCs 64 cycles apart in SYNC state (cycle 537)
9     ``data_after_sync``  a NAK of all VCs from ``mseq`` 0 after the SYNC exchange, sent twice (cycle 578)
10    ``span_limit``       ``mseq`` 2047 sent with the ACK at 4095 (cycle 8382)
====  ===================  ======================================================================================

Repairs
-------

==  ==================================================================================================
1   The egress slice took a ``swe`` frame on its registered copy of ``etx_room``, while the retry
    buffer counted a frame only when its first word reached ``etx``, so about three minimum frames
    were counted nowhere. The slice now reports each frame start on ``etx_claim``, which claims the
    record and 64 words, and the room test keeps space for the one take not yet counted.
2   A member started any ``etx`` frame only while its replay was idle, and the bus waited for that
    carrier. A bus frame now goes ahead of the member's replay frames, new frames take turns with
    them, and new frames wait only until the replay's MARK has been sent.
3   The ``pclk`` half of the APB slave cleared its request toggle at once, while the core half ran
    on for about seven edges and issued the held access. The core half now stops issuing from the
    second stage of its reset chain.
4   R was cleared per member when it entered UP. It is now cleared when the port's resync phase
    after the core reset ends (``rls_phase``).
5   The receive lane took the bank's refusal of an out-of-range VC as a rule 9 loss. Such a frame
    now records no loss, and counts in ``RX_NO_ROOM`` for any ``vseq``.
6   A bus frame that a flush cut was closed with a filler word and still carried. The bus now drops
    a frame whose member has left DOWN, and that member sends it again itself.
7   The message register took the NAK again in the cycle in which it was sent. The NAK is left out
    of that cycle's choice.
8   In SYNC state a SYNC could start only from the lane's idle state. It now also starts while a
    frame from ``etx`` goes into the ring.
9   UP was entered two cycles after the completing SYNC was checked, so the frame right behind it
    was dropped. UP is now decided in the cycle of the check.
10  Only new frames waited at 1024 unacknowledged values. Every frame that takes an ``mseq``,
    MARKs and replays included, now waits at 2047.
==  ==================================================================================================

Bench after the repairs
-----------------------

The bench was built by hand from the merged sources (Verilator, as
``signoff run`` builds it) and each run started as sign-off starts it.

==================================  =====================================================
run                                 result on the repaired RTL
==================================  =====================================================
``defects``, seed 12                nine scenarios pass; ``span_limit`` fails its drain
                                    at cycle 32,151 (64 egress frames missing); 12.1 s
``workload`` to ``registers``       pass, with the same figures as before (ingress and
                                    egress 8,000, release latency 17)
``skew``, seed 4                    fails as before: 4,685.8 against 7,900
``mixed``, seeds 1 to 4             4,606.3, 4,397.5, 4,386.0 and 4,138.7 ingress words
                                    per 1,000 cycles, as on the RTL of ``df63359``
==================================  =====================================================

Each repair was also judged alone, on its own branch with the new bench: the
retry buffer's repair passes ``ring_limit``, the failover repairs pass
``failover_refuse`` and ``cut_bus_frame``, and the link repairs pass
``late_link``, while each of them still fails the scenarios of the others.

``span_limit`` loses every MARK toward the far end for about 20,000 cycles
with ``CONFIG`` at TIMEOUT 0xFFFF and 15 expiries. The member now stops at
2047 unacknowledged values instead of passing half the space, but once MARKs
get through it cannot number the MARK that would clear the far end's loss,
so it waits for its timer's give-up, about a million cycles. Review F5 chose
that outcome. The scenario expects the traffic to go on within 3,000
cycles, and it stays in the run as an open item.

Three checks of the new bench were corrected against the interface while the
repairs were merged:

- The far end of the bench cleared R per link on entering UP. It now clears
  R when its resync phase ends, as the interface defines R, so that its own
  late link does not start a second phase in the port.
- A replayed frame that its member cuts on leaving UP ends with a word of
  zeros, which the interface allows. The frame check and the far end's FCS
  check now accept such a frame only when a SYNC follows it, so a bus frame
  cut while its carrier stays UP still fails.
- ``data_after_sync`` failed on any NAK after the SYNC exchange. It now fails
  on a NAK from ``mseq`` 0, or on any NAK with no frame refused for room. On
  the repaired RTL it sees a NAK from ``mseq`` 125 after 2 frames refused
  for room, which rule 9 allows; that refusal was not traced further.

The bench's runs took 44 s together in the sign-off run of the merge, over
the 40 s that keeps gate-level simulation and mutants short.

Chain 36's ports
----------------

Both SDCs of the top had put ``scan_in[36]`` and ``scan_out[36]`` on ``clk``,
but chain 36 holds the top's ``pclk`` registers. Its input was then timed as a
crossing under the 960 ps bound, which gave the shift-mode miss of -3,156 ps in
run R18, and its hold checks fell under the false hold paths between the
clocks. Both modes now put the two ports on ``pclk`` (the APB budget in the
functional mode, the tester's in the shift mode). The early sign-off of the
top's synthesis passes ``sdc`` and ``constrained`` with them. No top has been
timed on the new SDC.

Partition grid, north band
--------------------------

The core grid's M6 pairs lie 5.4 um apart from the core's south edge. On the
floorplan of runs R18 to R22 (core 274.32 um tall) the last pair ends 3.3 um
short of the north edge, and only the RAM columns' grids put a pair in that
band, over their own columns. The rows between the columns, beside the
register file, had no M6 there, and the partition no supply pin under the
top's M7 on that band. The grid script now adds a full-width pair in the
band's middle when the band is over half a pitch.

=====================================  ================================  ================================
``make pdn`` on R22's floorplan         before                            after
=====================================  ================================  ================================
northernmost VSS strap                 y = 275.264 um, x < 24.3 and       y = 274.504 um, x = 2.16 to
                                       x > 213.0 only                     235.44 um
northernmost VDD strap                 y = 274.88 um, the same gaps       y = 274.888 um, full width
M5 vias on it at x = 105 and 110.6 um  none                               4
=====================================  ================================  ================================

On the current RTL's floorplan (core 280.8 um tall) the band is 4.36 um and
gets its pair at y = 280.44 and 280.83 um. No partition has been routed or
signed off with the pair, so its drop is not yet recorded.

Sign-off target
---------------

``make signoff`` ran ``signoff run`` on the partition alone and stopped when
it failed. It now builds both levels and runs ``flow/signoff.sh``, which runs
the sign-off of both levels and every own check (scan shift, reset, SLVT,
reserved M7 tracks, flat timing, IR total and the refusals), goes on past a
failure and fails at the end. It has not been run to its end on a current
build, and the M7 check has never run on a top GDS.

Not run
-------

No level was synthesized beyond a check of the repaired RTL, placed or routed
in this run, so no figure of the README's layout rows comes from it, and
neither level has been signed off on the repaired RTL.
