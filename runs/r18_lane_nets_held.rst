R18: both levels rebuilt, the member lanes held as wires at the top
=====================================================================

Run R18 rebuilt both levels from committed files on an empty build folder,
on a new machine of the same kind, at commit ``140fc3d`` (RTL as at
``55aa3c1``, flow as at ``f1a92e6``). The top's clock tree and later stages
ran at commit ``a9c3ad0``, which holds the member-lane port nets as wires.
The partition ran with 8 threads; the top with 6 up to its clock tree, 8 at
global route and 12 in detailed routing.

Partition
---------

The whole partition, synthesis to views, took 1 hour 54 minutes on this
machine, against about 4 hours for run R17. Synthesis gave the same 81,689
cells, and placement the same area (22,953 um2). From the clock tree on, the
figures differ slightly from run R17's, on the same inputs and thread count:

.. code-block:: text

   stage                          setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)   area
   placement, after repair        -274.3       -382.2         10.9        0.0         22,953 um2, 36%
   clock tree, after repair       -307.0       -485.8         16.5        4.3         24,454 um2, 38%
   global route, after repair     -237.8       -363.8         13.0        -1.8        24,831 um2, 39%
   routed, extracted              -301.7       -383.5         -24.1       -15.0       --

Detailed routing ended with no violation after eight passes in 32 minutes,
at a peak of 25.4 GB:

.. code-block:: text

   pass        0        1       2       3     4   5   6   7
   violations  40,359   7,571   5,752   157   7   3   3   0

The project's own checks on the routed partition:

- SLVT share (``make check-slvt``): 17,313 of 99,352 logic cells, 17.4%.
- Scan shift (``make check-scan LEVEL=llr_member``): all four chains, 4,195
  to 4,196 flip-flops each and 16,781 in all, shift a pattern through. The
  check first failed to build: Verilator refuses an instance with a net's
  name, and the repairs had given 1,092 buffers such names
  (``scan_en_0_12``). The check now renames those instances in its own copy;
  ``make check-scan-refuse`` still fails the swapped-chain netlist.

Top
---

Placement and the clock tree repeated run R17's figures (setup -3,139.2 ps
after placement and -2,969.9 ps after the tree, hold -288.0 ps at SS).

Global route, first try
~~~~~~~~~~~~~~~~~~~~~~~

On run R17's clock tree the top's global route overflowed 126,555 times,
against 1,893 in run R16. The congestion report put the overflow in the
50 um above the die's south edge, on gcells of zero capacity inside the
partitions' outline: of its first 20,000 entries, 49,556 overflows were on
the member-lane nets (``mrxN_data``) and 44,604 on unnamed buffer nets. The
lane ``mrx3_data[176]`` ran from its port at x = 863.6 um to a hold buffer
at x = 753.2 um, in the channel between partitions 2 and 3, and back to the
partition's pin; hold repair at the clock tree had put 5,976 buffers in
all, in chains on 1,000 and more lanes. Run R16 had 1,484 hold buffers on
run R15's routed views; run R17's partition views ask more hold at the
member inputs. ``remove_feed_buffers`` takes off only a lone buffer between
a port and a partition, not a chain.

A member lane passes the top by wire alone, into the partition just above
its port, which registers it at its pins. ``flow/feed_nets.tcl`` now marks
every port net that leads only to partition pins as dont_touch at the clock
tree stage, before its repairs (3,288 nets). Hold repair then inserted 3,647
buffers and stopped as before (``RSZ-0064``, hold -288.3 ps at SS), and the
global route overflowed 1,472 times:

.. code-block:: text

   layer   M2   M3    M4   M5    M6   M7    total
   R18     53   771   31   423   9    185   1,472

.. code-block:: text

   stage                            setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)   overflow
   clock tree, after repair         -2,969.6     -8,333.2       -288.3      -226.0      --
   global route, repair ahead       -3,566.5     -10,627.8      -324.2      -283.0      1,472

