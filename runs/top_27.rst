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

4 Detailed routing
==================

The route stage (scripts of 80ce803, twelve threads, passes 0 to 8) took
7,839 s (run 26: 15,985 s). Violations after each pass, from the stage's
log:

.. table:: Violations per pass

   ====  ========  ========
   Pass  Run 27    Run 26
   ====  ========  ========
   0     21,625    23,014
   1     4,115     6,275
   2     3,942     5,662
   3     534       2,343
   4     105       2,063
   5     78        1,887
   6     40        1,821
   7     35        1,718
   8     31        1,557
   ====  ========  ========

The passes took 33, 34, 22, 14, 4, 2, 8, 5 and 4 minutes (elapsed). CI
runs and a scratch session shared the machine during passes 0 to 3.

``make top-drc-map`` on the report after pass 1 (4,115 markers): no 10 um
bin held more than 270 (x 60 to 70 um, y 50 to 60 um, the sponge just
beyond the box of the region shares); the bin at (40, 40) um, which held
1,878 after run 26's pass 1, is not among the ten densest. On the last
report (31 markers): 19 in the bin at (40, 40) um and 9 in the one above
it, in the control unit's region (28), on M2 to M4, 16 of them naming the
sequencer's nets; 2 in the sponge and 1 in the open core.

5 ECO stage: further routing passes
===================================

The ECO stage of commit 16412de sends the router on from the routed
database when the route stage's last report has violations and no hold
repair runs (the top leaves it out). It read 31 violations in
route_drc.rpt.

On the route stage's extracted parasitics (eco_before_corners.rpt): setup
-55.8 ps at SS (TNS -1,114.4 ps), hold -14.2 ps at FF and -1.2 ps at SS
(run 26: -5.0, -10.1 and +2.3 ps). The worst setup paths run from the
join's out_valid register through the sequencer's select logic and its
buffer tree (fanouts of 53, 21 and 39) to the push_data multiplexer's
AO21x1 cells, each of which drives a 28 fF wire down to a BUFx2 at the
strip (158.7 ps, slew 364 ps), and on to the result FIFO's entries (206.2
ps). Global routing's estimate of the same path was -12.9 ps.

The ECO stage's first passes walk the whole die, as the route stage's
do: the first took 29 minutes and ended with 614 violations, the second
24 minutes and 614 again (on twelve threads, beside a CI run and the
sign-off run below). The third stopped the stage on
``[ERROR DRT-1231] Pin u_sequencer.cmd_chal\[19\]_reg/D does not have
access point``, so the stage wrote no database. The top's make file now
leaves this further routing out (TOP_ECO_ROUTE=0, flow/top/top.mk): the
ECO stage keeps the route stage's database with its 31 violations, as
before, until it reroutes the nets of such pins and goes on. With that
setting, ``make top-gds`` then ran extraction, the ECO stage (57 s), the
final stage (116 s) and the GDS (21 s); its final netlist is identical to
the scratch one of section 6 (compared with cmp).

6 Sign-off of the route stage's layout
======================================

So that the route stage's result could be judged while the ECO stage ran,
a scratch session ran the final stage (flow/common/final.tcl) on a copy of
the route stage's database, and the GDS was streamed from it as make
does, in a folder beside the top's build folder. ``signoff run -j 3 --only
slack,electrical,clocks,routing,lvs`` read that layout through a copy of
signoff/scu.toml whose [files] named it; nothing else in the copy
differed. It took 1,552 s and ended SIGNOFF PARTIAL, every miss matching an
open row of signoff/pending. Results:

* slack: setup -55.8 ps at SS (50 of 20,256 endpoints, 1,114 ps in all;
  the join's out_valid register to the result FIFO through the push_data
  multiplexer, as in section 5); hold -11.4 ps at FF (48 endpoints, 238.1
  ps in all; column 0's feeder address registers into its first SRAM's
  address pins) and -1.2 ps at SS (2 endpoints, from tile r0c0's sum
  outputs to the sequencer's end_sums), the same in both modes. Run 26:
  -5.0 ps, -10.0 ps at FF.
* electrical: max slew at SS on 285 pins (run 26: 367), worst 0.447 ns on
  place4582/A; at TT on 57 and at FF on 90 pins (150 and 223), worst the
  result FIFO's scan enables (0.353 and 0.373 ns).
* clocks: the port registers' spread from their mean 90.7 ps at SS and
  64.2 ps at TT against 50 ps (138 and 130 of 669 over; the result's
  dout_data registers early again), within 50 ps at FF; clock slew 65.6 ps
  at TT against 60 ps on one pin (column 3's feeder tag_output register).
* lvs: 14 shorts (run 26: 55), at the router's violations.
* routing: 11 of 15 items fail, the router's 31 violations: 28 in the
  control unit's region (x 39 to 46 um, y 40 to 58 um), one in the pocket
  against the keep-out's edge and two in the sponge.


7 What the next run should change
=================================

None of these has run yet.

* Setup: global routing's estimate of the push_data paths was 43 ps
  better than the routed wires gave. The multiplexer's AO21x1 outputs
  drive the long wires down to the strip, so a stronger driver or a
  buffer at the multiplexer, or a setup margin for global routing's
  repair, is the first thing to try; the setup repair on the routed top
  (resizing in place) is the other.
* Hold: the misses at FF are at column 0's SRAM address pins and the
  join's sums; the hold repair on the routed top, with only the changed
  nets rerouted, is to be tried on this layout. A scratch trial on run
  26's routed database (three threads, a hold margin of 2 ps) inserted
  45 hold buffers, counted 197 new cells in all, and also took the wires
  of every net within 1 um of them (4,424 nets, 4,024 of them routed): its
  first pass left 6,692 violations (1,557 before), so that wider
  rerouting is not the way. It was stopped after that pass.
* The ECO stage's first passes walk the whole die (24 to 29 minutes
  each), so its further routing costs about an hour at this size even
  with 31 violations left, and it must take the wires off a pin's net and
  go on where the router stops on DRT-1231, as on run 27.
