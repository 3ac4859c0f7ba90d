# Moissanite-LLR

Moissanite-LLR is the link-level retry and resequencing block of one 1.6 Tb/s
bonded port: eight 200GbE member links, each with its own retry buffer and
resequence bank in a hardened partition `llr_member`, under a top level
`llr_port` that stamps per-VC sequence numbers on egress and releases frames in
order through an 8 x 8 crossbar on ingress. It is built in ASAP7 for a 960 ps
clock (1.042 GHz), with 56 SRAM macros.

![Partition llr_member after global placement](doc/images/llr_member_global.png)

The picture is partition `llr_member` after global placement (run R09, RTL commit `f9ca1fc`): the six
`fakeram_256x128` in three facing pairs across the middle, the register file in the north band,
member pins on the south edge and spine pins on the north edge. Colours mark the registers of each
unit (red the resequence bank, olive the retry buffer, cyan the receive lane); other logic is grey.
The top after global placement is in `doc/images/llr_port_global.png` (run R09): the lane slices'
registers held over their partitions, and the crossbar hub at the spine's centre.

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
reference model, the protocol models, the flow from synthesis to GDS and the
project's own checks exist. `NUM_VC` is 4. Both levels are still well above
their planned size, and neither meets 960 ps. In run R09 the partition went
through its clock tree (clock gates copied to 16 registers each, skew down
from 276-327 ps to 217-243 ps) and global routing, which left 18,044
overflows on the vertical layers across its macro row (review F11; with the
RAMs in columns on the east and west edges, run R10 cut the overflow at global
placement from 13,430 to 3,210); the top
went through placement and its clock tree on the partition's early views,
and misses by 1.4 ns on the register bus, which crosses the die in one cycle
(review F10). One of the eleven bench runs fails (member skew with mixed frame
lengths at line rate), which also keeps coverage and mutants from running.
Every open item is listed in `signoff/pending`, and the runs are in
`runs/table.rst`.

The RTL is frozen at commit `f9ca1fc`; a later RTL change needs a reason from a
report, a review finding or a failing test (see "RTL freeze" in `doc/plan.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, partition | 960 ps at SS, 0.63 V, 100 C | worst slack -249.5 ps after placement, -219.1 ps after the clock tree and repair, -514.7 ps at global route before repair | R09, RTL `f9ca1fc`, flow `78f1186` |
| core clock, top | 960 ps at SS, 0.63 V, 100 C | worst slack -1,435 ps after placement (register bus to `u_member7`) | R09, flow `215ed40` |
| partition size | about 24,000 instances (72,000 allowed) | 82,116 cells (93,077 in R08) | synthesis at `f9ca1fc` |
| top's own size | about 19,000 instances (57,000 allowed) | 67,556 cells | `11db18c`; same in R09 at `f9ca1fc` |
| partition utilization | 53%, macros included | 53% in 129.6 x 332.6 um at placement, 61% after the clock tree and hold repair | R09, `f9ca1fc` |
| ingress throughput | 8,000 words per 1,000 cycles | 8,000 | R07, `6c495f9`; same at `f9ca1fc` |
| egress throughput | 8,000 words per 1,000 cycles | 8,000 | R07, `6c495f9`; same at `f9ca1fc` |
| degraded throughput | 7,000 each way | 7,000 each way | R07, `6c495f9`; same at `f9ca1fc` |
| release latency | at most 17 cycles | 17 (15 on an idle link) | R07, `6c495f9`; same at `f9ca1fc` |
| SLVT share | at most 25% of instances | 10.8% of the partition and 7.2% of the top after synthesis | `f9ca1fc` |
| static IR drop | 3% of 0.70 V at 1.25 x peak | not run: no level is routed yet | |
| routing, GDS and sign-off | both levels routed to GDS, `signoff run` in every mode and corner | not reached: the partition stopped at global route, the top in its clock tree stage | R09 |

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
