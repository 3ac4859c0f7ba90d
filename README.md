# Moissanite-LLR

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port: eight 200GbE member links, each with its own retry buffer and
resequence bank in a hardened partition `llr_member`, under a top level
`llr_port` that stamps per-VC sequence numbers on egress and releases frames in
order through an 8 x 8 crossbar on ingress. It is built in ASAP7 for a 960 ps
clock (1.042 GHz), with 56 SRAM macros.

![Partition llr_member after global placement](doc/images/llr_member_global.png)

The picture is partition `llr_member` after global placement (run R25, commit `2a0a80f`): the six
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
planned size, and neither meets 960 ps.

Run R25 (commit `2a0a80f`, see `runs/r25_repaired_layout.rst`) laid out
both levels on the repaired RTL from an empty build folder. The partition
routed with no violation and went through one pass of the repair stage (the
second pass was stopped for time), to GDS and views: the flow's final report
gives setup -248.8 ps at SS in the window compare and hold -12.0 ps on 9
endpoints. Its `signoff run` (12 jobs)
passed lock, design, structure, placement, grid, equiv, crossings, lvs,
parasitics, electrical, corners, macros, power, drc, exceptions,
constrained, sdc, routing and ir (0.29% on VDD and 0.35% on VSS against
0.4%, with the north band's new M6 pair) and clocks (port skew within its
limit), and misses slack
(setup -248.8 ps at SS; hold -9.2 ps at SS and -12.0 ps at FF, with the
second repair pass, which repairs hold, not run), size (77,380 cells) and the `skew` and
`defects` runs, which fail on both netlists as on the RTL. Its rtl check
proved the routed netlist equal to the RTL (5,228 s). The verdict is
SIGNOFF FAIL: beyond the open items, clocks failed only because its pending
row had nothing left to cover (the row is now removed), and record because
`runs/signoff.csv` still holds runs R13 and R15's figures (listed as open).
Its scan chains shift through, the reset check passes and 13.5% of its
cells are SLVT. The top, placed on the partition's abstract, misses setup by 1,264.4 ps
after placement and 1,322.7 ps after its clock tree (hold -306.2 ps at SS),
led by the hub's own paths; it was not routed, so it has no GDS, no
`signoff run` and no M7 check on the repaired RTL.

Run R24 (see `runs/r24_defect_repairs.rst`) repaired ten defects of the RTL
that a new bench run, `defects`, exposes at the ports: a retry buffer that
took 66 frames, a failover that stopped for good behind a carrier's replays,
bus frames sent after their member had cut them, an APB reset that repeated
the last access, R in SYNCs after the port's phase, a VC out of range NAKed
for good, NAKs sent twice, SYNCs too far apart, a DATA frame dropped right
behind the SYNC that took the member UP, and replays that took the `mseq` span
past half the space. On the repaired RTL nine of the ten scenarios pass, and every other run passes as before but `skew`. The tenth, `span_limit`, fails: while every MARK is lost the member now holds its replays at 2047 unacknowledged values, and when MARKs get through it can number no MARK until its replay timer gives up (review F5). It also put scan chain 36's ports on
`pclk` in both SDC modes, added the M6 pair that the partition grid lacked in
the core's north band, made `make signoff` judge both levels and every own
check, and measured the mixed-length figures over four seeds. The repaired
partition synthesizes to 84,476 cells.

Run R23 (see `runs/r23_second_repair_and_top_paths.rst`) repaired R22's
routed partition a second time (trial R22c, flow `6500834`, RTL `77734b0`):
hold now passes at every corner and electrical passes, and a complete
`signoff run` passed 22 groups (drc, lvs, routing, equiv, grid, ir, power and
crossings among them) and fails slack (setup -200.8 ps at SS in the window
compare, output setup -115.4 ps), clocks (3 output registers 71.2 ps off the
port registers' mean, behind the stage's new clock-leaf repeater), size
(76,014 cells) and the `skew` run. With the leaf's driver copied instead (trial R22d, commit `9eb5135`), port skew passes and one clock pin is 63.1 ps at TT against 60 ps; only its slack, clocks and electrical checks have run. R23 also merged RTL for the top's replay
bus, crossbar select, resets and register reads and for the bank's window
compare (commit `45a01b0`, bench unchanged); the top synthesizes to 126,242
cells. The new partition placed at -183.7 ps but reached -221.5 ps at global
route and was not routed, so the routed partition is still on RTL
`77734b0`, and a sign-off of it from this commit fails its equivalence with
the RTL. Placed on R22c's views, the top of R23 misses setup by 1,350.2 ps at SS, against 614.5 ps in R22: paths inside the hub whose RTL did not change are 700 ps worse, with its logic spread further apart, so it goes no further.

