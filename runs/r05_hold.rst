R05: back-pressure on the switch-ingress lanes
==============================================

Commit ``bd0d5ac``, ``signoff run signoff/llr_port.toml --only
lock,design,bench`` as CI runs it.

.. code-block:: text

   OPEN  bench        14 of 15 items passed, 134 s
     fail run/test=skew,seed=4: ... [open: ingress 5,625 words per 1,000 cycles ...]
   figures: bench_ingress_words_per_kcycle=8000 bench_egress_words_per_kcycle=8000
     bench_release_latency_cycles=17 bench_degraded_ingress_words_per_kcycle=7000
     bench_degraded_egress_words_per_kcycle=7000

In R04 the run ``backpressure`` failed at cycle 180 with a frame that ended
with 8 bytes where 24 were sent. Three faults lay behind it.

* The bank registers ``rls_hold``, so a hold presented in cycle ``h`` empties
  ``rdat`` only in ``h + 2``, and the word already in the ``rdat`` register in
  ``h + 1`` still goes out. The release unit gated the crossbar route with its
  own held flag in ``h + 1``, so that word lost its route. The route is now
  the last stage of the route pipeline, which is cleared in the held cycle
  while the stages before it freeze.
* The hold loop has five registers (release input, ``rls_hold``, the bank's
  hold register, ``rdat`` and the crossbar hub), and the skid held four
  words. It now holds five.
* During a stall an idle lane took a new word into its empty output register
  while a busy lane queued, so after the stall the lanes had different delays
  and a later frame of a VC started first. Each slice now queues the idle
  cycles of a stall as empty entries, so that every lane keeps the same delay.

=========================  ========================  ==========
run                        R04                       R05
=========================  ========================  ==========
backpressure, seed 10      fails at cycle 180        passes
backpressure, seeds 1-3    fail (bytes, sop)         pass
other nine runs            pass                      pass
skew, seed 4               5,625                     5,625
=========================  ========================  ==========

The release unit's own unit bench, kept outside the repository, modelled the
bank dropping ``rdat_valid`` one cycle early and no longer matches the RTL; it
was not used for R05. The skid's extra entry and its valid bits add about
1,650 flip-flops over the eight lanes, not yet synthesized.
