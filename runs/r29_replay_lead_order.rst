R29: replay lead order and read limit
====================================

Run R29 (RTL at commit ``0ce6cee``, bench at ``203afa2``, flow unchanged
since R28) repaired two transmit defects that the bench's new ``own_refuse``
and ``replay_limit`` scenarios show at the ports, and laid the partition out
again on the repaired RTL from an empty build folder. The top was
synthesized and placed on the new partition's placed abstract.

The defects
-----------

A member's own frames could go ahead of the frame that a VC waited for: new
frames that took turns with the replay right behind its MARK, and replayed
frames that came first in buffer order. A far end that takes only each
VC's next expected frame may refuse them for room (rule 9). A second
refusal made the loss one of all VCs, and rule 6 then dropped the waited-for
frame. Each replay kept the same order, so the frame got through only when
the timing moved. The far end's new count of drops in a row shows it on the
RTL of commit ``ed0dd8b``:

.. code-block:: text

   [1785] member 6: VC 1 vseq 50 of swe6, which its VC waits for, dropped 9 times in a row
          behind frames refused for room, now as mseq 152 behind the loss of all VCs from mseq 148

The transmit lane started a replayed frame on ``span_room``, so a frame that
the retry buffer had read ahead still started when the span reached 1536:

.. code-block:: text

   [7670] mtx0: replayed DATA frame VC 1 vseq 5 of swe0 sent as mseq 1558 with the ACK at 21,
          so 1536 values were unacknowledged

The repair
----------

A replay of all VCs walks the retry buffer twice: first for the frames of
its lead VC, then for the rest. New frames wait until the lead frames have
started, and a bus frame of the lead VC waits for them too. The lead VC
moves to the next VC at each replay of all VCs. A replay of one VC keeps
buffer order and holds new frames only behind its first frame. The lane
starts a replayed frame only on ``replay_room``, and the buffer reads one
only on ``read_room`` (fewer than 1528 values unacknowledged), which covers
the four items that can wait ahead of it in the read stream, each with at
most one bus frame behind it.

Two earlier versions failed the ``defects`` run and were not kept. Leading
replays of one VC with their VC too starved the frames that interrupted
replays had left, since each NAK of the VC came before the second pass
(``failover_refuse_seeds``, round 2). Holding new frames through whole
replays of one VC kept bus frames behind them on ``etx`` while every carrier
replayed refused frames (``failover_refuse``). A copy of the repaired RTL
with switches for each rule was scanned over ``own_refuse`` draws 1 to 200:

===========================================  =========================  ======================
variant (trial copy, not committed)           draws that pass             other scenarios
===========================================  =========================  ======================
this RTL                                      194                         all pass
no hold behind a replay's first frame         192                         ``carrier_refuse`` fails
the same, lead VC moved after a full pass     192                         ``carrier_refuse`` fails
no lead pass, no hold (the order before)      179                         ``own_refuse`` fails
lead pass without holding new frames          178                         ``carrier_refuse`` fails
===========================================  =========================  ======================

Bench
-----

=========================================  ==========================  ==========================
bench (``203afa2``)                         RTL of ``ed0dd8b``          RTL of this run
=========================================  ==========================  ==========================
``own_refuse`` (draw 171)                   fails at cycle 1,785        passes in 5,855 cycles
``replay_limit``                            fails at cycle 7,670        passes in 12,093 cycles
``+test=defects +seed=10``                  fails in ``own_refuse``     passes, 78,741 cycles
``own_refuse`` draws 1 to 200               179 pass                    194 pass
longest run of drops of a needed frame      15                          5
sign-off's bench, ``llr_port``              --                          15 of 16 items, ``skew`` open
=========================================  ==========================  ==========================

Sign-off's bench group for ``llr_port`` (``signoff run --only
lock,design,bench``) reads the same figures as in R28: 8,000 words per
1,000 cycles each way, release latency 17 cycles (16 idle), 7,000 each way
degraded. The twelve runs took 38.2 s of simulation together, ``defects``
20.4 s of it.

Of the six ``own_refuse`` draws that still fail, three (85, 123 and 186)
stop releasing frames for 600 cycles while members 1, 3 and 5 are retired,
with no needed frame dropped. A trace of draw 85 shows every carrier
replaying frames that the far end refuses, since their VCs wait for the
retired members' frames, which come over the replay bus behind the
carriers' new frames on ``etx``. Draws 67, 100 and 119 fail the port-side
watch at the retire on the retired members' lanes, where a replayed frame
was cut with a word of zeros, and were not traced further. Both are listed
in ``signoff/pending``.

