R11: the partition with its RAMs in columns and its chains cut by clock leaf, and the top's routing overflow
============================================================================================================

The partition was rebuilt from its floorplan with ``make final views
LEVEL=llr_member THREADS=8`` (RTL ``f9ca1fc``, flow ``7cab0ce`` to
``c3d0b0e``). Two changes went in together, both from run R09's reports: the
RAM columns of run R10 (review F11) and the scan chains cut again after the
tree so that each clock leaf's registers follow one another
(``flow/scan_reorder.tcl``, review F12). Tried alone on R09's database, the
second left 790 scan inputs under the 10 ps hold margin, against about 7,200
that had needed hold buffers.

Partition
---------

.. code-block:: text

   stage            setup (SS)  hold (FF)  hold buffers  overflow  utilization
   R09 placement      -249.5       -1.2         --           --        56%
   R11 placement      -223.6        0.1         --           --        55%
   R09 clock tree     -219.1      -61.0      13,157          --        61%
   R11 clock tree     -174.1      -24.9         295          --        59%
   R09 global route   -514.7      -98.1    (80 min)      18,044         --
   R11 global route   -461.0      -43.0         --        5,342         --
   R11 after repair   -239.2        4.1          0           --        60%

The tree's latencies spread over 346 to 485 ps at SS (139 ps) with 45 delay
buffers, where R09's needed 90. The chains came out at 530 to 590 leaves
each, and hold repair at the tree stage found 1,910 failing endpoints
instead of 8,507. At global route the overflow is on M3 (2,443) and M5
(2,773), at 71% and 60% use, and hold repair on the routed wires took two
resizes instead of R09's 80 minutes.

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      973636     450883    46.31%      2 / 1 / 40
   M3      1301669    925137    71.07%      0 / 5 / 2443
   M4      1015036    455046    44.83%      2 / 1 / 61
   M5      1101874    664171    60.28%      0 / 3 / 2773
   M6      798586     199422    24.97%      1 / 1 / 25
   Total   5190801    2694659   51.91%      5 / 11 / 5342

The worst setup paths moved. After placement the member transmit registers
(``mtx_data``) start the repair at -636 ps, since the retry buffer's upper
RAM now stands about 250 um from the south edge, and repair brings them to
the window compare's level (review F8, ``u_bank.u_window``), which stays
the worst after the tree. The routing stage's first run stopped at two
faults of its own script, which had never run before: the filler placer
found no fillers for the LVT rows (DPL-0050), and ``detailed_route`` no
longer takes its layers as options (DRT-0509).

Detailed routing ran with ``ROUTE_PASSES=1`` on the make command line, which
the router takes as its last pass number, so it made two passes (about 52
and 43 minutes on 8 and 10 threads). The bound was set so that the final
stages could still run in the session, and a later run must redo the stage
with the full count. The violations stand on the layers where global routing
had overflowed.

.. code-block:: text

   Viol/Layer      M1     M2    V2     M3    V3     M4    V4     M5    V5    M6
   CutSpcTbl        0      0     0      0  3566      0  3008      0   496     0
   EOL              0   3672     0   4118     0   2356     0   1301     0   135
   Metal Spacing  181   2247     0   7470     0   1633     0   1142     0   135
   Short            0   8052   974  10053   234   5179   282   2951    89   222
   eolKeepOut       0  15312     0  13247     0  13859     0   6789     0   696
   after pass 0: 157,296; after pass 1: 110,180

The scan shift check (``make check-scan``) passed on the partition's global
route database, with every chain shifting its pattern out after 4,142 to
4,156 cycles. It first failed there twice: Verilator refused nets named like
the scan enable's buffers, which the final stage now renames, and the check
held chains to one register of balance, which chains cut at clock leaves
cannot keep (now 1%).

Top
---

The top's global route from run R09's clock tree, with repair left out,
overflowed everywhere that east-west traffic meets the hub (review F13).

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      6903026    3002503   43.50%      27 / 2 / 296843
   M3      8234423    3840226   46.64%      2 / 17 / 241288
   M4      6465289    2269274   35.10%      17 / 1 / 183403
   M5      6178448    1641074   26.56%      1 / 9 / 74777
   M6      4056051    1064491   26.24%      10 / 2 / 52280
   M7      3131565    470805    15.03%      1 / 7 / 12457
   Total   34968802   12288373  35.14%      58 / 38 / 861048
   Corner slow: setup -4901.2 ps; hold -550.1 ps

