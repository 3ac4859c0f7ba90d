# Moissanite-LLR

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port: eight 200GbE member links, each with its own retry buffer and
resequence bank in a hardened partition `llr_member`, under a top level
`llr_port` that stamps per-VC sequence numbers on egress and releases frames in
order through an 8 x 8 crossbar on ingress. It is built in ASAP7 for a 960 ps
clock (1.042 GHz), with 56 SRAM macros.

![Partition llr_member after global placement](doc/images/llr_member_global.png)

The picture is partition `llr_member` after global placement (run R29, commit `0ce6cee`): the six
`fakeram_256x128` in two columns against the west and east edges (the retry buffer's on the west,
the bank's on the east, pins facing in), the register file against the north edge, member pins on
the south edge and spine pins on the north edge. Colours mark the registers of each unit (red the
resequence bank, olive the retry buffer, cyan the receive lane); other logic is grey. The top after
global placement is in `doc/images/llr_port_global.png` (run R29, commit `0ce6cee`, on R29's
placed partition abstract): the partitions in one row along the south edge with no cell in the
channels beside them, the lane slices' registers in the northern half of the 400 um spine over
their partitions, and the hub's registers in a box 400 um wide at the spine's centre, with the
hub's other logic spread along the box's lower and upper edges.

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
reference model, the protocol models, the flow from synthesis to GDS and the
project's own checks exist. `NUM_VC` is 4. Both levels are well above their
planned size, neither meets 960 ps, and the top has not been routed on the
current RTL.

The current RTL (commit `0ce6cee`) leads each replay of all VCs with the
frames of one VC, the next VC at each such replay, and holds new frames and
a bus frame of that VC behind them; a replay of one VC holds new frames
behind its first frame. It reads a replayed frame only below 1528
unacknowledged numbers and starts one only below 1536. The `defects` run's
`own_refuse` and `replay_limit` scenarios fail on the RTL before these
rules and pass on it (run R29, `runs/r29_replay_lead_order.rst`). Of 200
draws of `own_refuse`, 194 pass (179 before); the six that fail are listed
in `signoff/pending`.

Run R29 laid the partition of the current RTL out from an empty build
folder: global route with no overflow (-144.5 ps of setup at SS after
repair), detailed route with no violation, and the final database, GDS and
views written straight from the route. Its repair stage (`make eco`, about
68 minutes) was not run in R29. A partial
`signoff run` on it left out bench, gatesim, coverage, mutants, crossings,
antenna, power, ir, drc, rtl, frozen, rebuilt, levels, goals, faults and
record. It passes lock, structure, placement, design, equiv, grid, macros,
lvs, parasitics, corners, routing, sdc, constrained and exceptions. It is
open in slack (setup -182.5 ps at SS, output setup -43.2 ps, hold -34.9 ps
at SS and -15.1 ps at FF), electrical (19 pins over the 0.32 ns slew
limit), size (81,153 cells against 72,000) and clocks (port skew 64.1 ps
against 48 ps, and 5 clock pins up to 82.5 ps of slew against 60 ps at TT).
In R28 the repair stage took such hold, slew, skew and clock-leaf misses
down to the figures below. The top of the current RTL is placed on R29's
placed partition abstract (-732.2 ps of setup at SS, hold -36.9 ps at FF)
and has no clock tree, route, GDS or M7 check. `make signoff` has not run
to its end on either level.

The last finished layout of the partition is run R28's (RTL at `7a46cb4`,
bench at `b46b1d6`, see `runs/r28_bus_frame_start.rst`), laid out through
its repair stage, final database, GDS and views, with a complete
`signoff run --record`. Its verdict is SIGNOFF FAIL. It fails the clocks
group, with one clock pin at 69.9 ps of slew against 60 ps at TT, and is
open in slack (setup -98.6 ps at SS, output setup -35.6 ps, hold -7.6 ps at
FF on one endpoint), electrical (4 pins over the 0.32 ns slew limit), size
(80,824 cells against 72,000) and the bench, gatesim, coverage and mutants
groups, which all wait on the `skew` run (review F6). The lock, structure,
placement, design, grid, equiv, crossings, lvs, parasitics, corners,
macros, power (85.8 mW), ir, drc, routing, rtl, sdc, constrained and
exceptions groups pass there, and the project's own scan-shift, reset and
SLVT checks pass on that routed partition. No top has been routed on RTL
since run R18's, so there is no top GDS and no M7 check. Every open item is
listed in `signoff/pending`, and all runs are in `runs/table.rst`.

