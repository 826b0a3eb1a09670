.. ============================================================================
.. top_27.rst : record of run 27, the top's routing with wires kept off the
..              control unit's lowest rows
.. ============================================================================

======================================================================
Run 27: scu routed with the control unit's lowest rows kept clearer
======================================================================

1 Why
=====

Run 26's detailed routing left 1,557 violations, 1,235 of them in the 10 um
bin at (40, 40) um and nearly all in the control unit's rows from y 40 to
46 um between x 38 and 46 um, just above the keep-out's corner and the
empty pocket (top_26.rst, section 5). Those rows hold 144 cells of the
sequencer's push_data multiplexer, and the global router sent the control
unit's wires to the strip and to the band east of the sponge through them
on M2 to M5, filling the pocket's mouth to about three quarters of M3 and
all of M5, while M7 carried 1.4% of its tracks. The global router had no
overflow there: its share of each layer's tracks (settings.tcl,
route_adjustments) is 0.05 to 0.15 on M2 to M5, so that M6 keeps its
capacity over the SRAMs, and it counts the tracks that the detailed router
cannot use beside a dense row of pins as free.

2 Trials before the run
=======================

All on run 26's clock tree database, scratch sessions of four threads, the
global router alone (no repair), counting afterwards the guides in boxes
(um of guide on each layer, a guide being one global-routing cell wide)
and the guides that cross the line y = 41 um.

* Boxes that overlap the keep-out, where the layers have no capacity,
  make the global router's count wrap round: GRT-0114 (``Underflow in
  reduce: cap, reducedCap: 0, 65529``) and derated resources above the
  original (-50% on M2). Those two trials were stopped and are void; the
  boxes now stay off the keep-out, and flow/common/load.tcl says why.
* A: 0.35 on M2 and M3, 0.3 on M4 and M5, over x 38 to 52 um above the
  keep-out and x 40.7 to 52 um beside it. B: 0.5 on M2 to M5 over x 38 to
  54 um. C: 0.45, 0.6, 0.4 and 0.2 on M2 to M5 over x 38 to 60 um, y 40.7
  to 52 um, and 0.3, 0.5 and 0.3 on M2 to M4 over the sponge's rows beside
  the pocket (x 46 to 60 um, y 24 to 40.7 um); the pocket itself, which
  has no cells, keeps its share. None overflowed.

.. table:: Guides in the control unit's corner (x 38 to 46 um, y 40 to 47 um)

   ==========  ====  =====  =====  =====  =====  ====
   Database    Nets  M2     M3     M4     M5     M7
   ==========  ====  =====  =====  =====  =====  ====
   run 26      931   1,768  1,606  1,283  1,014  322
   A           772   1,275  1,198  826    725    441
   B           728   1,158  1,029  723    649    502
   C           778   1,243  1,038  899    963    490
   ==========  ====  =====  =====  =====  =====  ====

B moved the wires just east of its box: M5 over x 56 um rose to 36 guides
of about 37 tracks. With C, the sponge's west rows (x 46 to 54 um, y 30 to
47 um) also carry 45% less on M3 (3,621 to 1,978 um) and the rows east of
them (x 54 to 62 um) 32% less (3,217 to 2,196 um), with the wire moved to
M5 and M7. C is what the flow now sets (flow/top/settings.tcl,
route_region_adjustments).

A scratch placement with fixed decap cells over every second row of x 36
to 46 um, y 40 to 47 um (96 DECAPx10, 44% of the box), to keep other cells
out of the corner, met setup after placement (+2.1 ps), but the
multiplexer's cells stayed: 51% and 44% of the corner's two lower 5 um
bins were other cells, on top of the decaps, with 628 and 570 pins (run
26: 51% and 49%, 619 and 636 pins). Global placement's pull towards the
strip outweighed its density there, as with run 26's notch trial. Not
taken.

3 Global routing
================

The scripts of commit 80ce803 (the region shares of C, read by
apply_route_adjustments in flow/common/load.tcl; the comment in the
settings was reworded after the stage ran) on run 26's clock tree
database; the stages before global routing are unchanged and were not run
again. Eight threads, 1,337 s.

* No overflow; M7 now carries 2.8% of its tracks (1.4% in run 26).
* The repair inserted 149 buffers on 101 nets for slew and 1,074 hold
  buffers (609 in run 26).
* Setup -24.1 ps at SS (TNS -142.6 ps), hold +6.2 ps at FF and +10.1 ps at
  SS (global_route_corners.rpt; run 26: +11.8, +7.8 and +5.2 ps). The
  worst paths run from the din_valid port, through two hold buffers that
  the repair put on it (48 ps), to the ingress data gate's enable; then
  from the join's out_valid register through the sequencer to the result
  FIFO (-12.9 ps).
* Guides in the corner box as in trial C: 786 nets, 1,255 um on M2, 1,043
  on M3, 915 on M4, 985 on M5, 542 on M7. Across y = 41 um in the three 2
  um columns from x 40 to 46 um: 23, 15 and 23 guides on M3 (run 26: 37,
  26, 42), 24, 14 and 20 on M5 (37, 25, 37).

Detailed routing of this database is running; its result is not part of
this record yet.
