# Moissanite-LLR

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port: eight 200GbE member links, each with its own retry buffer and
resequence bank in a hardened partition `llr_member`, under a top level
`llr_port` that stamps per-VC sequence numbers on egress and releases frames in
order through an 8 x 8 crossbar on ingress. It is built in ASAP7 for a 960 ps
clock (1.042 GHz), with 56 SRAM macros.

![Partition llr_member after global placement](doc/images/llr_member_global.png)

The picture is partition `llr_member` after global placement (run R27, commit `1433f4f`): the six
`fakeram_256x128` in two columns against the west and east edges (the retry buffer's on the west,
the bank's on the east, pins facing in), the register file against the north edge, member pins on
the south edge and spine pins on the north edge. Colours mark the registers of each unit (red the
resequence bank, olive the retry buffer, cyan the receive lane); other logic is grey. The top after
global placement is in `doc/images/llr_port_global.png` (run R27, commit `537fe3d`, on R26's
placed partition abstract): the partitions in one row along the south edge with no cell in the
channels beside them, the lane slices' registers in the northern half of the 400 um spine over
their partitions, and the hub's registers in a box 400 um wide at the spine's centre, with the
hub's other logic spread along the box's lower and upper edges.

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
reference model, the protocol models, the flow from synthesis to GDS and the
project's own checks exist. `NUM_VC` is 4. Both levels are well above their
planned size, neither meets 960 ps, and the top has not been routed in
detail on the current RTL.

Run R27 (RTL and flow at commit `1433f4f`, see
`runs/r27_mark_hold_and_hub_spread.rst`) holds a bus frame behind a due
MARK in the transmit lane, as new frames are held. Without that, a carrier
that had the far end's NAK sent the missing frame ahead of the NAK's MARK,
the far end dropped it under its loss, and the failover of the `defects`
run at seed 10 never ended. The `defects` run now passes at seeds 10 and 12
(sign-off's bench runs seed 10), and fails only its `bad_vc` scenario at seeds 4
and 16 of 1 to 17. R27 laid the partition out again from an empty build
folder: -197.9 ps of setup at SS after placement, -177.5 ps after the clock
tree and -120.0 ps at global route, with no overflow. Its
detailed route ended with no violation. Its repair stage and sign-off have
not run yet.

R27 also spread the top's hub. Run R25's top global placement had stopped
early with the hub's logic in clusters whose wires need 4.8 times the
routing tracks of a 10 um square (`make wire-demand`), where its global
route overflowed 1,743,728 times. Padded by 4 sites a side and run on to 5%
overflow, the placement needs at most 0.99 times, and its trial global
route ended with 1,622 overflows, 1,260 of them wires from cells in the
channels beside the middle partitions, across the partitions' blocked
layers. The floorplan now keeps cells out of those channels.
With the channels kept free, the global placement puts no cell beside the
partitions and needs at most 1.0 times the tracks; its trial route has not
run yet. Placed and repaired with the hub spread (channels still open), the
top misses setup at SS by 724.7 ps after placement, against 1,264.4 ps in
R25, and its wires need at most 1.06 times the tracks.

Run R26's partition (RTL before the MARK hold, commit `e3f9668`) was taken
through its repair stage, which routed with no violation. Sign-off of its
timing, electrical, routing and drc groups reads setup -95.1 ps at SS (from
-136.2 ps without the stage, 938 endpoints), output setup -32.6 ps, hold
-25.2 ps at FF on an output register's scan input (3 endpoints), 8 slew
misses (from 36), and passes routing and drc. The new `make mend` stage
buffers such hold endpoints and repairs slew on the routed wires. On R26 it
reached hold +3.1 ps and no slew miss in its own timing; its incremental
route has not run to its end yet.

Run R25 (commit `2a0a80f`, see `runs/r25_repaired_layout.rst`) is the last
partition taken through a complete `signoff run`, on older RTL: it passed
every group but slack, size, bench (`skew`, `defects`) and record. No level
of the current RTL has a complete `signoff run`, and the top has no GDS or
M7 check. Every open item is listed in `signoff/pending`, and all runs are
in `runs/table.rst`.

`.ci/run` passed on a clean clone of commit `07edd32`, with an empty HOME,
in 60 minutes (10 passed, 0 failed, with the bench's `skew` run open as
listed); the later commits change this README only.

The RTL was frozen at commit `f9ca1fc`; a later RTL change needs a reason
from a report, a review finding or a failing test (see "RTL freeze" in
`doc/plan.rst`, which lists each one since).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 960 ps at SS, 0.63 V, 100 C | R27 (current RTL): -197.9 ps after placement, -177.5 ps after the clock tree, -120.0 ps at global route at SS; not yet signed off. R26 (RTL before the MARK hold), routed with its repair stage: sign-off setup -95.1 ps at SS (-136.2 ps without the stage), output setup -32.6 ps, hold -25.2 ps at FF on 3 endpoints (an output register's scan input); setup met at TT and FF without the stage. R25 (earlier RTL), routed and repaired once: sign-off setup -248.8 ps at SS | R27, `1433f4f`; R26, `e3f9668`; R25, `2a0a80f` |
| core clock, top | 960 ps at SS, 0.63 V, 100 C | R25 (repaired RTL, on the placed partition's abstract): -1,264.4 ps after placement, -1,322.7 ps after the clock tree with hold -306.2 ps at SS, led by the release unit, the stamper and the replay bus, and -3,506.9 ps at its global route (run R26). R27 (hub spread, channels still open, on R26's placed partition abstract): -724.7 ps after placement at SS, TNS -1,547 ns against -4,564 ns in R25. The routed top of R18 (old RTL): -3,276 ps in its partial sign-off, flat -4,024.4 ps | R25, `2a0a80f`; R27; R18 |
| partition size | about 24,000 instances (72,000 allowed) | 88,429 cells synthesized on the current RTL (R27); 80,880 cells, buffers and ties aside, in sign-off's size check of R26's synthesized netlist (88,318 cells in all); 77,380 in R25 | R27; R26; R25 |
| top's own size | about 19,000 instances (57,000 allowed) | 125,469 cells synthesized on the current RTL (R27; 125,113 on the repaired RTL of R24, 126,242 in run R23 with 48,438 flip-flops, 112,263 at `77734b0`, 101,039 at `7a06f9d`, 70,127 before) | R27, `d5e4d1e`; R24; R23 |
| partition outline | about 130 x 175 um at 53%, macros included | 237.6 x 289.44 um (core 233.28 x 285.12 um); cells at 38% of the core after the detailed route (25,516 um2) | R27, `1433f4f` |
| partition routing | no violation | R26's repair stage routed with no violation, and sign-off's routing and drc checks pass on it; R27 (current RTL) routed with no violation in the router's report | R26, `e3f9668`; R27, `1433f4f` |
| ingress throughput | 8,000 words per 1,000 cycles | 8,000 with minimum frames (`workload`, sign-off's bench on the current RTL in a clean-clone CI run); with mixed lengths (half of 64 bytes, a quarter of the rest of 1,522) 4,138.7 to 4,606.3 at seeds 1 to 4, with 193 to 213 frames dropped for room and NAKed (**missed**); the `skew` run 4,320.6 to 4,685.8 and the mixed-length pattern 6,302.1 (**missed**; `skew` still fails in sign-off's bench) | bench of `387caf8`; `+test=mixed` and `+test=skew` at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24 |
| egress throughput | 8,000 words per 1,000 cycles | 8,000 | sign-off's bench of `387caf8` |
| degraded throughput | 7,000 each way | 7,000 each way on the RTL (sign-off's bench); the `degraded` run passed on R25's synthesized and routed netlists; no gate-level run of the current RTL | sign-off's bench of `387caf8`; gatesim in R25's, `2a0a80f` |
| release latency | at most 17 cycles | 17 with minimum frames (16 on an idle link; sign-off's bench); with mixed lengths at a start rate of 350 over 1,500 frames, 392 to 442 frames over 17 cycles at seeds 1 to 4, the slowest 842 to 1,027 cycles (**missed**) | sign-off's bench of `387caf8`; `+test=mixed +start_rate=350 +frames=1500` at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24 |
| SLVT share | at most 25% of instances | 15.5% of R27's routed partition before its repair stage (`make check-slvt` on the database: 16,539 of 106,710 logic cells) and 10.4% of its synthesized netlist; 13.0% of R26's partition after its repair stage (16,941 of 129,952) | R27, `1433f4f`; R26, `e3f9668` |
| partition power | | 86.7 mW on the workload run at the typical corner (R25's sign-off, RTL before R26; R26's power check did not finish); R22c: 84.0 mW on the workload run at the typical corner (82.4 mW in R18), an estimate since the memories' power is what their Liberty states | R25, `2a0a80f`; R22c, flow `6500834` |
| static IR drop | 3% of 0.70 V at 1.25 x peak, 0.4% in a partition | 0.29% on VDD and 0.35% on VSS in R25's partition with the north band's M6 pair (passes; R26's ir check did not finish); the top's drop has not run | R25, `2a0a80f` |
| routing, GDS and sign-off | both levels routed to GDS, `signoff run` in every mode and corner | partition R26 (RTL before the MARK hold) routed with its repair stage to GDS, signed off in its slack, electrical, routing and drc groups only; R25 (earlier RTL) went through a complete `signoff run`; no top of the current RTL is routed: R25's top overflowed 1,743,728 times at global route, and R27's spread hub gave 1,622 trial overflows before the channels were kept free; the top of R18 (old RTL) routed to 378 violations | R26; R25, `2a0a80f`; R27; R18 |
| reserved M7 tracks | no shape on a reserved M7 track | not run: `make check-m7` has never run on a top GDS, and no top of the current RTL has been routed in detail | R27 |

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
