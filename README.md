# Moissanite-LLR

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port: eight 200GbE member links, each with its own retry buffer and
resequence bank in a hardened partition `llr_member`, under a top level
`llr_port` that stamps per-VC sequence numbers on egress and releases frames in
order through an 8 x 8 crossbar on ingress. It is built in ASAP7 for a 960 ps
clock (1.042 GHz), with 56 SRAM macros.

![Partition llr_member after global placement](doc/images/llr_member_global.png)

The picture is partition `llr_member` after global placement (run R12, whose placement run R13
repeats exactly, RTL `83aa27f`): the six `fakeram_256x128` in two columns against the west and east
edges (the retry buffer's on the west, the bank's on the east, pins facing in), the register file
against the north edge, member pins on the south edge and spine pins on the north edge. Colours mark
the registers of each unit (red the resequence bank, olive the retry buffer, cyan the receive lane);
other logic is grey. The top after global placement is in `doc/images/llr_port_global.png` (run
R13, RTL `83aa27f`, flow `0a2bab7`): the partitions in one row along the south edge, the lane
slices' registers in the northern half of the spine over their partitions, and the hub's registers
in a box 400 um wide at the spine's centre.

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
reference model, the protocol models, the flow from synthesis to GDS and the
project's own checks exist. `NUM_VC` is 4. Both levels are well above their
planned size, and neither meets 960 ps.

The partition routes clean. In run R13 (commit `0a2bab7`, RTL `83aa27f`) it
was built from synthesis to GDS and views, with half of M2 held back at
global route, and detailed routing ended with no violation after eight
passes in 42 minutes. Its `signoff run` passed 17 checks, among them drc,
lvs, routing, equiv, structure, grid, crossings, power and corners. It
failed slack (-339.4 ps setup at SS, the bank's read select to
`rdat_data`), electrical (2,401 slew misses at SS), clocks (port skew and one
clock slew), ir (1.10% against 0.4%), gatesim (the `degraded` run on the
routed netlist) and rtl, whose reader could not map five arrays of the RTL,
and its cell count is 75,066 against 72,000. The RTL has since had the
read select copied and those arrays packed (run R14, below). A repair stage
on the routed database and a denser grid were tried on R13's databases and
are not in the flow yet (see run R13). The project's own checks on the
routed partition passed: the scan shift through all four chains, the four-state reset check (15 of 15
control outputs known) and the SLVT share (18.4%).

Run R14 rebuilt the partition at commit `f1d92a8`, with the bank's read
select in eight copies and the packed arrays. It routed clean after six
passes, and the flow's report after extraction gives -285.4 ps of setup at
SS (the grant match, `u_bank.gnt_hot_q` to `u_bank.match_q`) where R13's
gave -339.4 ps. Its `signoff run` passed every clock check and the checks that
R13 passed, with 1,837 slew misses at SS instead of 2,401, and still fails
slack, electrical, ir (1.36%), size (75,808 cells) and the `degraded` run on
the routed netlist, exactly as R13's netlist did.
Its rtl check, which compares the routed netlist with the RTL and could
not read the RTL in R13, was still running when these figures were taken.

The top has not been routed. Its partitions are 237.6 um wide against 130
um planned, so the die is 1,999.7 um wide and the far partitions stand about
1,000 um from the hub, which single-cycle paths must cross: placed, the top
misses setup by 2,298.7 ps (run R13). With the hub's registers anchored at
the spine's centre, the global route of its placement fell from 179,960 to
23,098 overflows (run R12). One of the eleven bench runs fails (member skew
with mixed frame lengths at line rate, review F6), whose fix needs a second
read stream per partition; it also keeps coverage and mutants from running.
Every open item is listed in `signoff/pending`, and the runs are in
`runs/table.rst`.

The RTL was frozen at commit `f9ca1fc`; a later RTL change needs a reason
from a report, a review finding or a failing test (see "RTL freeze" in
`doc/plan.rst`, which lists each one since).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 960 ps at SS, 0.63 V, 100 C | routed: setup -285.4 ps at SS (3,768 of 35,384 endpoints), hold -4.7 ps at FF on 12 endpoints; -295.6 ps after placement, -243.6 ps after the clock tree, -222.8 ps at global route | R14, `f1d92a8` |
| core clock, top | 960 ps at SS, 0.63 V, 100 C | -2,298.7 ps after placement (replay bus to the egress slices' `bus_grant`), -2,078.5 ps after the clock tree | R13, `0a2bab7` |
| partition size | about 24,000 instances (72,000 allowed) | 75,808 cells in the routed partition, buffers and ties aside; 82,424 synthesized | R14, `f1d92a8` |
| top's own size | about 19,000 instances (57,000 allowed) | 69,074 cells | synthesis at `80539d6` and `0a2bab7` |
| partition outline | about 130 x 175 um at 53%, macros included | 237.6 x 278.64 um, 36% after placement, 38% routed | R14, `f1d92a8` |
| partition routing | no violation | none after six passes; drc, lvs and routing checks pass | R14, `f1d92a8` |
| ingress throughput | 8,000 words per 1,000 cycles | 8,000 | bench at `f1d92a8` |
| egress throughput | 8,000 words per 1,000 cycles | 8,000 | bench at `f1d92a8` |
| degraded throughput | 7,000 each way | 7,000 each way on the RTL; 5,012.6 ingress on the routed partition's netlist | bench and R14 at `f1d92a8` |
| release latency | at most 17 cycles | 17 (15 on an idle link) | bench at `f1d92a8` |
| SLVT share | at most 25% of instances | 16.2% of the routed partition | R14, `f1d92a8` |
| partition power | | 82.3 mW on the workload run at the typical corner (40.6 mW in the macros, 14.7 mW in the clock) | R13, `0a2bab7` |
| static IR drop | 3% of 0.70 V at 1.25 x peak, 0.4% in a partition | 1.36% in the partition (1.10% in R13); the top is not routed | R14, `f1d92a8` |
| routing, GDS and sign-off | both levels routed to GDS, `signoff run` in every mode and corner | partition routed to GDS with views; `signoff run` complete on R13 (FAIL: slack, electrical, clocks, ir, gatesim, rtl) and on R14 but for its rtl check; the top not routed | R13, R14 |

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