The partition
-------------

The partition was rebuilt from synthesis with 6 threads to placement and
10 after. Each stage's worst setup slack at SS, against run R28 on the RTL
before the repair:

================================  ===================  ===================
stage                              R28                  this run
================================  ===================  ===================
cells synthesized                  88,211               88,592
placement                          -116.0 ps            -288.8 ps
clock tree                         -108.9 ps            -288.9 ps
global route, after its repair     -75.6 ps, 0 overflow -144.5 ps, 0 overflow
detailed route                     0 violations, 37 min 0 violations, 28 min
final database, extracted          --                   -182.5 ps
repair stage (``make eco``)        -107.1 to -57.8 ps   not run
================================  ===================  ===================

The worst path after placement, the clock tree and global route runs from
the memory BIST's expected-data register (``u_bist.expect_even``) through
the compare of every macro's read word to ``reg_bist_fail``, 1.2 ns of
buffered wire across the macro columns at placement. Placements of two
earlier versions of the repair read -247.3 and -201.8 ps at SS, with a path
in the bank's window compare worst, so the worst path moves with the
placement; R28's placement of the same BIST logic did not show it.
At global route the transmit lane's ``mtx_ready`` into its output clock
gate follows at -137.5 ps, and outputs at -27.1 ps. Hold is met at both
corners after global route (+12.7 ps at SS, +9.5 ps at FF).

The detailed route ended with no violation after five passes (40,769,
7,252, 5,430, 189, 0) in 28 minutes, at a peak of 26.7 GB. Cells cover 38%
of the core (25,667 um2). The repair stage takes about 68 minutes and did
not fit in the run's time, so the final database, GDS and views were written
from the detailed route with ``make final views ECO=``. On its extracted
wires setup misses by 182.5 ps at SS, from the retry buffer's
``head_ptr`` through the record read to ``rq_mseq``; inputs from
``rls_next`` into the bank miss by 132.6 ps and outputs by 43.1 ps. Hold
misses by 31.0 ps at SS and 16.8 ps at FF (TNS -0.06 and -0.23 ns), which
the repair stage buffers in R28; setup at FF is met (+55.4 ps).

The top
-------

The top (125,469 cells synthesized) was placed on this run's placed
partition abstract with 4 threads, beside the partition's stages. It
misses setup at SS by 732.2 ps after placement and repair (TNS -1,500 ns,
against -710.3 ps and -1,529 ns in R28) and hold at FF by 36.9 ps (-45.0 ps
in R28), with cells at 44% (606,280 um2). Its clock tree, route, GDS and
M7 check were not run.

A partial ``signoff run`` (``-j 10``, 22 minutes) of the partition left out
the bench, gatesim, coverage, mutants, crossings, antenna, power, ir, drc,
rtl, frozen, rebuilt, levels, goals, faults and record groups, and ended in
SIGNOFF PARTIAL:

.. code-block:: text

   OPEN  size         cells: 81153 cells (at most 72000), buffers and ties aside
   OPEN  slack        setup/func/SS: -0.18254 ns, u_retry.head_ptr[4] to u_retry.rq_mseq[1]; 2045 of 36558
                      output_setup/func/SS: -0.043174 ns, rls_sync_next[40]; 10 of 890
                      hold/func/SS: -0.034895 ns, rpl_ready to u_retry.ready_q; 7 of 36558
                      hold/func/FF: -0.015099 ns, the same path; 83 of 36558
   OPEN  electrical   slew/func/SS: 19 pins over; worst _137531_/B 0.3931 ns (at most 0.32)
                      port_buffers: scan_in[0] meets logic with no buffer or pad between
   OPEN  clocks       port_skew/func/SS/clk: 0.064125 ns (at most 0.048); 334 of 2050 port registers over
                      slew/func/TT: 82.541 ps (at most 60), u_bank.o_half[7] clock pin; 5 of 17383 pins over
   SIGNOFF PARTIAL llr_member (not signed off): 14 passed; open: size, slack, clocks, electrical

Lock, structure, placement, design, equiv, grid, macros, lvs, parasitics,
corners, routing, sdc, constrained and exceptions pass. In R28 the repair
stage buffered hold, repaired slew and long clock leaves and balanced the
port registers' clocks, so these misses are those of a route without it.
No gate-level simulation, power, IR or DRC check has run on this layout,
and the project's own scan, reset and SLVT checks have not run on it.

The separate bench group for ``llr_port`` is the one in the bench table
above; ``.ci/run`` passed on a clean clone of ``0ce6cee`` with an empty
HOME in 23 minutes (10 passed, 0 failed).
