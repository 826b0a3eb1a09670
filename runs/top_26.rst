.. ============================================================================
.. top_26.rst : record of run 26, the top from its floorplan to global routing
.. ============================================================================

===================================================
Run 26: scu from the floorplan to global routing
===================================================

1 Why
=====

Run 25's detailed routing left 2,487 violations: 1,844 in two 10 um bins at
the keep-out's corner (40, 40) um, where the sponge's fence and the control
unit's region met, and 483 where the stream strip ends at the lower west
corner of column 0's first SRAM (runs/top_25.rst). Cells in 10 um bins on
run 24's global-route database (the same placement) read 63% to 73% for the
sponge over the west 40 um of its fence and 1% to 11% over the east 20 um,
55% to 79% for the control unit in 5 um bins, and 73% to 97% for the strip.
Of the 2,073 nets whose global-route guides cross the box from 38 to 52 um
in x and y, 1,140 were the sponge's own, 355 ran from the control unit to
the band east of the sponge (the feeders and streams) and 262 from the
control unit to the strip.

2 What changed
==============

Commit fb9adae (all scripts of the top; the tile's stages are unchanged):

* The sponge's fence is x 46 to 100 um, from y 23.76 um (the strip has 24
  more rows) to the tile row. The control and join regions are 46 um wide.
  The pocket between the keep-out's east edge and the fence, below the
  control unit's region, has no rows.
* Placement density 0.62 (0.70 before).
* Before each legalization, cells of a group that stand outside its region
  are moved inside it, and a cell moved off a macro or a foreign region
  goes to the free side nearest the other pins of its nets.
* Leaf balancing gives a leaf no more delay cells than the setup slack of
  the paths that its flops launch allows, less the 10 ps margin.
* The clock tree steps name each buffer's output net NAME_net.
* Global routing's electrical repair takes the scan enable as placement's
  does (repair_scan_enable in the top's settings).

3 Trials before the run
=======================

Scratch placements from this floorplan's power-grid database (not in the
flow; the same placement script with another density in a copy of the
settings):

.. table:: Placement density trials

   =======  ==========================  ============================================
   Density  Setup after placement, SS   Sponge in its 10 um bins
   =======  ==========================  ============================================
   0.55     -40.4 ps (TNS -2,611.9 ps)  about 54% over the whole fence
   0.62     +3.8 ps                     about 61% over 44 of its 54 um
   0.70     0.0 ps                      about 69% over 34 um, 1% to 53% east of it
   =======  ==========================  ============================================

Before the rule that brings a group's cells into its region, every density
gave the sponge bins at 93% to 99% beside bins at 4% to 10%, with 20% to
27% more wire length from legalization. A scratch legalization of the same
database found 88 group cells just outside their regions (the farthest, a
scan head port's input buffer joined to the sponge's group, 155 um away):
taken out of their groups, or moved inside, legalization added 3% to 4%
and the sponge stayed even. With 0.62 and without the pocket, the strip's
cells filled 90% of the pocket (x 40 to 46 um, y 30 to 40 um).

4 Placement, tree and global routing
====================================

.. table:: Run 26

   =============  ===========  ===========  ========  ========
   Stage          Setup, SS    TNS          Hold, FF  Hold, SS
   =============  ===========  ===========  ========  ========
   placement      +9.4 ps      0.0          n/a       n/a
   tree (26a)     -91.3 ps     -50,681.1    +6.4 ps   +12.5 ps
   tree           -13.0 ps     -13.0        +9.9 ps   +12.4 ps
   global route   +11.8 ps     0.0          +7.8 ps   +5.2 ps
   =============  ===========  ===========  ========  ========

Placement figures are on placement parasitics with ideal clocks
(place_timing.rpt), tree figures on placement parasitics with the tree
(cts_corners.rpt), global-route figures on global-route parasitics after
its repair (global_route_corners.rpt).

* Run 26a is the tree stage on the same placement without the slack rule of
  leaf balancing. Its worst path ran from the sponge's absorb_valid
  register, whose leaf had taken three delay cells and clocked it at 531.6
  ps, to a state register clocked at 494.4 ps. With the rule, 25 and 21
  leaves (first and second balancing pass) took fewer cells, and the
  worst path is a clock gate's enable from the din_valid port (-13.0 ps).
  The tree's hold repair inserted 3,963 hold buffers (3,727 in 26a).
* Global routing: no overflow (15.9% of the resources used). Its repair
  added 115 buffers on 86 nets for slew, among them the scan enable's, and
  609 hold buffers.
* Cells in 10 um bins after global routing: the sponge 57% to 69% over x 46
  to 90 um; the control unit 49% to 72% in 5 um bins at the corner (55% to
  79% in run 24); the strip 60% to 79% (73% to 97%); the pocket empty.
* The scan enable's tree after global routing: 162 buffers for 8,309 pins,
  nets of at most 51 pins, the widest 101 um from its driver (120 buffers,
  90 pins and 209 um in run 25).

The figures come from the stage reports and from scratch counts on the
global-route database; detailed routing and sign-off of this layout are not
part of this record.