The hold misses at the member lanes' partition pins that the held nets
leave stand in the top's sign-off; they are met where the plan puts them,
inside the partition at its own budget.

Where the top's slack goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed top (``7_place.odb``) was timed at SS on placement parasitics by
``make slack-groups LEVEL=llr_port``, which groups the failing endpoints by
start and end unit: 11,810 endpoints in 180 groups. 117 groups, 10,496
endpoints, miss by more than 500 ps, and 34 groups, 1,299 endpoints, by more
than 1 ns. The worst:

.. code-block:: text

   endpoints   worst (ps)   from -> to
   8           -3,139.2     u_replay -> u_egressN.bus_grant
   8           -2,583.7     u_replay -> u_replay.target_turn_q
   431         -2,456.5     stamp_next -> u_memberN/etx_snext
   8           -2,445.8     u_replay -> rpl_ready
   7           -1,671.0     rpl_done_nak -> u_memberN/rpl_done_nak
   42          -1,585.4     rpl_done_oslot -> u_memberN/rpl_done_oslot
   394         -1,566.4     rls_next -> u_memberN/rls_next
   64          -1,387.0     rst_top_n (register) -> u_ingressN.u_skid
   1,680       -997.8       u_replay -> u_egressN.etx_word_n
   4,734       -656.4       u_xbar -> u_ingressN.u_skid

Every one of them is a single-cycle path across the die: the replay bus's
grant loop to eight egress slices 2 mm apart, the stamper's and release
unit's broadcasts to the eight partitions, the top's synchronous reset from
one flip-flop, and the crossbar's 192-bit hub to the ingress slices. No
repair of the placed netlist closes paths that long at 960 ps; each needs a
register stage or a change of protocol in the RTL (review F10 did so for the
register bus).

The clock tree adds to it. ``make clock-arrivals LEVEL=llr_port
STAGE_DB=8_cts.odb`` reads, at SS, the top's 22,094 registers on ``clk``
clocked 1,996 to 2,378 ps after the clock port (median 2,108 ps). The path
to one of them passes 33 buffers (800 ps) that the tree builder strung at
the root of its register tree, to match its macro tree, where the clock
gates and the partitions' clock pins sit. The partitions' clock pins are
reached at 1,579 to 1,734 ps. An earlier reading of these figures took them
for the partitions' registers, but the script printed the pin's arrival
alone; with the model's clock-tree path (441 ps) added, as the script now
does, the partitions' registers come at 2,020 to 2,175 ps, within the spread
of the top's own. The tree is balanced across the levels. What costs time
is its depth: about 2.1 ns at SS, with buffers every 46 um on its trunks
(41 ps each) and 33 delay buffers on some branches, so that 5% of derate on
the parts that launch and capture paths do not share comes to tens of
picoseconds on long paths.

A chain of clock buffers ahead of each partition's clock pin, to bring it
to that median, was tried (on the misreading above) by a script on the clock-tree database (without
repair; the script was not kept). Hold at SS, with ``scan_en`` left free
as the flow has it, fell from -389.3 to -660.0 ps, on the member-lane
inputs of the partitions, and setup TNS at SS from -9,302 to -10,586 ns,
with the worst setup slack unchanged. It is not in the flow.

Detailed route
~~~~~~~~~~~~~~

Detailed routing of the top (12 threads) ran its thirteen passes in 2 hours
26 minutes, at a peak of 34.1 GB, and ended with 378 violations:

.. code-block:: text

   pass        0        1        2        3       4       5       6
   violations  80,852   31,755   28,621   8,157   4,204   2,827   2,281
   pass        7        8        9        10      11      12
   violations  1,705    1,191    845      636     448     378

.. code-block:: text

   last pass      M1   M2    V2   M3   V3   M4   V4   M5   M6   V6
   CutSpcTbl      0    0     0    0    13   0    7    0    0    1
   EOL            0    13    0    7    0    12   0    1    0    0
   Metal Spacing  3    8     0    23   0    8    0    2    2    0
   Short          0    38    4    35   0    12   1    5    17   0
   eolKeepOut     0    69    0    21   0    55   0    21   0    0

