R16: the hub lifted off the partitions' edge
============================================

Run R16 rebuilt the top from synthesis at the RTL of commit ``43bfc33``
(70,127 cells) on run R15's routed partition views, and judged four
floorplans by trial global routes of their global placements before the
placed top went on.

Trial routes
------------

In run R15's trial with the spine 400 um tall, the overflow lay in the 40 um
above the two middle partitions' north edge, between x = 900 and 1,100 um,
and in the partitions' blocked area under it. A map of cell area over the
global placement put the hub's densest logic (27% of a 50 x 25 um bin) in
that band: the hub's box began at the partitions' edge, so the wires from
the six outer partitions' spine pins to the hub ran along the spine's lowest
rows, where the middle partitions' own spine pins also rise. Two changes
aim at that band:

- ``HUB_LIFT`` starts the hub's anchor box a share of the spine's height
  above the partitions' edge, so that the hub's wires can rise from the
  pins before they turn towards the centre.
- ``HUB_KEEPOUT`` puts a hard placement blockage under the hub's box, 30 um
  tall, since the crossbar's input multiplexers (``AO222x2``, 852 of the
  4,103 cells in the band after the lift alone) still followed the
  partitions' ``rdat`` pins down to the edge.

Each trial routed the global placement without repair, with 25% of each
layer withheld, as ``make trial-route`` does:

.. code-block:: text

   trial  spine    lift   keep-out   die height   overflow   M2      M3      M4      M5     M6      M7
   R15    250 um   0      --         533.5 um     124,477    53,228  18,010  38,258  4,416  9,920   645
   R15    400 um   0      --         684.7 um      60,586    23,880  13,655  14,758  4,085  3,627   581
   A      400 um   0.20   --         684.7 um      12,249     5,177   2,504   2,843    372  1,138   215
   B      500 um   0.25   --         784.1 um      14,501     5,888   3,071   3,504    636  1,172   230
   C      500 um   0.25   30 um      784.1 um       8,535     2,432   5,004     131    743     24   201
   D      400 um   0.20   30 um      684.7 um       8,521     2,328   5,482     134    498     11    68

The lift cut the overflow by a factor of five, and the keep-out by another
third. A spine 500 um tall gained nothing over 400 um. With the keep-out,
8,035 of D's 8,521 overflows lie in gcells of zero capacity in the top 30 um
of partitions 3 and 4 (x = 900 to 1,100 um), most of them vertical on M3:
the spine pins there are reached through the partitions' blocked area when
the gcells above them are full. The flow takes D: the spine 400 um tall, the
hub lifted a fifth of it, and 30 um kept free under the hub's box. Each
trial took 23 to 24 minutes of global routing.

Not checked
-----------

The trials changed two settings at a time in B and C, so the lift and the
spine's height are not separated in B. No trial varied the hub's width, the
keep-out's height or the layers' adjustment.

Top
---

The top of floorplan D was placed and its clock tree built with the flow of
commit ``ada594d``. Legalization after repair first failed on 2,735 of the
71,188 repair buffers, which repair had put on the wires crossing the band
kept free under the hub. The blockage serves global placement alone, so
``flow/detail_place.tcl`` now takes it off before repair.

.. code-block:: text

   stage                          setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)   overflow
   placement, after repair        -3,132.4     -4,922.2       28.8        -51.3       --
   clock tree, after repair       -2,964.4     -8,478.2       -253.8      -228.5      --
   global route, before repair    --           --             --          --          1,571

The worst setup paths are as in run R15, single-cycle paths of about 1 mm
between the egress slices and the replay bus (``u_replay.u_words`` to
``u_egress7.bus_grant``), and inputs from the switch lanes to the release
unit (``swi7_ready`` to ``u_release.hold_request_q``, -778.8 ps after
placement). Hold repair at the clock tree stopped at -253.9 ps after 1,484
buffers (``RSZ-0064``). The global route overflowed 1,571 times, against
201,871 in run R15.

The global-route stage then failed twice after its route, which takes 21
minutes and 21 GB:

- Slew repair on the global-routing parasitics, as the partition does it,
  ran for 55 minutes without an end. A stack sample showed each new repeater
  rerouting its net incrementally, and each reroute scanning every gcell of
  the die for overflow (``FastRouteCore::getOverflow2Dmaze`` under
  ``EstimateParasitics::ensureWireParasitic``), about 3.5 million at the
  top against 0.2 million in the partition. It was stopped.
- Repaired on placement parasitics between the route and an incremental one
  (3,584 buffers on 1,784 nets), the stage crashed in legalization with
  signal 11 in ``GlobalRouter::addDirtyNet``, called from the router's
  callback on an instance that legalization mirrored.

The top now repairs slew and capacitance on placement parasitics before its
global route, aiming 20% below the limits as the partition does, and skips
the repair on the routes (``GROUTE_REPAIR_AHEAD``).

With the repair ahead of it (3,584 buffers on 1,784 nets, 2,665 slew
misses found), the stage completed in 31 minutes: 1,893 overflows, most of
them on M3 (877) and M5 (510), with no antenna violation reported.

.. code-block:: text

   stage                                   setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)   overflow
   global route, repair ahead of it        -3,494.6     -10,656.2      -328.3      -284.7      1,893

Detailed routing of ``9_groute.odb`` was started with 12 threads. Its
first pass reached half of the die in 19 minutes with 42,162 violations and
30.3 GB of memory (2,630 at 10%, 39,027 at 40%), and was stopped there for
the end of the working session, so the top still has no routed database,
GDS or sign-off run. At that rate the first pass takes about 40 minutes.
