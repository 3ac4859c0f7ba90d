R04: testbench on the integrated RTL
====================================

Commit ``e734a36``, ``signoff run signoff/llr_port.toml --only
lock,design,bench``. Eleven runs of the top-level bench, with the far end's
link delay at 20 cycles each way.

.. code-block:: text

   FAIL  bench        13 of 15 items passed, 159 s
     fail run/test=skew,seed=4: ... ingress with skew and mixed lengths 5625.0 < 7900
     fail run/test=backpressure,seed=10: [180] CHECK FAILED: swi lane 2: frame 46 ends with 8 bytes, sent 24
   figures: bench_ingress_words_per_kcycle=8000 bench_egress_words_per_kcycle=8000
     bench_release_latency_cycles=17 bench_degraded_ingress_words_per_kcycle=7000
     bench_degraded_egress_words_per_kcycle=7000 bench_idle_latency_cycles=15

The first integrated run, before the bench and the design followed the same
interface, stalled after 1,558 ingress frames with a latency of 195 cycles.
Three causes were found in turn. The far-end model numbered its replays from
the NAK's ``mseq``, so the design's receiver could never take its MARK (the
interface's rule 3 was changed so that a MARK of all VCs realigns
``rx_next``). The port sent the ACK of the previous link session for two
cycles after entering UP, which freed frames at the far end. The simulation
used the kit's SRAM model, which ORs each write into the old word, so every
reused row came back corrupt (the project's own model writes whole words).

======================================  ========  =================  ========
figure                                  goal      first integration  R04
======================================  ========  =================  ========
ingress words per 1,000 cycles          >= 8000   6266.6             8000
egress words per 1,000 cycles           >= 8000   8000               8000
release latency, cycles                 <= 17     195                17
degraded ingress, egress                >= 7000   0, 7000            7000, 7000
runs passing                            11        0                  9
======================================  ========  =================  ========

Two runs still fail. In ``skew`` the bank's cache does not hold frames that
wait for member 5, and the single-port macro cannot carry full-rate writes and
reads (review rows F6 and S5). In ``backpressure`` a frame loses words when the
switch-ingress ready falls: the bank's hold and the release unit's route
pipeline are one cycle apart. Mutants, coverage and gate-level simulation were
not run, since they need a bench that passes.
