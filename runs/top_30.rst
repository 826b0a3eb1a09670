.. ============================================================================
.. top_30.rst : record of runs 29 and 30, the top's ECO stage on run 27's
..              routed database
.. ============================================================================

======================================================================
Runs 29 and 30: scu's routed layout mended by the ECO stage, to GDS
======================================================================

1 Why
=====

Run 28 (top_28.rst) took run 27's route-stage database through the top's
first ECO stage and left 885 router violations and an illegal placement.
Commit 47301c4 mended the placement faults; run 29 tried it, and run 30
routed the whole layout again from the guides after the edits.

2 Run 29
========

The ECO stage of commit 47301c4 on run 27's route-stage database, twelve
threads (``make top-gds``), started at 22:33. The edits were those of run
28 without the box at the pocket's mouth: 28 resized cells unlocked for the
legalizer, 442 cells legalized, the placement check passed, and 875 nets
lost their wires. The router's first attempt stood at 4,235 violations after
pass 0 and 902 after pass 1 (run 28: 6,379 and 936); its pass 2 stopped on
``[ERROR DRT-1231] Pin u_sequencer.cmd_chal\[19\]_reg/D does not have
access point`` once more, the third run from this database to stop there,
on a net that no edit had touched. route_on took that net's wires off and
started a second attempt, which was a fifth of the way through its pass
0 (2,217 violations counted so far) when the run was stopped with the
working session that had started it. Run 29 has no ECO database; its
stage log was overwritten by run 30's.

3 What changed for run 30
=========================

