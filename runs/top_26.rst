.. ============================================================================
.. top_26.rst : record of run 26, the top from its floorplan to GDS
.. ============================================================================

=========================================
Run 26: scu from the floorplan to GDS
=========================================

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
global-route database.

5 Detailed routing
==================

The global-route database went through detailed routing with the scripts
of fb9adae: twelve threads, passes 0 to 8 (``-droute_end_iter 8``), 15,985 s
(4 h 26 min). Violations after each pass, from the stage's log:

.. table:: Violations per pass

   ====  ========  ========
   Pass  Run 26    Run 25
   ====  ========  ========
   0     23,014    30,046
   1     6,275     10,417
   2     5,662     9,705
   3     2,343     4,675
   4     2,063     3,651
   5     1,887     3,292
   6     1,821     2,920
   7     1,718     2,780
   8     1,557     2,487
   ====  ========  ========

The passes took 34, 36, 27, 34, 28, 27, 26, 21 and 29 minutes (elapsed).
From pass 4 on, each used about 40 minutes of processor time in 27 of
elapsed time: the work left lay in one spot, and the threads waited on it.
The antenna check found no violation.

``make top-drc-map`` on the last report (route_drc.rpt):

* 1,557 markers: end-of-line keep-out on M2 to M6 (682), shorts on M2 to
  M7 (489), spacing, end-of-line spacing and cut spacing (the rest); 1,467
  name top-level nets, 476 the sequencer's and 127 the sponge's.
* 1,493 lie in the two bins x 30 to 50 um, y 40 to 50 um, 1,235 of them in
  x 40 to 50 um; 33 in the sponge beside them and 19 in the pocket. None
  lies at the lower west corner of column 0's first SRAM (483 in run 25).
* In 2 um bins, the markers fill x 38 to 46 um, y 40 to 46 um: the control
  unit's six lowest micrometres above the keep-out's corner and the pocket
  (up to 171 markers in one 2 um bin).

Scratch counts on the global-route database (not in the flow) show what
meets there:

* The 48 um2 from x 38 to 46 um and y 40 to 46 um hold 144 of the
  sequencer's push_data multiplexer cells (74 AO22x1 and 70 AO221x1), whose
  128 outputs go down to the result FIFO's buffers at the strip's west end
  (x 40 to 50 um, y 0 to 20 um). Cells fill 49% to 67% of the 5 um bins
  from x 35 to 45 um and y 40 to 50 um, about as much as in the sponge,
  with up to 656 pins a bin (510 to 590 in the sponge's bins beside them).
* 1,036 nets have guides in the box x 40 to 46 um, y 40 to 50 um: 409 run
  from the control unit to the band east of the sponge (feeders and
  streams), 304 from the control unit to the strip, 231 stay in the
  control unit.
* The global router's guides crossing y = 41 um fill the pocket's mouth:
  37, 26 and 42 guides on M3 in the three 2 um columns from x 40 to 46 um
  (about 50 tracks each), and 37, 25 and 37 on M5 (about 37 tracks each),
  while M7 carried 1.4% of its tracks over the whole die.

So the global router saw no overflow, but it sent the control unit's
wires down to the strip and east to the band through the rows just above
the keep-out's corner on M2 to M5, beside the multiplexer's pins.

6 Extraction, ECO, final stage and GDS
======================================

``make top-gds`` with the scripts of b4976e2 (the same as fb9adae for these
stages): extraction 30 s, the ECO stage with its hold repair left out 55 s
(it keeps the routed database), the final stage 119 s, the GDS 17 s. The
final stage's report (final_corners.rpt, on its own extraction): setup -5.0
ps at SS (TNS -11.3 ps), hold -10.1 ps at FF and +2.3 ps at SS; 155,231
instances with fill. No net needed the final stage's renaming (433 in run
25), since the tree's nets are named apart from their buffers at source.

7 Sign-off
==========

