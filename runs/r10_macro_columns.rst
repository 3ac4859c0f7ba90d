R10: the partition's RAMs in a row or in two columns, judged at global route
==============================================================================

Review F11 put the partition's routing overflow down to its north-south
traffic crossing the RAM row, where M1 to M4 are blocked. This run tries the
other arrangement on the same netlist before a full run is spent on it.

Both cases start from the scan netlist of run R09 (RTL ``f9ca1fc``), go
through floorplan, grid and global placement for wire length
(``make global LEVEL=llr_member THREADS=3``, with ``MACRO_LAYOUT=columns`` for
the second), and are then routed globally as the routing stage does it: M2 to
M6, 0.15 of each layer held back, at most 5 extra iterations. There is no
clock tree and no repair, so the figures compare the two floorplans only.

- row: the six RAMs in three facing pairs across the middle (the default,
  runs R08 and R09);
- columns: the retry buffer's three RAMs stacked on the west edge (``MY``,
  pins facing east) and the bank's three on the east edge (``R0``), 4.32 um
  apart and centred in height; the register file stays in the north band.

.. code-block:: text

   layer   row: usage  overflow     columns: usage  overflow
   M2      43.0%           4        40.8%              17
   M3      66.4%       2,442        67.2%           1,377
   M4      42.1%           6        37.6%              15
   M5      61.3%      10,947        54.1%           1,787
   M6      21.7%          31        16.2%              14
   total   49.2%      13,430        45.8%           3,210
   wire    1,698,011 um              1,585,486 um

The columns take three quarters of the overflow away and 7% of the wire. The
3,210 that remain, on M3 and M5, still need room: after the clock tree and
hold repair of run R09 the row had 18,044, so the next full run takes the
columns together with fewer hold buffers (review F12). The floorplan check
still expects the row's orientations, and has to follow the columns when they
become the default.
