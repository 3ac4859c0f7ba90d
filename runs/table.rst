Moissanite-LLR runs
===================

Each run that decided something has a record beside this table. A dash means
that the run did not reach the stage that gives the figure. ``runs/signoff.csv``
holds the figures of the partition's sign-off as ``signoff run --record``
writes them, from run R28.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - R01
     - working tree before ``795a0a9``
     - ``llr_member``
     - global placement, timing repair stopped
     - -4,347 (before repair)
     - -11,800
     - --
     - --
     - --
     - 125,077
     - 17,880 cells, 8,661 macros
   * - R02
     - working tree before ``795a0a9``
     - ``llr_port``
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 138,245
     - --
   * - R03
     - ``9996953``
     - ``llr_member``
     - global placement for wire length, stage checks passed
     - not timed
     - --
     - --
     - 0.099 (placement density)
     - --
     - 103,743
     - 24,195 at 53%
   * - R04
     - ``e734a36``
     - ``llr_port``
     - bench on RTL, 9 of 11 runs pass
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R05
     - ``bd0d5ac``
     - ``llr_port``
     - bench on RTL, 10 of 11 runs pass
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R06
     - ``96e2b86``
     - ``llr_member``
     - global placement for wire length in CI, stage checks passed
     - not timed
     - --
     - --
     - --
     - --
     - 104,234
     - 52.8% of 129.6 x 367.2 um
   * - R07
     - ``6c495f9``
     - both
     - synthesis with ``NUM_VC`` = 4, bench on RTL, 10 of 11 runs pass
     - --
     - --
     - --
     - --
     - --
     - 89,321 and 70,202
     - --
   * - R08
     - ``91bb102``
     - ``llr_member``
     - clock tree with setup repair (-230.4 ps after placement); hold repair not finished
     - -197.1
     - -126.4
     - -170.9 (slow, before hold repair)
     - --
     - --
     - 93,077
     - 23,785 at 56%
   * - R08
     - ``91bb102``
     - ``llr_port``
     - global placement on the placed partition's views; repair stopped before it finished
     - --
     - --
     - --
     - --
     - --
     - 67,556
     - die 1135.7 x 499.0 um
   * - R09
     - RTL ``f9ca1fc``, flow ``78f1186``
     - ``llr_member``
     - global route with 18,044 overflows (-249.5 ps after placement, -219.1 ps after the clock tree); the stage stopped at its last report and wrote no database
     - -514.7 (global route, before repair)
     - -955.4
     - -98.1 (fast, before repair)
     - 18,044
     - --
     - 82,116
     - 25,043 at 61%
   * - R09
     - RTL ``f9ca1fc``, flow ``215ed40``
     - ``llr_port``
     - placement on the partition's early views, then the clock tree (-1,700.5 ps setup, -214.4 ps hold at SS after 5,871 hold buffers), which ended after this row was first written
     - -1,435.4 (placement)
     - -959.0
     - -243.0 (slow, before hold repair)
     - --
     - --
     - 67,556
     - die 1135.7 x 486.0 um, 67%
   * - R10
     - RTL ``f9ca1fc``, flow ``b6bb585``
     - ``llr_member``
     - global placement, RAMs in a row or in two columns, then global route without the clock tree
     - not timed
     - --
     - --
     - 13,430 (row), 3,210 (columns)
     - --
     - 82,116
     - 53% at placement
   * - R11
     - RTL ``f9ca1fc``, flow ``183ff21``
     - ``llr_member``
     - global route with repair (-223.6 ps after placement, -174.1 ps after the clock tree), then detailed route
     - -239.2 (global route, after repair)
     - -455.3
     - 4.1 (fast)
     - 5,342
     - 110,180 after two passes
     - 82,116
     - 24,579 at 60%
   * - R11
     - RTL ``f9ca1fc``, flow ``70744a1``
     - ``llr_port``
     - global route of R09's clock tree, without repair
     - -4,901.2 (global route)
     - -8,602.4
     - -550.1 (slow)
     - 861,048
     - --
     - 67,556
     - die 1135.7 x 486.0 um, 68%
   * - R11
     - RTL ``80539d6``, flow ``88bfe0a``
     - ``llr_port``
     - placement with the register stages of review F10 and a 250 um spine
     - -1,911.8 (placement)
     - -1,935.8
     - -102.4 (fast)
     - 179,960 (global route of the global placement alone)
     - --
     - 69,074
     - die 1135.7 x 585.4 um, 56%
   * - R12
     - RTL ``83aa27f``, flow ``2e83e14``
     - ``llr_member``
     - global route with repair, then detailed route stopped in its second pass when the machine was lost
     - -242.6 (global route, after repair)
     - --
     - -1.3 (fast)
     - 0
     - 52,269 after the first pass
     - 81,850
     - 25,021 at 39%
   * - R12
     - RTL ``83aa27f``, flow ``fa92464``
     - ``llr_port``
     - placement with the hub anchored at the spine's centre
     - -2,263.2 (placement)
     - --
     - --
     - 23,098 (global route of the global placement alone, on R11's netlist)
     - --
     - 69,074
     - die 1999.7 x 531.4 um
   * - R13
     - RTL ``83aa27f``, flow ``0a2bab7``
     - ``llr_member``
     - GDS, views and ``signoff run`` (FAIL: slack, electrical, clocks, ir, gatesim, rtl)
     - -339.4 (routed, SS)
     - -404.4
     - -7.4 (SS), -4.9 (fast)
     - 0
     - 0 after eight passes
     - 75,066 (81,850 synthesized)
     - 24,977 at 39%
   * - R13
     - RTL ``83aa27f``, flow ``0a2bab7``
     - ``llr_port``
     - clock tree on the abstract of R13's placed partition; global route killed for lack of memory before its first report
     - -2,078.5 (clock tree)
     - -7,625.5
     - -251.1 (slow), -174.3 (fast)
     - --
     - --
     - 69,074
     - die 1999.7 x 531.4 um
   * - R14
     - RTL and flow ``f1d92a8``
     - ``llr_member``
     - GDS, views and ``signoff run`` (its rtl check passed in a later run)
     - -285.4 (routed, SS)
     - -420.7
     - -4.7 (fast)
     - 0
     - 0 after six passes
     - 75,808 (82,424 synthesized)
     - 24,633 at 38%
   * - R14e
     - R14's routed database, repair on extracted wires
     - ``llr_member``
     - every signal net routed again, sign-off's slack and electrical checks (not in the flow)
     - -260.4 (routed, SS)
     - -336.0
     - -3.9 (slow), -2.9 (fast)
     - --
     - 0 after five passes
     - --
     - 24,691 at 38%
   * - R15
     - partition RTL ``f1d92a8``, flow ``dffff5a``
     - ``llr_member``
     - GDS, views and ``signoff run`` (fails slack, electrical, size)
     - -234.3 (routed, SS)
     - -287.9
     - -1.3 (slow), -5.8 (fast)
     - 0
     - 0 after six passes
     - 75,808 (82,424 synthesized)
     - 24,931 at 39%
   * - R15
     - RTL and flow ``6f6e371``, lane buffers off at global route (``36a9482``)
     - ``llr_port``
     - global route of the clock tree, stopped after its report for lack of memory
     - -2,049.8 (clock tree)
     - -7,856.8
     - -238.2 (slow), -151.6 (fast)
     - 798,473; 201,871 without the lane buffers
     - --
     - 69,074
     - die 1999.7 x 533.5 um
   * - R16
     - trials A to D of the global placement, at ``039ce59`` and ``20f26ad``
     - ``llr_port``
     - trial global route of the global placement
     - --
     - --
     - --
     - 12,249 (A), 14,501 (B), 8,535 (C), 8,521 (D)
     - --
     - 70,127
     - die 1999.7 x 684.7 um (A, D), 1999.7 x 784.1 um (B, C)
   * - R16
     - RTL ``039ce59``, flow ``ada594d``
     - ``llr_port``
     - global route of the clock tree; its repair stopped, then crashed
     - -2,964.4 (clock tree)
     - -8,478.2
     - -253.8 (slow), -228.5 (fast)
     - 1,571
     - --
     - 70,127
     - die 1999.7 x 684.7 um
   * - R16
     - RTL ``039ce59``, flow ``f1a92e6``
     - ``llr_port``
     - global route with slew repaired ahead of it; detailed route stopped halfway through its first pass (42,162 violations)
     - -3,494.6 (global route, SS)
     - -10,656.2
     - -328.3 (slow), -284.7 (fast)
     - 1,893
     - --
     - 70,127
     - die 1999.7 x 684.7 um
   * - R16
     - RTL ``55aa3c1`` (bank fix), flow ``de03167``
     - ``llr_member``
     - global route; detailed route stopped for memory
     - -226.7 (global route, SS)
     - -362.1
     - 18.5 (slow), 8.4 (fast)
     - 0
     - --
     - 81,689 synthesized
     - 24,833 at 39%
   * - R17
     - ``4617343`` (RTL ``55aa3c1``, flow ``f1a92e6``)
     - ``llr_member``
     - routed, no violation after five passes; views and GDS
     - -289.9 (routed, SS)
     - -411.9
     - -6.5 (slow), -12.2 (fast)
     - 0
     - 0
     - 81,689 synthesized
     - 24,833 at 39%
   * - R17
     - ``4617343`` (RTL ``039ce59``, flow ``f1a92e6``)
     - ``llr_port``
     - clock tree, on the placed partition's abstract
     - -2,969.8 (clock tree, SS)
     - -8,432.5
     - -288.2 (slow), -225.9 (fast)
     - --
     - --
     - 70,127
     - die 1999.7 x 684.7 um
   * - R18
     - ``140fc3d`` (RTL ``55aa3c1``, flow ``f1a92e6``)
     - ``llr_member``
     - routed, no violation after eight passes; views and GDS
     - -301.7 (routed, SS)
     - -383.5
     - -24.1 (slow), -15.0 (fast)
     - 0
     - 0
     - 81,689 synthesized
     - 24,831 at 39%
   * - R18
     - ``a9c3ad0`` (RTL ``55aa3c1``)
     - ``llr_port``
     - routed, 378 violations after thirteen passes; member lanes held as wires
     - -3,566.5 (global route, SS)
     - -10,627.8
     - -324.2 (slow), -283.0 (fast)
     - 1,472 (126,555 before the lanes were held)
     - 378
     - 70,127
     - die 1999.7 x 684.7 um
   * - R19
     - ``744f57b`` with a wire limit of 120 um (RTL ``55aa3c1``)
     - ``llr_port``
     - placement, on the placed partition's abstract; repeaters on the nets to the partitions
     - -2,992.5 (placement, SS)
     - -3,832.3
     - 18.7 (slow), -53.4 (fast), ideal clocks
     - --
     - --
     - 70,127
     - die 1999.7 x 684.7 um, 42%
   * - R20
     - ``7a06f9d`` with the flow of ``744f57b``
     - ``llr_port``
     - global route, on run R18's routed partition views; registers across the die; -1,178.4 after placement, -1,770.6 after the clock tree
     - -1,857.2 (global route, SS)
     - -5,917.3
     - -349.2 (slow), -190.1 (fast)
     - 1,926
     - --
     - 101,039
     - die 1999.7 x 684.7 um, 42%
   * - R21
     - ``7a06f9d`` with the trunk buffers of the clock tree 150 um apart
     - ``llr_port``
     - clock tree, on run R20's placed database
     - -1,502.7 (clock tree, SS)
     - -4,620.5
     - -403.9 (slow), -241.0 (fast)
     - --
     - --
     - 101,039
     - die 1999.7 x 684.7 um
   * - E18
     - ``0829ee9``, run R18's routed partition
     - ``llr_member``
     - repair on the extracted wires (``make eco``) and a new detailed route, extracted
     - -300.7 (routed, SS, flow's report)
     - -380.0
     - 12.3 (slow), 7.0 (fast)
     - --
     - 0
     - 81,689 (synthesized)
     - 25,007 cell area, 39%
   * - R22
     - ``77734b0`` (RTL), flow ``46c27d6``
     - ``llr_member``
     - repair on the extracted wires and a new detailed route, extracted; -284.2 after placement, -197.9 after the clock tree, -168.5 at global route, -198.9 routed before the repair
     - -193.1 (routed, SS, sign-off's slack check)
     - -211.4
     - -18.0 (SS), -16.2 (FF), sign-off
     - 0
     - 0
     - 82,374 (synthesized)
     - 24,567 cell area, 38%
   * - R22
     - ``77734b0`` (RTL), flow ``0953597``
     - ``llr_port``
     - clock tree, on run R18's routed partition views; -614.5 after placement (TNS -2,137 ns)
     - -1,453.8 (clock tree, SS; -757.2 in the clock group)
     - -3,498.3
     - -281.7 (slow), -174.9 (fast)
     - --
     - --
     - 112,263 (synthesized)
     - die 1999.7 x 684.7 um, 43%
   * - R22c
     - flow ``6500834``, RTL ``77734b0``
     - ``llr_member``
     - run R22's route through a second pass of the repair stage, complete sign-off (fails slack, clocks, size, the skew run)
     - -200.8 (routed, SS, sign-off)
     - -207.1
     - met at every corner (sign-off)
     - 0
     - 0 (sign-off's drc passes)
     - 76,014 (routed, buffers and ties aside)
     - 24,757 cell area, 39%
   * - R23
     - ``45a01b0`` (RTL)
     - ``llr_member``
     - global route; -183.7 after placement, -212.0 after the clock tree
     - -221.5 (global route, SS)
     - -342.1
     - +20.2 (slow), -3.3 (fast)
     - 0
     - --
     - 84,355 (synthesized)
     - --
   * - R23
     - ``df63359`` (RTL)
     - ``llr_port``
     - placement, on trial R22c's partition views
     - -1,350.2 (placement, SS)
     - -4,310
     - +32.8 (slow), -9.8 (fast)
     - --
     - --
     - 126,242 (synthesized)
     - die 1999.7 x 684.7 um, 43%
   * - R24
     - repaired RTL (run R24's merge)
     - both
     - synthesis only (84,476 cells in the partition, 125,113 at the top); the ten defect repairs, chain 36's SDC and the grid's north band, not placed
     - --
     - --
     - --
     - --
     - --
     - 84,476 and 125,113 (synthesized)
     - --
   * - R25
     - ``2a0a80f``
     - ``llr_member``
     - routed, one pass of the repair stage (the second stopped), GDS and views, complete sign-off (FAIL: misses slack, size, the skew and defects runs; clocks on a stale pending row, record on old figures); -237.8 after placement, -266.2 after the clock tree, -177.4 at global route
     - -248.8 (routed, SS, sign-off)
     - -267.8
     - -9.2 (SS), -12.0 (FF) (sign-off)
     - 0
     - 0 (sign-off's drc and routing pass)
     - 84,476 (synthesized); 77,380 in sign-off's size check
     - 25,593 cell area, 39%
   * - R25
     - ``2a0a80f``
     - ``llr_port``
     - clock tree, on R25's placed partition abstract; -1,264.4 after placement (TNS -4,564 ns)
     - -1,322.7 (clock tree, SS)
     - -6,273
     - -306.2 (slow), -199.1 (fast)
     - --
     - --
     - 125,113 (synthesized)
     - 601,432 cell area, 44%
   * - R26
     - ``e3f9668``
     - ``llr_member``
     - routed with no violation after seven passes; -214.8 after placement, -178.6 after the clock tree, -89.9 at global route
     - -136.2 (routed, extracted, SS, before the repair stage)
     - --
     - -9.7 (routed, extracted, before the repair stage)
     - 0
     - 0 (router's report)
     - 88,318 (synthesized)
     - 25,573 cell area at global route, 38%
   * - R26
     - ``2a0a80f`` (R25's top)
     - ``llr_port``
     - global route of R25's top on R25's placed partition abstract, database not kept
     - -3,506.9 (global route, SS)
     - -9,454
     - -285.4 (slow), -345.0 (fast)
     - 1,743,728
     - --
     - 125,113 (synthesized)
     - 602,370 cell area, 44%
   * - R26
     - ``e3f9668`` (repair stage run again)
     - ``llr_member``
     - repair stage routed with no violation, final database and GDS; sign-off's slack, electrical, routing and drc groups only
     - -95.1 (sign-off, SS)
     - -20.6
     - -25.2 (sign-off, FF, 3 endpoints)
     - --
     - 0 (sign-off's routing and drc pass)
     - 88,318 (synthesized)
     - 27,200 cell area after the repair stage, 41%
   * - R27
     - ``1433f4f``
     - ``llr_member``
     - routed with no violation after eight passes; -197.9 after placement, -177.5 after the clock tree, -120.0 at global route
     - -120.0 (global route, SS)
     - -57.5
     - 11.5 (global route, slow)
     - 0
     - 0 (router's report)
     - 88,429 (synthesized)
     - 25,516 cell area after the route, 38%
   * - R27
     - ``d5e4d1e`` (R26's placed partition abstract)
     - ``llr_port``
     - placement and repair with the hub spread; trial global route of its global placement
     - -724.7 (placed, SS)
     - -1,547
     - -26.5 (placed, fast)
     - 1,622 (trial route, no repair)
     - --
     - 125,113 (synthesized)
     - 602,260 cell area, 44%
   * - R28
     - ``7a46cb4``
     - ``llr_member``
     - repair stage, final database, GDS and views; complete ``signoff run --record``; -116.0 after placement, -108.9 after the clock tree, -75.6 at global route
     - -98.6 (sign-off, SS)
     - -9.6
     - -7.6 (sign-off, FF, 1 endpoint)
     - 0
     - 0 (sign-off's routing and drc pass)
     - 88,211 (synthesized)
     - 25,528 cell area after the route, 38%
   * - R28
     - ``7a46cb4`` (R28's placed partition abstract)
     - ``llr_port``
     - placement and repair with the channels beside the partitions kept free; clock tree and trial routes stopped for memory
     - -710.3 (placed, SS)
     - -1,529
     - -45.0 (placed, fast)
     - --
     - --
     - 125,469 (synthesized)
     - 602,179 cell area, 44%
   * - R29
     - ``0ce6cee``
     - ``llr_member``
     - detailed route, final database, GDS and views without the repair stage; partial ``signoff run``; -288.8 after placement, -288.9 after the clock tree, -144.5 at global route
     - -182.5 (sign-off, SS)
     - -113.2
     - -34.9 (sign-off, SS), -15.1 (FF)
     - 0
     - 0 (detailed route)
     - 88,592 (synthesized)
     - 25,667 cell area, 38%
   * - R29
     - ``0ce6cee`` (R29's placed partition abstract)
     - ``llr_port``
     - placement and repair with the channels beside the partitions kept free
     - -732.2 (placed, SS)
     - -1,500
     - -36.9 (placed, fast)
     - --
     - --
     - 125,469 (synthesized)
     - 606,280 cell area, 44%