``signoff run -j 6 signoff/scu.toml`` (signoff 1.6d), started by hand on
the final database, netlist, parasitics and GDS of this run, with the
configuration of ba219e9. It took 5,340 s and ended SIGNOFF OPEN (20 checks
passed; every miss matched an open row of signoff/pending, whose figures
were still run 25's):

* Passed: lock, size, placement, design, structure, grid, crossings,
  parasitics, corners, bench (15 of 15), macros, power, coverage,
  constrained, exceptions, sdc, ir, gatesim (22 of 22), levels, goals. Not
  applicable: rebuilt, frozen, antenna, faults.
* slack: setup -5.0 ps at SS (4 of 20,256 endpoints, 11.3 ps in all; the
  sponge's absorb_header register to its state); hold -10.0 ps at FF in
  both modes (74 endpoints, 242.5 ps in all; the join's joined registers
  to the sequencer's held_sums). On the worst path, held_sums is clocked
  at 326.0 ps at FF through its clock gate, behind five of leaf
  balancing's delay cells, and the join's register at 261.3 ps; the one
  hold buffer that global routing's repair gave it left +7.8 ps there.
* electrical: max slew at SS on 367 pins (run 25: 2,768), worst 0.438 ns on
  u_sequencer._5558_/B1, a push_data multiplexer input at the crowded
  corner; at TT on 150 and at FF on 223 pins, worst the sponge's
  squeeze_data scan enables (0.376 and 0.394 ns).
* clocks: the port registers' spread from their mean is 91.9 ps at SS,
  65.9 ps at TT and 50.2 ps at FF against 50 ps (138 of 669 port
  registers over at SS; the result's dout_data registers are the early
  ones, at 388.6 ps against a mean of 480.5 ps at SS); clock slew 69.2 ps
  at TT against 60 ps on 6 pins of the result FIFO (run 25: 81.6 ps on 24).
* lvs: 55 shorts (run 25: 122), at the router's violations (push_data,
  the join's sums and the sponge's nets among them).
* routing: 29 of 33 rule items fail, the router's 1,557 violations.
* drc: on 200 of the die's 999 windows, 118 markers in 8 rules that stock
  blocks do not break (M4 bends 6, M4 spacing 66, M5 20, M6 8, V4 14, V5 2,
  V6 2), all within x 39 to 51 um, y 40 to 48 um (run 25: 272).
* rtl: the proof left 4 of 8,311 registers undecided
  (u_challenge.r_mont[25], u_join.g_value[1].shifted[15], [23] and [24]);
  rtl and equiv: the tiles' scan_in[0] pins, which the top's chains drive
  after stitching (the rows whose reason starts with 'tool:').
* mutants: control 65% against 70%, as before.
* record: runs/signoff.csv has no row for scu.

Every miss stands in a row of signoff/pending, now with run 26's figures.

8 Own checks
============

Run on this run's final netlist, parasitics and database with the tile's
final views (make with CHECK_TOP_NETLIST, CHECK_TOP_SPEF, CHECK_TOP_ODB,
XSIM_TOP_NETLIST and SCAN_TOP_DB pointing at a copy of them):

* check-pins-top: passed, 1,548 pin pairs across 10 channels at zero
  offset.
* check-physical: passed; tile utilization 56.5% of synthesized cells
  (target 58% within 2), SLVT share 0% at both levels, channels 8.022 to
  8.166 um.
* check-flat-timing: failed. Func: setup -5.0 ps at SS and hold -10.0 ps
  at FF, as in sign-off. Shift: setup -4,199.3 ps at SS from scan_en to
  u_tile_r1c0's read clock gate's test enable (run 25: -4,709.8 ps), hold
  -10.0 ps at FF. All 80 tile-to-tile hop checks passed (setup +134.0 ps
  or more at SS, hold +47.2 ps or more at FF).
* check-skew: failed. core_clk skew across the levels 175.9 ps at SS,
  130.2 ps at TT, 104.5 ps at FF against 100 ps (run 25: 199.0, 160.9,
  140.6 ps); neighbour hops cmd_r0_c0_c1, sum_r0_c2_c1, cmd_r0_c1_c2 and
  cmd_r1_c1_c2 read 30.4, 35.7, 38.0 and 32.2 ps at SS against 30 ps, the
  other eight 30 ps or less.
* xsim-top: passed on the top's final netlist with the tile's final
  netlist.
* scan-top: passed on the netlists written from both levels' final
  databases: nine chains, each shifted its bits as expected.

9 What the next run should change
=================================

* Keep the wires that pass the control unit's lowest rows off M2 to M4
  there, and off M3 in the sponge's west rows beside the pocket, so that
  the multiplexer's pins keep their tracks: run 27 (top_27.rst).
* Hold at FF between the join and held_sums needs about 20 ps more than
  global routing's estimate gave it, or the hold repair on the routed top.
* The result registers' clock (the port skew) and the core_clk skew across
  the levels are open; neither has had a run of its own.