`.ci/run` passed on a clean clone of commit `0bf2cac`, with an empty HOME,
in 25 minutes (10 passed, 0 failed, with the bench's `skew` run open as
listed); the commits after it change only the README and the pending list.

The RTL was frozen at commit `f9ca1fc`; a later RTL change needs a reason
from a report, a review finding or a failing test (see "RTL freeze" in
`doc/plan.rst`, which lists each one since).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 960 ps at SS, 0.63 V, 100 C | current RTL: -288.8 ps after placement, -288.9 ps after the clock tree and -144.5 ps at global route after repair, worst on the memory BIST's compare; routed without the repair stage, partial sign-off setup -182.5 ps at SS (u_retry.head_ptr to u_retry.rq_mseq; 2,045 of 36,558 endpoints), output setup -43.2 ps, hold -34.9 ps at SS and -15.1 ps at FF; last finished layout: sign-off setup -98.6 ps at SS (rpl_ready into the retry buffer's output clock gate; 476 of 36,526 endpoints), output setup -35.6 ps, hold -7.6 ps at FF on 1 endpoint (an output register's scan input) | R29, `0ce6cee`; R28, `7a46cb4` |
| core clock, top | 960 ps at SS, 0.63 V, 100 C | -732.2 ps of setup at SS after placement and repair (TNS -1,500 ns), hold -36.9 ps at FF, on R29's placed partition abstract; no clock tree or route yet (R28's top on the RTL before: -710.3 ps placed, and a clock tree built once with its repair stopped unfinished, -1,116.6 ps of setup and -315.5 ps of hold at SS before repair). The routed top of R18 (old RTL): -3,276 ps in its partial sign-off | R29, `0ce6cee`; R28; R18 |
| partition size | about 24,000 instances (72,000 allowed) | 81,153 cells, buffers and ties aside, in the size check of R29's partial sign-off (88,592 synthesized on the current RTL); 80,824 in the last finished layout (88,204 synthesized) (**missed**) | R29, `0ce6cee`; R28, `7a46cb4` |
| top's own size | about 19,000 instances (57,000 allowed) | 125,469 cells synthesized on the current RTL, as in R28 (**missed**; 63,430 cells of own logic, buffers and ties aside, in the routed top of R18 on old RTL) | R29, `0ce6cee`; R18 |
| partition outline | about 130 x 175 um at 53%, macros included | 237.6 x 289.44 um (core 233.28 x 285.12 um); cells at 38% of the core after the detailed route (25,667 um2) | R29, `0ce6cee` |
| partition routing | no violation | current RTL: routed with no violation after five passes, sign-off's routing group passes, drc not run; last finished layout: no violation before and after the repair stage, routing and drc groups pass | R29, `0ce6cee`; R28, `7a46cb4` |
| ingress throughput | 8,000 words per 1,000 cycles | 8,000 with minimum frames (`workload`, R29's sign-off bench on the current RTL); with mixed lengths (half of 64 bytes, a quarter of the rest of 1,522) 4,138.7 to 4,606.3 at seeds 1 to 4, with 193 to 213 frames dropped for room and NAKed (**missed**); the `skew` run 4,320.6 to 4,685.8 and the mixed-length pattern 6,302.1 (**missed**; `skew` still fails in sign-off's bench) | R29's sign-off bench, RTL `0ce6cee`, bench at `203afa2`; `+test=mixed` and `+test=skew` at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24 |
| egress throughput | 8,000 words per 1,000 cycles | 8,000 | R29's sign-off bench, RTL `0ce6cee`, bench at `203afa2` |
| degraded throughput | 7,000 each way | 7,000 each way on the current RTL (sign-off's bench); the `degraded` run passed on R28's synthesized and routed netlists (sign-off's gatesim), and no netlist of the current RTL has been simulated | R29's sign-off bench, RTL `0ce6cee`, bench at `203afa2`; R28 |
| release latency | at most 17 cycles | 17 with minimum frames (16 on an idle link; R29's sign-off bench on the current RTL); with mixed lengths at a start rate of 350 over 1,500 frames, 392 to 442 frames over 17 cycles at seeds 1 to 4, the slowest 842 to 1,027 cycles (**missed**) | R29's sign-off bench, RTL `0ce6cee`, bench at `203afa2`; `+test=mixed +start_rate=350 +frames=1500` at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24 |
| SLVT share | at most 25% of instances | 13.6% of the last finished partition's logic cells (`make check-slvt` on its final database: 17,490 of 128,973); not run on R29's layout | R28, `7a46cb4` |
| partition power | | 85.8 mW on the workload run at the typical corner (sign-off's power group on the last finished layout), an estimate since the memories' power is what their Liberty states; not run on R29's layout | R28, `7a46cb4` |
| static IR drop | 3% of 0.70 V at 1.25 x peak, 0.4% in a partition | 0.28% on VDD and 0.36% on VSS in the last finished partition (passes); not run on R29's layout, and the top's drop has not run | R28, `7a46cb4` |
| routing, GDS and sign-off | both levels routed to GDS, `signoff run` in every mode and corner | current RTL: partition routed to GDS with no violation, without its repair stage, with a partial `signoff run` (routing, lvs and equiv pass; open in slack, electrical and size); last finished layout: partition routed to GDS with a complete `signoff run` that **fails** clocks (one clock pin at 69.9 ps against 60 ps at TT) and is open in slack, electrical (4 pins over the 0.32 ns slew limit), size, bench, gatesim, coverage and mutants; the top is placed but not routed | R29, `0ce6cee`; R28, `7a46cb4` |
| reserved M7 tracks | no shape on a reserved M7 track | not run: `make check-m7` has never run on a top GDS, and no top of the current RTL is routed | R29 |

## Using the repository

Tools that the project needs: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3 with pytest, KLayout, rumur (for
`make model`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command: sources and bench of both levels, the partition flow through global placement with its checks, early sign-off of both levels, the floorplan targets, and the reference model's tests |
| `make synth LEVEL=llr_member` | synthesis of one level (`llr_member` or `llr_port`); `scan`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `final` and `views` follow |
| `make eco LEVEL=llr_member` | repair of slew, hold, long clock leaves and (in the first pass) the port registers' clock balance on the extracted wires of the routed level, with setup sizing first, then a new detailed route, `ECO_PASSES` times (1 for the partition); the partition's `final` reads it |
| `make mend LEVEL=llr_member MEND=1` | buffers each hold endpoint still under 3 ps and repairs slew on the extracted wires of the repair stage's result, then routes the touched nets again; `final` reads it where `MEND=1` (not yet the default: its route has not run to its end) |
| `make wire-demand LEVEL=... STAGE_DB=5_global.odb` | the share of routing tracks that a placed level's wires need, over 10 um squares, to judge a placement in seconds |
| `make trial-route LEVEL=...` | a global route of the global placement without repair, to judge a floorplan; a setting given on the command line for a trial (`SPINE_HEIGHT=400.0`) needs a `BUILD` folder of its own, since stages are redone on changed files only |
| `make port` | both levels to GDS, the partition's views first |
| `make signoff` | every level rebuilt to GDS, then `signoff run` on each and every own check, failing at the end (`flow/signoff.sh`; hours, outside CI) |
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