Run R22 (RTL `77734b0`, see `runs/r22_rtl_and_routed_repair.rst`)
rebuilt both levels on shorter paths in the RTL: the bank's macro writes from
a write stage and copies of its selects, the top's status, frees and release
hold registered at both ends of the die, and the release unit's SYNC inputs
registered and its loop made shallower. The bench passes as before but for
`skew`, with a release latency of 17 cycles, the limit, and the top's
synthesis grows to 112,263 cells. The partition routes with no violation,
and after the new repair stage on its extracted wires (`make eco`) sign-off's
slack, clocks and electrical checks give setup -193.1 ps at SS (-301.7 ps in
R18), hold -18.0 ps on 3 endpoints, port skew within its limit, 5 clock pins
over the clock slew limit at TT and one slew miss (99 in R18); its other
sign-off groups have not run. Placed on run R18's routed partition views, the
top misses setup by 614.5 ps at SS (1,178.4 ps in run R20), led by the
partitions' masks into the release unit and the release loop, and after its
clock tree by 1,453.8 ps (757.2 ps in the clock group) with hold at
-281.7 ps; its register tree spreads about 400 ps over the spine.

Run R18 (commit `140fc3d` for the partition, `a9c3ad0` for the top's clock
tree and later stages) rebuilt both levels on an empty build folder. The
partition routed clean after eight passes. Its `signoff run` (commit
`371d1a3`) passed 18 groups, drc, lvs, routing, grid, power and the static
drop (0.39929% against 0.4%) among them, failed clocks (port skew 54.7 ps
against 48 ps) and misses slack (setup -301.7 ps and hold -15.6 ps at SS),
electrical (99 slew misses), size (74,943 cells) and the `skew` run; its
scan chains shift through and 17.4% of its cells are SLVT. Flat timing of
R18's routed levels gives setup -4,024.4 ps at SS and hold -255.7 ps at FF,
and the top's 37 scan chains shift through. The top's hold repair had
chained buffers on the member lanes in the channels between partitions, and
its global route overflowed 126,555 times; with the lane nets held as wires
it overflowed 1,472 times. Its detailed route ended with 378 violations after
thirteen passes (80,852 after the first), most of them on M2, which carries
42% of the wire while M5 to M7 carry 11%. A partial `signoff run`
of the routed top passed lock, structure, crossings, equiv, rtl,
placement, corners and parasitics, and failed slack (setup -3,276 ps at SS
on 19,434 of 50,355 endpoints, hold -258.6 ps on 5,253) and electrical
(3,155 slew misses at SS); its size is open (63,430 cells), and its clocks,
sdc, constrained, exceptions, grid, routing, drc, lvs, power, drop and
function checks have not run to a verdict (a run of the first four spent
2 hours 34 minutes in the functional mode's constraint audit at SS and was
stopped in the shift mode's). The top's setup
misses are 117 groups of single-cycle paths across the die that miss by
more than 500 ps (see `runs/r18_lane_nets_held.rst`). The clock tree is
balanced across the levels (the partitions' registers at 2,020 to 2,175 ps at
SS, the top's at a median of 2,108 ps), but about 2.1 ns deep.

The partition routes clean and has been through sign-off. Run R17 (commit `4617343`, RTL as at `55aa3c1`, flow `f1a92e6`) rebuilt it from an empty build folder on the fixed RTL: it routed with no violation after five passes, and its `signoff run` passed lock, structure, placement, design, grid, crossings, lvs, equiv, parasitics, corners, macros, power, exceptions, clocks, constrained, sdc, routing and drc, and its rtl and gatesim checks found the routed netlist equal to the RTL and passing the `banks` run; it misses slack (setup -289.9 ps at SS in the window compare, hold -10.8 ps at SS on 12 inputs), electrical (112 slew misses), size (74,943 cells), the static drop (0.40014% on VDD against 0.4%) and the `skew` run (see `runs/r17_full_rebuild.rst`). The top of run R17 reached its clock tree on the placed partition's abstract (setup -2,969.8 ps, hold -288.2 ps at SS); its global route was stopped by the out-of-memory killer beside the partition's sign-off. The older runs follow. Run R15 (flow
`dffff5a`, partition RTL as at `f1d92a8`) cut the rows in the gaps between
stacked RAMs, gave the register file a denser grid of its own and aimed
slew repair at global route 20% below the limit. It routed with no violation
after six passes. Its `signoff run` passed drc, lvs, routing, equiv,
clocks, crossings, structure, grid, macros, corners, power and the static
drop (0.30% on VDD and 0.31% on VSS against 0.4%, where R14 had 1.36%),
and its routed netlist passes every bench run in gate-level simulation but
`skew` and `banks`, which fail there exactly as on the RTL. It fails slack (-234.3 ps of setup at SS, the window compare,
and hold misses of 1.3 to 5.8 ps on three endpoints), electrical (92 slew
misses at SS where R14 had 1,837, and two scan outputs without a port
buffer) and size (75,808 cells against 72,000). Its rtl check proved the
routed netlist equal to the RTL with `scan_en` at 0. The project's own
checks on R15's routed partition passed: the scan shift through all four
chains, the four-state reset check (15 of 15 control outputs known) and the
SLVT share (17.3%). Since then the bank fix of review F17 changed the
partition's RTL, so R15's netlist no longer matches it. Run R16 rebuilt the
partition on the fixed RTL, with a buffer on each scan output, through
global route (setup -226.7 ps at SS, no overflow); its detailed route was
stopped to leave the machine's memory to the top.

The top has not been routed in detail. Its partitions are 237.6 um wide
against 130 um planned, so the die is 1,999.7 um wide and the far partitions
stand about 1,000 um from the hub, which single-cycle paths must cross:
placed on R15's routed views, the top misses setup by 3,132.4 ps, and by
2,964.4 ps after its clock tree (run R16). Run R15's global route had
overflowed 201,871 times around the hub and the middle partitions' spine
pins (review F13). Run R16 made the spine 400 um tall, lifted the hub's
anchor box 80 um off the partitions and kept the 30 um under it free of
cells during global placement, so that the outer partitions' wires rise
before they turn to the hub; the global route of the clock tree then
overflowed 1,571 times. Its slew repair on those routes ran for an hour
without an end, since each repeater rescanned every gcell of the die, so
the top now repairs slew on placement parasitics ahead of its global route,
which then overflowed 1,893 times (setup -3,494.6 ps and hold -328.3 ps at
SS on the routes' parasitics). Detailed routing of that database was
stopped halfway through its first pass (42,162 violations at 50% of the
die, 30.3 GB), so the top has no routed database, GDS or `signoff run` yet.

The bench found that the release unit deferred the starts beyond its four
slots by VC priority, which let a bank fall behind for good at line rate:
the `degraded` and `workload` runs failed at other seeds, and the routed
netlist failed `degraded` at the usual seed (review F14). Commit `43bfc33`
ranks those starts by bank, and both runs pass at twelve seeds. Each bench
process now draws from a random generator of its own, so that a seed repeats
a run on any build (review F18); with that, the `banks` run failed at its
own seed (review F17). A bank kept the page being written after its frames
had left, which cost a long frame of room; a frame now starts a page of its
own there, and `banks` passes at twelve seeds. Two of the sixteen bench items
fail (`skew`, review F6, and the `defects` run at its `span_limit` scenario,
review F5), which also keeps coverage and mutants from running. Every open item is listed in
`signoff/pending`, and the runs are in `runs/table.rst`. `.ci/run` passed on a clean clone of commit `59e916d`, with an empty HOME,
in 57 minutes beside the partition's sign-off run (10 passed, 0 failed, with the bench's `skew` and `defects` runs open as listed); the later commits change documents and pending rows only.

The RTL was frozen at commit `f9ca1fc`; a later RTL change needs a reason
from a report, a review finding or a failing test (see "RTL freeze" in
`doc/plan.rst`, which lists each one since).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 960 ps at SS, 0.63 V, 100 C | R25 (repaired RTL), routed and repaired once: sign-off setup -248.8 ps at SS in the window compare, -71.8 ps at TT and -12.9 ps at FF from `rst_n`, output setup -169.3 ps at SS; hold -9.2 ps at SS and -12.0 ps at FF on 1 and 9 endpoints after one repair pass. After placement -237.8 ps, after the clock tree -266.2 ps, at global route -177.4 ps. R22c (RTL `77734b0`), repaired twice: setup -200.8 ps at SS, hold met at every corner | R25, `2a0a80f`; R22c, flow `6500834` |
| core clock, top | 960 ps at SS, 0.63 V, 100 C | R25 (repaired RTL, on the placed partition's abstract): -1,264.4 ps after placement, -1,322.7 ps after the clock tree with hold -306.2 ps at SS, led by the release unit, the stamper and the replay bus (171 groups of failing endpoints). R23: -1,350.2 ps after placement. The routed top of R18 (old RTL): -3,276 ps in its partial sign-off, flat -4,024.4 ps | R25, `2a0a80f`; R23; R18 |
| partition size | about 24,000 instances (72,000 allowed) | 77,380 cells, buffers and ties aside, in sign-off's size check of the synthesized netlist (84,476 cells in all) on the repaired RTL; 76,014 in R22c | R25; R22c |
| top's own size | about 19,000 instances (57,000 allowed) | 125,113 cells synthesized on the repaired RTL (125,322 at `25c26f1` in the same synthesis; 126,242 in run R23, 48,438 of them flip-flops; 112,263 at `77734b0`, 101,039 at `7a06f9d`, 70,127 before) | R24; R23, `45a01b0` with commit `df63359` |
| partition outline | about 130 x 175 um at 53%, macros included | 237.6 x 285.12 um (core 233.28 x 280.8 um), cells at 39% of the core routed (flow's final report) | R25, `2a0a80f` |
| partition routing | no violation | none in the router's report after the route and after one pass of the repair stage; sign-off's routing, drc and lvs checks pass | R25, `2a0a80f`; R22c |
| ingress throughput | 8,000 words per 1,000 cycles | 8,000 with minimum frames (`workload`, and in R25's sign-off bench); with mixed lengths (half of 64 bytes, a quarter of the rest of 1,522) 4,138.7 to 4,606.3 at seeds 1 to 4, with 193 to 213 frames dropped for room and NAKed (**missed**); the `skew` run 4,320.6 to 4,685.8 and the mixed-length pattern 6,302.1 (**missed**) | bench at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24, `+test=mixed`, `+test=skew` |
| egress throughput | 8,000 words per 1,000 cycles | 8,000 | bench in R25's partition sign-off, `2a0a80f` (repaired RTL) |
| degraded throughput | 7,000 each way | 7,000 each way on the RTL; the `degraded` run passes on R25's synthesized and routed netlists (gate-level simulation in its sign-off) | bench and gatesim in R25's partition sign-off, `2a0a80f` |
| release latency | at most 17 cycles | 17 with minimum frames (16 on an idle link; 17 in R25's sign-off bench); with mixed lengths at a start rate of 350 over 1,500 frames, 392 to 442 frames over 17 cycles at seeds 1 to 4, the slowest 842 to 1,027 cycles (**missed**) | bench at `d383eb1` (RTL as at `df63359`), the same on the repaired RTL of R24, `+test=mixed +start_rate=350 +frames=1500` |
| SLVT share | at most 25% of instances | 13.5% of the routed partition (`make check-slvt`: 14,611 of 108,480 logic cells) | R25, `2a0a80f` |
| partition power | | 86.7 mW on the workload run at the typical corner (R25's sign-off); R22c: 84.0 mW on the workload run at the typical corner (82.4 mW in R18), an estimate since the memories' power is what their Liberty states | R25, `2a0a80f`; R22c, flow `6500834` |
| static IR drop | 3% of 0.70 V at 1.25 x peak, 0.4% in a partition | 0.29% on VDD and 0.35% on VSS in the partition with the north band's M6 pair (passes); the top's drop has not run | R25, `2a0a80f` |
| routing, GDS and sign-off | both levels routed to GDS, `signoff run` in every mode and corner | partition R25 (repaired RTL) routed to GDS with views per corner and through a `signoff run` (misses slack, size and the skew and defects runs; its rtl check passes); the top of R25 reached its clock tree and has no GDS; the top of R18 (old RTL) routed to 378 violations, with GDS, a partial `signoff run` and flat timing | R25, `2a0a80f`; R18 |
| reserved M7 tracks | no shape on a reserved M7 track | not run: `make check-m7` has never run on a top GDS, and the top of R25 (repaired RTL) was not routed | R25 |

## Using the repository

Tools that the project needs: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3 with pytest, KLayout, rumur (for
`make model`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command: sources and bench of both levels, the partition flow through global placement with its checks, early sign-off of both levels, the floorplan targets, and the reference model's tests |
| `make synth LEVEL=llr_member` | synthesis of one level (`llr_member` or `llr_port`); `scan`, `floorplan`, `pdn`, `global`, `place`, `cts`, `groute`, `route`, `final` and `views` follow |
| `make eco LEVEL=llr_member` | repair of slew, hold, long clock leaves and (in the first pass) the port registers' clock balance on the extracted wires of the routed level, then a new detailed route, `ECO_PASSES` times (2 for the partition); the partition's `final` reads it |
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
