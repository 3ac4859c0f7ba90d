# Moissanite-LLR

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port: eight 200GbE member links, each with its own retry buffer and
resequence bank in a hardened partition `llr_member`, under a top level
`llr_port` that stamps per-VC sequence numbers on egress and releases frames in
order through an 8 x 8 crossbar on ingress. It is built in ASAP7 for a 960 ps
clock (1.042 GHz), with 56 SRAM macros.

![Partition llr_member after global placement](doc/images/llr_member_global.png)

The picture is partition `llr_member` after global placement (run R26, commit `e3f9668`): the six
`fakeram_256x128` in two columns against the west and east edges (the retry buffer's on the west,
the bank's on the east, pins facing in), the register file against the north edge, member pins on
the south edge and spine pins on the north edge. Colours mark the registers of each unit (red the
resequence bank, olive the retry buffer, cyan the receive lane); other logic is grey. The top after
global placement is in `doc/images/llr_port_global.png` (run R25, on the placed partition's
abstract): the partitions in one row along the south edge, the lane slices' registers in the
northern half of the 400 um spine over their partitions, and the hub's registers in a box 400 um
wide at the spine's centre, with the hub's other logic in a cloud over and around that box.

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
reference model, the protocol models, the flow from synthesis to GDS and the
project's own checks exist. `NUM_VC` is 4. Both levels are well above their
planned size, neither meets 960 ps, and the top does not route.

Run R26 (RTL and flow at commit `e3f9668`, see
`runs/r26_replay_choice_layout.rst`) repaired three
defects of the retry buffer and laid the partition out again from an empty
build folder. A replay now chooses its frames when it starts, so a restarted
replay still sends what the interrupted one had left and never carries an old
`from`; a frame chosen twice is not freed by the ACK of its first copy; and
replayed frames wait at 1536 unacknowledged values, which leaves numbers to
the MARKs. The bench's `defects` run (thirteen scenarios) now passes, with
three new scenarios that fail on the earlier RTL. The partition's last reset
stage moved into the partition, one register for each unit, which removes the
`rst_n` paths that missed at every corner. The new partition reaches global
route at -89.9 ps of setup at SS (-177.4 ps in run R25) with no overflow,
and routes with no violation. Signed off without its repair stage, whose
new setup sizing took the routed -138.3 ps to -71.8 ps but whose detailed
route did not finish in the session, it passes design, structure,
placement, grid, crossings, equiv, macros, lvs, parasitics and corners,
meets setup at TT and FF, and misses setup at SS by 136.2 ps in the window
compare (1,346 endpoints, against 3,700 in run R25), output setup by 70.0 ps,
hold by 5.2 ps at FF on 5 endpoints, slew on 36 pins (which the repair
stage removes), size (80,880 cells) and the `skew` run. Its drc, routing,
clocks, power, ir, gatesim and rtl groups had not finished, so R26 has no
sign-off verdict. Its scan chains shift through, the reset check passes and
10.5% of its cells are SLVT.

Run R25 (commit `2a0a80f`, see `runs/r25_repaired_layout.rst`) is the last
partition taken through a complete `signoff run`, on the RTL before run R26:
it passed lock, design, structure, placement, grid, equiv, crossings, lvs,
parasitics, electrical, corners, macros, power, drc, exceptions, constrained,
sdc, routing, ir (0.29% on VDD and 0.35% on VSS against 0.4%) and clocks, and
its rtl check proved the routed netlist equal to the RTL. It missed slack
(setup -248.8 ps at SS in the window compare, hold -12.0 ps at FF on a scan
input), size (77,380 cells against 72,000) and the bench's `skew` and
`defects` runs, and its record check failed on old figures. Its scan chains
shift through, the reset check passes and 13.5% of its cells are SLVT.

The top has no routed database on the current RTL. Placed on R25's
partition abstract it misses setup by 1,322.7 ps at SS after its clock tree,
led by the hub's own paths, and its first global route (run R26) overflowed
1,743,728 times, nearly all of it in about 200 x 200 um in the middle of the
hub's box on the spine. So the top has no GDS, no `signoff run` and no M7
check, and the hub's placement is the next step for it. Every open item is
listed in `signoff/pending`, and all runs are in `runs/table.rst`.

`.ci/run` passed on a clean clone of commit `88afb36`, with an empty HOME,
in 43 minutes beside the partition's repair stage (10 passed, 0 failed, with
the bench's `skew` run open as listed); the later commits change documents,
pictures and run records only.

The RTL was frozen at commit `f9ca1fc`; a later RTL change needs a reason
from a report, a review finding or a failing test (see "RTL freeze" in
`doc/plan.rst`, which lists each one since).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 960 ps at SS, 0.63 V, 100 C | R26 (current RTL): -214.8 ps after placement, -178.6 ps after the clock tree, -89.9 ps at global route at SS; routed, without the repair stage, sign-off setup -136.2 ps at SS (met at TT and FF), output setup -70.0 ps, hold -5.2 ps at FF on 5 endpoints. R25 (RTL before R26), routed and repaired once: sign-off setup -248.8 ps at SS in the window compare, -71.8 ps at TT and -12.9 ps at FF from `rst_n`, output setup -169.3 ps at SS; hold -9.2 ps at SS and -12.0 ps at FF on 1 and 9 endpoints after one repair pass. After placement -237.8 ps, after the clock tree -266.2 ps, at global route -177.4 ps. R22c (RTL `77734b0`), repaired twice: setup -200.8 ps at SS, hold met at every corner | R26, `e3f9668`; R25, `2a0a80f`; R22c, flow `6500834` |
| core clock, top | 960 ps at SS, 0.63 V, 100 C | R25 (repaired RTL, on the placed partition's abstract): -1,264.4 ps after placement, -1,322.7 ps after the clock tree with hold -306.2 ps at SS, led by the release unit, the stamper and the replay bus (171 groups of failing endpoints), and -3,506.9 ps at its global route (run R26). R23: -1,350.2 ps after placement. The routed top of R18 (old RTL): -3,276 ps in its partial sign-off, flat -4,024.4 ps | R25, `2a0a80f`; R23; R18 |
| partition size | about 24,000 instances (72,000 allowed) | 88,318 cells synthesized on the current RTL (R26); 77,380 cells, buffers and ties aside, in sign-off's size check of the synthesized netlist of R25 (84,476 cells in all); 76,014 in R22c | R26; R25; R22c |
| top's own size | about 19,000 instances (57,000 allowed) | 125,113 cells synthesized on the repaired RTL (125,322 at `25c26f1` in the same synthesis; 126,242 in run R23, 48,438 of them flip-flops; 112,263 at `77734b0`, 101,039 at `7a06f9d`, 70,127 before) | R24; R23, `45a01b0` with commit `df63359` |
| partition outline | about 130 x 175 um at 53%, macros included | 237.6 x 289.44 um (core 233.28 x 285.12 um), 4.32 um taller than in R25 for the larger netlist; cells at 38% of the core at global route | R26, `e3f9668` |
| partition routing | no violation | none in the router's report (R26, seven passes); sign-off's lvs passes on R26, and its routing, drc and lvs checks passed on R25 after one repair pass | R26, `e3f9668`; R25, `2a0a80f` |
| ingress throughput | 8,000 words per 1,000 cycles | 8,000 with minimum frames (`workload`, in R26's sign-off bench); with mixed lengths (half of 64 bytes, a quarter of the rest of 1,522) 4,138.7 to 4,606.3 at seeds 1 to 4, with 193 to 213 frames dropped for room and NAKed (**missed**); the `skew` run 4,320.6 to 4,685.8 and the mixed-length pattern 6,302.1 (**missed**) | bench at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24, `+test=mixed`, `+test=skew` |
| egress throughput | 8,000 words per 1,000 cycles | 8,000 | bench in R26's partition sign-off, `e3f9668` |
| degraded throughput | 7,000 each way | 7,000 each way on the RTL (R26's sign-off bench); the `degraded` run passed on R25's synthesized and routed netlists, and R26's gate-level runs did not finish | bench in R26's sign-off, `e3f9668`; gatesim in R25's, `2a0a80f` |
| release latency | at most 17 cycles | 17 with minimum frames (16 on an idle link; 17 in R26's sign-off bench); with mixed lengths at a start rate of 350 over 1,500 frames, 392 to 442 frames over 17 cycles at seeds 1 to 4, the slowest 842 to 1,027 cycles (**missed**) | bench at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24, `+test=mixed +start_rate=350 +frames=1500` |
| SLVT share | at most 25% of instances | 10.5% of the routed partition before its repair stage (`make check-slvt`: 9,250 of 88,311 logic cells); 13.5% in R25 after one repair pass | R26, `e3f9668`; R25 |
| partition power | | 86.7 mW on the workload run at the typical corner (R25's sign-off, RTL before R26; R26's power check did not finish); R22c: 84.0 mW on the workload run at the typical corner (82.4 mW in R18), an estimate since the memories' power is what their Liberty states | R25, `2a0a80f`; R22c, flow `6500834` |
| static IR drop | 3% of 0.70 V at 1.25 x peak, 0.4% in a partition | 0.29% on VDD and 0.35% on VSS in R25's partition with the north band's M6 pair (passes; R26's ir check did not finish); the top's drop has not run | R25, `2a0a80f` |
| routing, GDS and sign-off | both levels routed to GDS, `signoff run` in every mode and corner | partition R26 (current RTL) routed with no violation and streamed to GDS without its repair stage; its `signoff run` did not finish (the groups that did are in the status above); R25 (earlier RTL) routed to GDS with views and went through a complete `signoff run` (misses slack, size and the skew and defects runs; its rtl check passes); the top of R25 overflowed 1,743,728 times at global route (run R26) and has no GDS; the top of R18 (old RTL) routed to 378 violations, with GDS, a partial `signoff run` and flat timing | R25, `2a0a80f`; R18 |
| reserved M7 tracks | no shape on a reserved M7 track | not run: `make check-m7` has never run on a top GDS, and the top of R25 (repaired RTL) overflowed at global route and was not routed in detail | R26 |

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