Commit 786d34c: after the incremental global route, the ECO stage takes
every signal wire off (the nets keep their guides), and the detailed
router routes the whole layout from the guides, as the route stage did.
The reasons, from runs 27 to 29: the router's first three passes take the
whole die either way (run 29's passes 0 and 1 took 31 and 30 minutes at
twelve threads, the route stage's 33 and 34), starting from the routed
wires stopped in pass 2 on DRT-1231 in three of three runs, and after the
restart run 28's router stood near 885 violations for 19 passes, where the
route stage, from guides alone, had come down to 31 in eight. The router's
passes were cut from 24 to 16, so that the stage ends within about three
hours. The same commit derives the locked cells from the kept masters and
corrects two comments; the edits are unchanged.

4 Run 30: ECO stage
===================

The scripts of commit 786d34c, on twelve threads, from run 27's
route-stage database (``make top-gds``, 00:23 to 02:26, the stage 7,268 s,
the final stage 129 s, the GDS 21 s). From the stage's log, on the route
stage's extracted parasitics:

* din_valid's hold cells hold12384 and hold9174 taken out: setup -55.8 ps
  at SS (TNS -1,035.7 ps), hold -14.2 ps at FF and -1.2 ps at SS.
* Five BUFx2 delay cells between the output clock gate and its subtree:
  its 129 registers from 430.3 to 524.2 ps at SS, against 524.1 ps for all
  core_clk register pins.
* repair_design: 115 nets over the slew limit, 86 buffers, 21 cells
  resized; setup -41.1 ps (TNS -350.8 ps).
* Setup repair (5 ps margin): 8 cells resized, one pin swap; setup -4.4
  ps (the ingress data gate's copy 2 enable).
* Hold repair (5 ps margin, off the input ports' nets): 325 endpoints, 323
  hold cells; hold +5.0 ps at FF and at SS, setup -3.6 ps.
* 28 resized cells unlocked; 139 new cells joined the region they stood
  in, 18 moved just clear of a macro, 2 out of the keep-out and fences;
  442 cells legalized, 8 of them more than 10 um (at most 29.9 um, the
  wire buffer wire12670); the placement check passed.
* 875 nets changed by the edits, guided again by the incremental global
  route; then the wires of all 51,310 routed signal nets came off.

Detailed routing, one attempt, no DRT-1231: 21,567 violations after pass
0 (31.1 min), 4,189 after pass 1 (35.6 min), 3,286 (21.3 min), 201 (13.4
min), 22 (4.9 min), 3, 3, and 1 from the eighth report on, 1 h 53 min in
all (the route stage of run 27: 21,625, 4,115, 3,942, 534, 105, 78, 40, 35,
31 in 2 h 5 min). The last violation is a metal spacing on M4 between net
_3250_ and the routing obstruction over the empty pocket (0 to 40 um in x
and y), at (40.035, 34.908) um. check_antennas found no violation (the
kit has no antenna rules). 61,905 cells, design area 70,797 um2 (72.6% of
the core, tiles and SRAMs counted).

The final stage's report, on its own extraction: setup -15.3 ps at SS
(TNS -41.6 ps; din_valid to the ingress data gate's copies 2 and 1, -15.3
and -10.2 ps, then the sponge's absorb_header to its state, -9.1 ps),
hold +1.8 ps at FF and -6.7 ps at SS.

.. image:: scu_route.png
   :width: 600

The routed top from this run's GDS (wires M2 to M7; ``make
top-picture-route``); runs/scu_route.png now holds run 31's picture.

5 Sign-off
==========

``signoff run -j 10 --record --out build/signoff_r30 signoff/scu.toml``
(signoff 1.6d), started by hand at 02:27 on this run's final database,
netlist, parasitics and GDS, with the configuration of 786d34c and the
pending rows of run 27. It took about an hour (drc 3,150 s) and ended
SIGNOFF FAIL, with 20 checks passed:

* Passed: lock, size, placement, design, structure, grid, crossings,
  parasitics, corners, bench (15 of 15), macros, coverage, gatesim (22 of
  22), power, exceptions, constrained, sdc, ir, levels, goals. Not
  applicable: frozen, rebuilt, antenna, faults.
* drc: every rule that stock blocks do not break passed on the 200 windows
  that the deck ran on (run 26: 118 markers in 8 rules); 122,312 markers
  lie in the 18 rules that stock blocks break too, which are not judged.
  The check failed only because signoff/pending still held a row for it.
* record: the run wrote 15 figures for scu to runs/signoff.csv (setup
  -0.015309 ns, hold -0.006697 ns, 38,614 synthesized cells, 116.43 mW
  among them); the check failed only because signoff/pending still held a
  row saying that no figures were recorded.
* slack: setup -15.3 ps at SS (5 of 20,256 endpoints, 41.6 ps in all:
  din_valid to the ingress data gate's clock gate enables, copies 2 and 1,
  then the sponge's absorb_header and the sequencer's header_go into the
  sponge's state); hold -6.7 ps at SS and -1.0 ps at TT in both modes on
  one endpoint (tile r0c0's sum_o_g2[25] into the sequencer's
  end_sums[0][87]); hold at FF met (run 27: setup -55.8 ps, hold -11.4
  ps at FF).
* electrical: max slew on 82 pins at SS (worst 0.399 ns at place4190/A),
  27 at TT and 29 at FF (worst the sponge's squeeze_data scan enables,
  0.347 and 0.365 ns) in both modes (run 27: 285, 57 and 90).
* clocks: the port registers' spread from their mean 60.4 ps at SS (9 of
  669 over, the ingress beat_first register at 431.8 ps against a mean of
  492.2 ps) and 50.3 ps at TT (1 over) against 50 ps (run 27: 90.7 and
  64.2 ps, the dout_data registers early, now near the mean); clock slew
  64.4 ps at TT against 60 ps at column 3's feeder tag_output[2] register.
* lvs: 8 shorts, between feed_wr_data bits 31 and 63 of each tile (section
  7).
* routing: the router's one violation (section 4).
* rtl: the proof left 3 of 8,311 registers undecided
  (u_challenge.r_mont[25], u_join.g_value[1].shifted[15] and [24]); rtl
  and equiv: the tiles' scan_in[0] pins (the rows whose reason starts
  with 'tool:'). With u_tile_*/scan_in* listed under [[inserted]] in a
  copy of the configuration, ``--only equiv`` refused it again
  ("matches no port of the final netlist").
* mutants: control 65% (13 of 20) against 70%, as before.

After the run, the drc and record rows came out of signoff/pending and
the other rows took this run's figures. The whole run was not repeated
after that edit.

6 Own checks
============

Run on this run's final netlist, parasitics and database with the tile's
final views (``make -k CHECK_OUT=build/checks_r30 check-flat-timing
check-skew check-physical check-pins-top`` and ``make -k
SIM_OUT=build/sim_r30 ... xsim-top scan-top`` with the final netlists and
databases of both levels):

* check-flat-timing: failed. Func: setup -9.1 ps at SS (the sponge's
  absorb_header to state[547]), hold -6.2 ps at FF (u_tile_r0c0's
  sum_o_g2[25] register to the sequencer's end_sums[0][87]). Shift: setup
  +644.3 ps at SS (u_ahb's num_vars to the sequencer's split), hold -6.2
  ps at FF on the same path as func. Every tile-to-tile hop check passed.
* check-skew: failed. core_clk skew across the levels 174.6 ps at SS, 130.8
  ps at TT, 104.1 ps at FF against 100 ps (run 26: 175.9, 130.2, 104.5);
  at SS the earliest pin is column 0's second SRAM (398.4 ps) and the
  latest column 1's feeder tag_output[2] register (573.0 ps). Neighbour
  hops sum_r0_c2_c1, cmd_r0_c1_c2 and cmd_r1_c1_c2 read 34.1, 36.4 and
  32.2 ps at SS against 30 ps; the other nine pass, and all twelve at FF.
* check-physical: passed; tile utilization 56.5% of synthesized cells
  (target 58% within 2), SLVT share 0% at both levels, ten channels 8.022
  to 8.166 um.
* check-pins-top: passed, 1,548 pin pairs across 10 channels at zero
  offset.
* xsim-top: passed on the top's final netlist with the tile's final
  netlist.
* scan-top: passed on the netlists written from both levels' final
  databases: nine chains, each shifted its bits as expected.

7 Findings for the next runs
============================

* LVS shorts: each tile drives its constant feed_wr_data[31] and [63]
  (``{1'b0, write_upper, 1'b0, write_lower}`` in the lane) from one TIELO
  cell, since synthesis maps every constant of a module to a single tie
  cell (``hilomap -singleton`` in flow/common/synth.tcl). At the top the
  two bits are separate nets that nothing else loads, so the tile's layout
  joins two top nets, in each of the eight tiles. Each output port needs
  a driver of its own. The floorplan stage now gives every output
  port after the first on a net a copy of its tie cell, or a buffer: on the
  tile's synthesized netlist, in a scratch session, feed_wr_data[31], [63]
  and scan_out[0] got a TIELO each and scan_out[1] kept the shared net,
  from which the stitching moves it at placement. Dropping -singleton from
  hilomap instead gave the top 1,012 more tie cells (39,642 cells), and
  insbuf buffered 384 output ports of the tile. Both levels rebuild from
  the floorplan stage; run tile 8 (tile_8.rst) has it, the top's layout
  not yet.
* core_clk skew across the levels. In flat timing of run 27's final
  layout at SS (a scratch table of the check's func session, late
  arrivals), the top's registers lay from 422 to 608 ps, the tiles' flops
  from 432 to 507 ps; the dout_data registers at 427 to 432 ps were the
  early end (mended since by the ECO stage's delay cells). A scratch
  OpenROAD session on run 27's route-stage database and parasitics gave
  each clock leaf's mean at SS: three leaves of the register tree (44
  flops) at 434 to 457 ps, which got no balance cells; 394 flops over 560
  ps, among them the leaves behind column 1's read clock gate (593 to 603
  ps, with two balance cells ahead of the gate) and leaves 47, 52, 53, 54
  and 56 of the register tree (581 to 608 ps, two or three balance cells
  ahead of each; on leaf 52's path four more stand ahead of its parent
  buffer); and the SRAMs' clock pins at 422 to 494 ps. The tree was
  balanced on placement parasitics; on the routed layout the top's flops
  come about 50 ps after the tiles' and some balance cells overshoot. In
  the same scratch session, remove_buffers of one balance cell
  (clock_balance_232) took leaf 52's flops from 607.3 to 581.4 ps, and a
  BUFx4 inserted ahead of the tiles' trunk (insert_buffer -load_pins)
  moved all eight tile clock pins 25.0 ps later; both ran without an
  error and the timing followed. The SRAMs' paths have 440 to 700 ps of
  setup slack at SS, so their early clock serves the hold of their
  inputs, where the ECO stage's hold repair already worked (its last
  endpoint was column 3's SRAM data pin); moving their clocks later would
  take more hold cells there. So the 100 ps bound needs the balance
  redone on extracted parasitics at every level: the tiles' trunk later,
  balance cells off the late leaves, the early leaves delayed, and the
  SRAM clock advance traded against hold cells at their inputs.