Routed globally from R09's placement alone, the same netlist gave 862,242,
so the tree and its buffers are not the cause. The partitions' abstracts
block M1 to M6, so every east-west net stays in the spine: 4,099 nets cross
the vertical line through the die's centre at global placement, against
about 7,700 horizontal tracks in a 150 um spine. R09's tree stage also
finished after that run's record was written, at -1,700.5 ps setup and
-214.4 ps hold at SS with 5,871 hold buffers (RSZ-0064).

The top was then placed again with the register stages of review F10 and a
250 um spine. The register bus left the worst paths, and the worst is now
inside the release unit, from ``u_release.sync_valid_q`` through about 780
ps of logic and 1.1 ns of wire to ``rls_gnt_vseq`` (-1,911.8 ps). The
layout picture showed why the taller spine changed nothing at the hub: the
slices' registers, held over the whole height of the spine, left the hub a
thin band along the partitions' north edge, and 4,044 nets still crossed the
centre. Routed globally from that placement alone (before repair), the top
overflowed 179,960 times instead of R09's 862,242, still mostly on M2 to M4.

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      10540578   2813164   26.69%      13 / 1 / 61765
   M3      12557355   4079848   32.49%      2 / 11 / 44631
   M4      9834229    2190125   22.27%      14 / 1 / 47128
   M5      9432120    1329119   14.09%      1 / 6 / 12980
   M6      6170542    1044078   16.92%      7 / 1 / 9046
   M7      4787986    255290     5.33%      1 / 4 / 4410
   Total   53322810   11711624  21.96%      38 / 24 / 179960

The slices now take the northern half of the spine only. With that alone,
the hub still packed against the partitions' edge (the layout picture), and
4,579 nets crossed the centre. The movable cells fill only 3% of the core,
so the density target does not hold the hub: placed for routability at a
density of 0.40, global placement swung between 0.30 and 0.69 overflow for
3,000 iterations and was stopped, and the setting was taken back. The hub
needs a region of its own in the middle of the spine, or its logic shared
out to the slices (review F13).

Sign-off of the routed partition
--------------------------------

``signoff run signoff/llr_member.toml`` was started on the routed partition
in three groups of checks, each with its own ``--out``, while its GDS and
views were still being written. The whole run, and the checks that need the
GDS or the workload's simulation (drc, lvs, power, ir, gatesim, rtl), did not
fit in the session.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  crossings    2 of 2 items passed, 134 s
   OPEN  size         74850 cells (at most 72000), buffers and ties aside
   FAIL  structure    13 constant outputs: reg_rdata[20], reg_rdata[21], ... and 8 more
                      13 unread inputs: reg_wdata[20], reg_wdata[21], ... and 8 more
   PASS  placement    4 of 4 items passed, 78 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  macros       11 of 11 items passed, 178 s
   N/A   antenna      the kit has no antenna rules

In the timing group, corners, parasitics, electrical and slack had ended
when the session closed. Setup at SS misses by 422.6 ps, where placement's
estimate was 239.2, and hold by 3.8 ps on nine scan inputs.

.. code-block:: text

   PASS  corners      11 of 11 items passed, 1123 s
   PASS  parasitics   3 of 3 items passed, 1118 s
   FAIL  electrical   0 of 13 items passed (slew/func/SS: 3490 pins over, worst 0.5885 ns of 0.32)
   FAIL  slack        28 of 36 items passed, 1123 s
     setup/func/SS: -0.42256 ns, u_bank.o_hot[8] to rdat_data[5]; 5716 of 35020 endpoints miss
     output_setup/func/SS: -0.22786 ns, rls_sync_next[14]; 237 of 890 endpoints miss
     hold/func/FF: -0.003835 ns, rdat_data[126] to u_bank.desc_hot[147]/SI; 9 endpoints miss

Each group had a 25-minute time-out, which stopped clocks, sdc, constrained,
exceptions and the routing check before they ended, so they have no result
here. The scan shift check (``make check-scan``) passed on the final
database, whose netlist Verilator now accepts. Every chain shifted its
pattern out of its scan output after 4,142 to 4,156 cycles, and all 16,598
scan flip-flops are on the traced chains. The GDS (final.gds), the LEF and both
corners' Liberty views were written, each corner in a session of its own.
The SLVT share of the routed partition is 18.7% (``make check-slvt``), under
the 25% limit.
