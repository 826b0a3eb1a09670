.. ============================================================================
.. top_28.rst : record of run 28, the top's ECO stage on run 27's routed
..              database
.. ============================================================================

======================================================================
Run 28: scu's routed layout mended in place by the ECO stage
======================================================================

1 Why
=====

Run 27's route stage (top_27.rst) left 31 router violations, 28 of them
in the control unit's lowest rows at the pocket's mouth, and on its
extracted parasitics missed setup by 55.8 ps at SS (the push_data
multiplexer's AO21x1 cells driving long wires to the result FIFO) and hold
by 14.2 ps at FF (11.4 ps in sign-off, column 0's SRAM address pins); its
sign-off also read the result's dout_data registers clocked about 90 ps
before the mean of the registers, against a port budget of 50 ps, and 285
pins over the slew limit at SS. Run 28 takes run 27's route-stage database
through the top's new ECO stage (flow/top/eco.tcl), which mends these on
the routed database and then routes on from it, and on to GDS.

2 Trials before the run
=======================

All in scratch sessions of four or eight threads on run 27's route-stage
database and its extracted parasitics, with the script's edits but without
its routing.

* The setup repair alone (resizer moves, 5 ps margin) took setup from
  -55.8 to -35.2 ps by resizing 17 cells; the rest was din_valid's path to
  the ingress data gate's enable, behind two hold cells that global
  routing's hold repair had put between the port and its input buffer
  (35.5 ps). Their other loads had 23.1 ps of hold to spare at FF with
  both cells in.
* The hold repair with the clock tree's margin of 12 ps found 2,006
  endpoints below it and inserted 2,050 hold cells. At FF, 102 endpoints
  were below 0 ps, 151 below 2, 250 below 4 and 918 below 10 ps; sign-off
  had read this layout's hold 2.8 ps better than the stage's parasitics.
  The stage takes 5 ps.
* Taking out every port's hold cells (516 ports had at least one) before
  the repair made the resizer crash in its slew repair, and the resizer's
  own remove_buffers stopped on the global router's incremental data
  (GRT-0703). The stage takes out din_valid's two alone, before the
  parasitics are read.
* The level's legalization (legalize_cells) moved 53 of the 437 new and
  cleared cells more than 20 um (a wire buffer 240 um, from the strip's
  east part to the control unit's region, and one on challenge_out_valid
  63 um north of the challenge unit's region): it joins a new buffer to the region of the cells around its
  tree and brings it inside, and takes a buffer that stands inside a
  region only where global routing's results are loaded, which they are
  not in the ECO stage. A first start of the run was stopped at the
  router's start for this. The stage now joins each new cell to the region
  it stands in and moves cells on a macro just clear of its nearest edge:
  8 cells then moved more than 10 um, at most 29.9 um.

3 ECO stage
===========

The scripts of commit e53258e, on twelve threads, from run 27's
route-stage database (``make top-gds``). From the stage's log:

* din_valid's hold cells hold12384 and hold9174 taken out: setup at SS
  -55.8 ps (TNS -1,035.7 ps, against -1,114.4 with them).
* Five BUFx2 delay cells between the output clock gate and its subtree:
  its 129 registers from 430.3 to 524.2 ps at SS, against 524.1 ps for all
  7,945 core_clk register pins.
* repair_design: 115 nets over the slew limit, 86 buffers, 21 cells
  resized; setup -41.1 ps (TNS -350.8 ps).
* Setup repair: 8 cells resized, one pin swap; setup -4.4 ps (TNS -4.4
  ps, the ingress data gate's copy 2 enable).
* Hold repair, 5 ps margin, off the input ports' nets: 325 endpoints, 323
  hold cells; hold +5.0 ps at FF and at SS, setup -3.6 ps.
* 23 cells taken out of a box at the pocket's mouth (x 39.5 to 43.5 um, y
  40.0 to 40.81 um), where 28 of run 27's 31 router violations lay, under a
  new placement blockage; 139 new cells joined the region they stood in,
  18 moved off a macro, 18 clear of the keep-out, fences and blockages;
  437 cells legalized, 8 of them more than 10 um. 939 nets lost their
  wires.

These figures rest on the route stage's parasitics for the nets that kept
their wires.

4 Routing
=========

Attempt 1 of the router: pass 0 ended with 6,379 violations (23.6 min),
pass 1 with 936 (23.0 min); pass 2 stopped on ``[ERROR DRT-1231] Pin
u_sequencer.cmd_chal\[19\]_reg/D does not have access point``, the pin
on which run 27's continued routing had stopped too. route_on
(flow/common/reroute.tcl) took the wires off its net (u_sequencer._3294_)
and started again. Attempt 2: 7,260, 1,815, 1,755, 919, 893, 890 and then
889 to 885 violations to the cap of 24 passes (passes 0 to 3 took 25.2,
25.5, 10.5 and 9.2 min, the later ones about a minute each). The stage
ran from 19:22 to 22:22.

The last report's 885 markers: 634 metal spacing (244 on M1, 351 on M2),
112 shorts, 103 end-of-line keep-out, 21 end-of-line spacing, 13 cut
spacing, 4 cut shorts; 410 of them name a supply net and 453 a clock tree
net (the root nets of gated subtrees, with their non-default rule), 559
in the open core, 168 in the control unit's region and 144 in the sponge's
fence. 242 of the 887 markers of pass 13 lay within 1.5 um of a cell that
the stage added.

5 Final stage
=============

The final stage stopped in check_placement (DPL-0033), so run 28 has no
final database or GDS:

* nine overlaps, each with a cell that the repair had resized (INVx1 to
  INVx2 in seven of them, AO21x1 to AO21x2 in two; compared with run 27's
  database): the stage had locked every existing cell before the repair,
  and a resized cell keeps its place but not its width;
* 15 cells off the rows: 14 of the 23 cells from the box at the pocket's
  mouth (13 of the sequencer's and an older hold cell) and a tap cell in
  the box's lowest row, which the new blockage overlapped.
  evict_misplaced_cells had moved the box's cells to its nearest clear
  side, which was the pocket, where no row lies, and the legalizer left
  them there.

Timing of the ECO stage's database on its own extraction (a scratch
session; extract.tcl with CHECKPOINT=eco, then the stage's corners): setup
-1,413.5 ps at SS (TNS -93,334.8 ps), on a path through one of those
cells (g_column[3]'s tail_out_data into the sequencer's tail_data
registers, through the AO221x1 u_sequencer._5586_ in the pocket driving 48
fF at a slew of 810 ps; the worst path of the other endpoints, -851.5 ps
into tail_data[42], was not read); hold +3.3 ps at FF and +5.4 ps at SS. The output
registers' mean clock arrival at SS was 523.1 ps against 524.9 ps for all
core_clk registers (430.3 against 522.6 ps on run 27), so the delay cells
held after rerouting.

6 What changed for the next run
===============================

Commit 47301c4: resized cells are unlocked for the legalizer; the box
clearing is taken out (a new placement blockage did not make the
legalizer move the cells under it either, and the tap cell in the box's
lowest row overlapped it: a scratch session of the script with the box
kept failed check_placement on 24 cells); check_placement now runs in the
ECO stage before the routing, so that an illegal placement stops the stage
before the hour of routing. On run 27's database (a scratch session
without the routing): 28 resized cells unlocked, 442 cells legalized, 8 of
them more than 10 um, 875 nets to reroute, and the placement check passes.
The stuck violations of section 4 are not yet explained by these faults
alone: 645 of the 887 markers of pass 13 lay more than 1.5 um from any
added cell, many of them between the root nets of gated clock subtrees
(with their non-default rule) and the supply rails on M1 and M2 at clock
gates in the open core. One guess, that the global router's incremental
pass rewrites the guides of nets it did not reroute, was tried on run
27's database: an incremental pass without edits changed the guides of
none of the 60 clock root nets and left the design's 482,376 guides as
they were. Run 29, the same database through the ECO stage of 47301c4,
was started at the end of this record's work; it is not part of this
record.