M2 carries 4,378 mm of the 10,376 mm of signal wire (42%), M3 30%, M4 17%,
and M5 to M7 11%, though global routing had found M5 to M7 under 8% used.
The first pass's violations were most of them on M2 (26,064 end-of-line
keep-outs and 10,296 shorts of 80,852), as in the partition before it held
half of M2 back at global route (run R13). The top still withholds only a
quarter of M2; withholding half, as the partition does, is the next change
to judge at the top's global route. It was not tried in this run.

Final database and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage (extraction, GDS with the partition's merged in) gave setup
-3,276.0 ps and hold -262.1 ps at SS, and hold -255.7 ps at FF, in the
flow's own report.

The top's first ``signoff run`` was partial (``--only`` lock, timing,
logic, placement, macros, grid, routing, antenna, levels; 4 cores). Its
structure, size, crossings and timing checks first stopped on a partition
with no typical view; the partition's views now include one, written in a
session of its own from the same extraction (``make views``). Run again:

- Passed: lock, equiv and rtl (the routed top equals its synthesized
  netlist and its RTL, with ``scan_en`` low), placement; the grid check's
  VDD net is in one piece.
- Open: size, 63,430 cells of the top's own logic against 57,000.
- Failed, then listed: structure (``apb_prdata[28]``, ``[29]`` and
  ``[31]`` are constant, ``apb_paddr[1:0]`` unread, each by design) and
  crossings (each partition's constant ``rpl_oslot[6]``, the pclk chain's
  scan output timed against clk in func mode, and a stale entry for the
  core-reset synchronizer, which the APB slave leaves unused so that
  synthesis removes it). With the new ``[[allow]]`` and ``[[crossing]]``
  entries, a second partial run (lock, structure, crossings, timing; one
  core) passed structure and crossings.
- The run ended without a verdict while the grid check of VSS ran: its
  VDD check had taken 24 GB, beside 15 GB in the sign-off process, and the
  process was gone with no message in its log. Memory exhaustion is the
  likely cause; it was not confirmed.

The partition's ``signoff run`` on this rebuild was started twice and
stopped both times to free memory for the top (global route at 24 GB, and
the top's sign-off), so run R18's partition has no sign-off of its own, and
the top's ``levels`` check cannot pass on it yet.

In the second partial run, corners and parasitics passed, and slack and
electrical failed (its clocks, sdc, constrained and exceptions checks had
not reported when this record was written):

.. code-block:: text

   check                 worst        where                                                  endpoints missing
   setup, func, SS       -3,276 ps    u_replay.u_words.entry[225] -> u_egress6.bus_grant     19,434 of 50,355
   setup, func, TT       -2,587 ps    stamp_next[27] -> u_member0/etx_snext[27]              12,472
   setup, func, FF       -2,470 ps    stamp_next[27] -> u_member0/etx_snext[27]              9,002
   output setup, SS      -402 ps      u_member4/scan_out[0] -> scan_out[16]                  481 of 3,284
   hold, func, SS        -258.6 ps    swe2_data[186] -> u_egress2.u_words.entry[591]         5,253 of 50,351
   hold, func, FF        -255.7 ps    u_reg_stage2.east_ack -> hop_wdata[143] (scan input)   7,264
   output hold, SS       -22.3 ps     u_member0/mtx_bytes[4] -> mtx0_bytes[4]                12
   pulse width, SS       -52.5 ps     hop_wdata[155] clock pin                               7
   setup, shift, SS      -3,156 ps    scan_in[36] -> apb_prdata[3] (scan input)              8

Electrical: 3,155 pins over the 0.32 ns slew limit at SS (worst 5.408 ns at
``u_release.free_lane_q[26]``), and 2 over their capacitance limit.
