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
