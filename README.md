# Moissanite-LLR

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port: eight 200GbE member links, each with its own retry buffer and
resequence bank in a hardened partition `llr_member`, under a top level
`llr_port` that stamps per-VC sequence numbers on egress and releases frames in
order through an 8 x 8 crossbar on ingress. It is built in ASAP7 for a 960 ps
clock (1.042 GHz), with 56 SRAM macros.

![Partition llr_member after global placement](doc/images/llr_member_global.png)

The picture is partition `llr_member` after global placement (run R11, RTL commit `f9ca1fc`): the six
`fakeram_256x128` in two columns against the west and east edges (the retry buffer's on the west, the
bank's on the east, pins facing in), the register file against the north edge, member pins on the
south edge and spine pins on the north edge. Colours mark the registers of each unit (red the
resequence bank, olive the retry buffer, cyan the receive lane); other logic is grey. The top after
global placement is in `doc/images/llr_port_global.png` (run R11, RTL `80539d6`, flow `353d937`):
the lane slices' registers held in the northern half of the spine over their partitions, and the hub
pressed into a band along the partitions' north edge, which is where its global route overflows
(review F13).

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
reference model, the protocol models, the flow from synthesis to GDS and the
project's own checks exist. `NUM_VC` is 4. Both levels are still well above
their planned size, and neither meets 960 ps.

In run R11 the partition was rebuilt with its RAMs in two columns and its
scan chains cut again by clock leaf after the tree (reviews F11 and F12).
Hold repair then needed 295 buffers instead of 13,157, global routing left
5,342 overflows instead of 18,044, and hold was met at global route.
Detailed routing was cut to two passes so that the later stages could run
in the session, and left 110,180 violations, most of them end-of-line
keep-outs, shorts and spacing on M2 to M5, where the global route had
overflowed. The partition's final stages and sign-off run on that database
are listed in run R11.

The top has not been routed. Its global route overflowed 861,048 times,
because the partitions' abstracts leave the spine as the only east-west
path and the hub sits in a thin band along the partitions' edge (review
F13). The register bus now has a stage above each partition (review F10),
and the top's worst placed path is inside the release unit (-1,911.8 ps).
One of the eleven bench runs fails (member skew with mixed frame lengths at
line rate, review F6), whose fix needs a second read stream per partition;
it also keeps coverage and mutants from running. Every open item is listed
in `signoff/pending`, and the runs are in `runs/table.rst`.

The RTL was frozen at commit `f9ca1fc`; a later RTL change needs a reason from
a report, a review finding or a failing test (see "RTL freeze" in
`doc/plan.rst`). The top's
register stages (review F10) and their read width came after it, from run
R09's placed timing and from a check at the top's global placement. After
run R11 the partition's window compare was split further (review F8, still
open): the bench gives the same figures, and it has been synthesized but not
placed, so every partition figure above is from `f9ca1fc`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 960 ps at SS, 0.63 V, 100 C | worst slack -223.6 ps after placement, -174.1 ps after the clock tree and repair, -239.2 ps at global route after repair; hold met at global route | R11, RTL `f9ca1fc`, flow `183ff21` |
| core clock, top | 960 ps at SS, 0.63 V, 100 C | worst slack -1,911.8 ps after placement (release unit to `rls_gnt_vseq`) | R11, RTL `80539d6`, flow `88bfe0a` |
| partition size | about 24,000 instances (72,000 allowed) | 82,116 cells; 81,850 after the window-compare change | synthesis at `f9ca1fc` and `83aa27f` |
| top's own size | about 19,000 instances (57,000 allowed) | 69,074 cells | synthesis at `80539d6` |
| partition utilization | 53%, macros included | 55% after placement, 60% after the clock tree and routing repair | R11, `f9ca1fc` |
| ingress throughput | 8,000 words per 1,000 cycles | 8,000 | bench at `80539d6` and `83aa27f` |
| egress throughput | 8,000 words per 1,000 cycles | 8,000 | bench at `80539d6` and `83aa27f` |
| degraded throughput | 7,000 each way | 7,000 each way | bench at `80539d6` and `83aa27f` |
| release latency | at most 17 cycles | 17 (15 on an idle link) | bench at `80539d6` and `83aa27f` |
| SLVT share | at most 25% of instances | 10.8% of the partition and 6.6% of the top after synthesis; 18.7% of the routed partition | synthesis at `f9ca1fc` and `80539d6`; R11 |
| static IR drop | 3% of 0.70 V at 1.25 x peak | not run: the top is not routed | |
| routing, GDS and sign-off | both levels routed to GDS, `signoff run` in every mode and corner | partition routed in two passes with 110,180 violations, -422.6 ps setup at SS and -3.8 ps hold at FF with extracted parasitics; the top not routed (global route overflow, review F13); no `signoff run` has passed | R11 |

## Using the repository

Tools that the project needs: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3 with pytest, KLayout, rumur (for
`make model`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command: sources and bench of both levels, the partition flow through global placement with its checks, early sign-off of both levels, the floorplan targets, and the reference model's tests |
| `make synth LEVEL=llr_member` | synthesis of one level (`llr_member` or `llr_port`); `scan`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `final` and `views` follow |
| `make port` | both levels to GDS, the partition's views first |
| `make signoff` | every level rebuilt to GDS, then `signoff run` on each (hours, outside CI) |
| `make check-scan LEVEL=...` | the project's own checks (`check-scan`, `check-reset`, `check-slvt`, `check-m7`, `flat-timing`, `check-ir`), each with a `-refuse` target on a bad input |
| `make model` | the two Murphi models of the protocol and the release pipeline |
| `signoff run signoff/llr_member.toml` | sign-off of one level |

Every stage writes its database under `build/LEVEL/` and is redone only when
the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and hand-off scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own checks, with their inputs in `tests/cases/` |
