.. ============================================================================
.. top_35.rst : scu with the reset mend, from the floorplan to sign-off
.. ============================================================================

=====================================================
Run 35: scu with the reset mend, routed, and sign-off
=====================================================

1 What the run is
=================

Run 35 is the top of run 34 (the RTL and constraints of commit 8835885,
synthesized netlist unchanged) built by make from its floorplan on with
the flow of commit 4fbd8d5, on run tile 11's tile. The tile was not
changed: its global route stage rebuilt after the edit of
flow/common/global_route.tcl to the same database bytes, and make stopped
there. ``signoff run -j 4 --record signoff/scu_tile.toml`` on it (run tile
12) gave SIGNOFF PASS with run tile 11's figures (setup +19.6 ps at SS,
hold +12.5 ps at FF).

2 The two causes of run 34's stop
=================================

Both were traced in scratch sessions on run 34b's placement and clock tree
databases, with the stage scripts as committed and a write of the
database before the hold repair.

Clock tree stage. The setup repair left +10.05 ps at SS. The hold repair
then added 3,880 buffers, and the legalization after it moved 1,639 cells:
103 by more than 5 um and four by more than 20 um. Those four were the
buffers rebuffer7561 to rebuffer7564, which the setup repair had put on
the sponge's absorb_header path at (48.5, 71.1) to (48.6, 73.8) um, inside
the sponge's fence. Their buffer tree touches the sponge and cells of no
group, so they joined no region, and the step that moves cells clear of
fences that they do not belong to took them 49 to 55 um south to the
strip (the fence's west side is the control unit's region, its south side
the free strip). The path from absorb_header to the state registers then
read -92.9 ps at SS, and 378 of the sponge's state registers missed setup.
The rule that joins such a buffer to the region it stands in applied from
global routing on only (hooks.tcl); it now applies from the clock tree on.
A scratch clock tree stage with that change, on the same placement,
moved no cell more than 17.0 um and left 12 setup misses, none in the
sponge.

Global route stage. Of the slew repair's 198 buffers, 94 stood in the
sponge's fence without belonging to it, 7 in the join's region, 31 in the
control unit's, 3 in the challenge unit's and 11 on an SRAM (column 0's
SRAM s0). The stage's hold repair legalizes its own buffers together with
every unlegalized cell, within 500 sites by 100 rows (about 27 um), and
keeps cells out of fences; it stopped with DPL-0036 on 444 cells, the
first of them these wire* and load_slew* buffers. The stage now lets the
level legalize first (before_hold_repair: the top's legalize_cells), and,
like the clock tree stage, goes on with what was repaired if the hold
repair stops. In a scratch session on run 34b's global route database
after its setup repair (placement parasitics), the hold repair then
placed 1,780 buffers for 1,413 endpoints and legalization moved no cell
more than 11.0 um.

3 Stages
========

From make's log and the stages' reports:

==================  ========  ================================================
Stage               Time      Result
==================  ========  ================================================
floorplan, grid     68 s
placement           235 s     the same as run 34b: setup -99.9 ps on ideal
                              clocks (TNS -27,678.8 ps), hold +9.4 ps
clock tree          268 s     60,666 instances, 70,695.6 um2 (72.5%); setup
                              -71.6 ps at SS (TNS -96.3 ps; run 34b: -116.6
                              ps, TNS -65,343.5 ps), hold +9.2 ps at FF
global route        1,301 s   no overflow; 702,236 um; slew repair 188
                              buffers in 122 nets; setup -76.7 ps at SS after
                              its repair (TNS -1,347.1 ps), hold +4.7 ps at
                              FF after 2,233 hold buffers for 1,165
                              endpoints (-67.3 ps before)
==================  ========  ================================================

The clock tree stage: 10 clock gate copies, leaf balancing with 148 delay
cells ahead of 47 clock gates and 272 ahead of 196 of 842 leaves (target
448.5 ps), then 42 ahead of 39 leaves (target 459.8 ps), the SRAMs' clock
through 1 to 4 cells each, the tiles' trunk (1 repeater, 2 rows, 4
leaves), one delay cell ahead of the trunk and one ahead of the top's
tree, and 3,881 hold buffers. Its worst setup path at SS runs from
dout_ready, through three hold cells ahead of its input buffer and two
after it, to the result's output gate enable (u_egress.u_output_gate),
whose clock arrives 259 ps before the port's; the global route stage's
setup repair mended it. After global routing the worst paths are
din_valid into the ingress data gate's two early copies (-76.7 and -73.1
ps) and u_join.out_valid into the result FIFO (-68.4 ps), as in run 33.

4 Routing and the ECO stage
===========================

==================  ========  ================================================
Stage               Time      Result
==================  ========  ================================================
route               1,810 s   two passes (ROUTE_PASSES 1), 4,997 violations
                              after the second; on the ECO stage's extraction
                              of it, with din_valid's hold cell out: setup
                              -165.3 ps at SS (TNS -9,012.2 ps), hold -35.0
                              ps at FF, -23.7 ps at SS
ECO                 5,039 s   edits below, then every signal wire off and the
                              whole top routed again from the guides: 17
                              passes (23,963, 4,647, 3,862, 355, 74, 75, 65,
                              30, 28, 7, 7, 5, 4, 4, 3, 3 and 1 violations),
                              no restart
final               77 s      setup -105.5 ps at SS (TNS -5,513.2 ps), hold
                              -6.1 ps at FF, +13.4 ps at SS
GDS, views          100 s     four view sessions, one a corner
==================  ========  ================================================

The ECO stage's edits, from its log: the port registers' clock (4 delay
cells each behind the result's output gate and the ingress data gate's
two early copies, which brought their registers' mean at SS from 459.2,
469.8 and 467.3 ps to 529.2, 535.0 and 540.1 ps against 532.7 to 535.7 ps
for all core_clk registers), 21 clock leaf buffers moved to their
registers (the farthest 46.9 um away), then round 1: slew repair (202
buffers in 245 nets; setup -50.9 ps), setup repair to -7.6 ps (11 cells
resized), hold repair to +10.0 ps at FF (139 buffers), and legalization
of 1,218 new or resized cells, of which 92 were first moved just clear of
a macro's edge; 1,185 cells moved, 16 of them more than 10 um, the
farthest nine (wire13900 and wire14013 to wire14031) 23.7 to 28.2 um.
Round 2 found nothing more on the estimates of the moved cells' nets
(setup -7.6 ps at SS, hold +10.0 ps at FF). 2,387 nets changed.

On the final stage's extraction, setup is -105.5 ps at SS. The worst paths
run from u_sequencer.header_go_reg through the NOR2x1 u_sequencer._5120_
in the control unit's region, which drives absorb_data[189] with 35.2 fF
(448.8 ps slew, 180.8 ps) to wire13900, one of the moved buffers, 48 um
away in the strip under the sponge (194.3 ps); and from
u_join.out_valid_reg through the sequencer's push logic, where the
AO21x2 _5767_ drives 32.4 fF to place4274 in the strip (213.4 ps, then
191.6 ps to the result FIFO). The ECO stage's estimate of those nets,
after its legalization, was far below their routed load. The slew misses
start at the same moved buffers (wire14026/A 582.3 ps at SS,
wire14013/A 547.5 ps).

5 Sign-off
==========

``signoff run -j 8 --record signoff/scu.toml`` on run 35 (signoff 1.6d),
three times: first with the configuration of 4fbd8d5, then with the
pending rows updated to run 35's figures and a first mend of the shift
constraints, then with the mend of section 6, as the recorded run. The
last run's verdict and items:

::

   SIGNOFF OPEN scu (not signed off): 23 passed; open: equiv, rtl,
   routing, slack, clocks, electrical

Every item that failed has its row in signoff/pending:

* slack: setup/func/SS -105.5 ps (132 of 20,258 endpoints, the paths of
  section 4), hold/func/FF and hold/shift/FF -5.4 ps
  (u_egress.g_entry[0].value[99] into value[95]'s scan input, 2
  endpoints); 33 of 36 items passed, among them setup at TT and FF, hold
  at SS and TT, and every port and shift-mode output item.
* electrical: slew over 320 ps on 120 pins at SS, 99 at TT and 175 at FF,
  in both modes (worst wire14026/A, 582.3 ps at SS).
* clocks: port skew of core_clk 81.4 ps at SS, 69.4 at TT, 62.1 at FF
  against 50 (three of column 2's SRAM write data registers, the worst
  g_column[2].u_feeder.sram_wdata[89] at 420.7 ps against a mean of 502.1
  ps at SS); clock slew 93.7 ps at TT against 60 at core_alive_reg/CLK,
  in both modes.
* routing: one M4 spacing violation between push_data[70] and the routing
  obstruction at the pocket's edge, at (40.035, 15.708) um.
* rtl: 1 of 8,312 registers undecided (u_challenge.r_mont[25]); rtl and
  equiv: the eight tiles' scan_in[0] pins, which stitching drives from the
  top's chains ('tool:' rows).

The first run ended SIGNOFF FAIL on its output_setup items in shift mode
(section 6) and on four stale pending rows (setup and hold at TT, LVS
shorts, the old routing row); the second ended SIGNOFF FAIL on sdc alone.
The recorded figures (runs/signoff.csv): setup -0.105 ns, hold -0.005 ns,
40,866 timed endpoints, 17 exceptions covering 1,147 endpoints, 38,997
synthesized cells, cell area 7,260.5 um2, wire length 636,734 um, power
116.5 mW.

What passed: lock, size (38,997 synthesized cells, cells inside scu_tile
not counted), placement, grid, crossings, structure, design, parasitics,
corners, macros, bench, lvs, power (116.5 mW, with each tile at its own run's
6.758 mW; an estimate where it rests on the SRAMs' typical-only view),
exceptions, constrained, sdc, coverage, ir, gatesim, mutants, drc (none
beyond a stock block's on 200 of 999 windows; 125,980 markers in 18 rules
that stock blocks break too), levels and goals. LVS has no short (run 31 had 2). The 'tool:' rows were tried again: a copy of the
configuration with u_tile_*/scan_in* under [[inserted]], run with --only
equiv, was refused the same way (u_tile_*/scan_in* matches no port of the
final netlist).

6 The shift mode's reset bounds
===============================

The reset mend (8835885) put one gate between each raw reset and the
handshake outputs of its domain. The shift mode's constraints bound every
path from a reset port at 1,000 ps, from which the output's port budget of
3,000 ps (30% of the 10 ns shift clock, the specification's least) is
taken, so the required time was -2,000 ps, and the first sign-off of run
35 read output_setup -2.13 ns at every corner in shift mode, on core_rst_n
to dout_valid and din_ready and fabric_rst_n to hreadyout, hresp and irq
(5 endpoints). The second sign-off, with those paths bound at the shift
budget plus the functional mode's time inside the macro (3,100 to 3,200
ps), met them but failed the sdc check: the specification allows no
set_max_delay longer than 1 ns. In shift mode the five port-to-port paths
are now false paths, with the reason written beside them: while the
chains shift only scan_out carries data, no scan output depends on a
reset, and the functional outputs are not sampled, which the integration
notes (section 5) now state. Every other path from the resets keeps its
1 ns bound in both modes. No stage reads the shift constraints, so the
layout is unchanged; the stages' input lists (flow/top/top.mk) now name
the functional constraints alone, which makes the next make rebuild the
top from placement.

7 Timing views without the port driver
======================================

The routed top's SS view was written twice with ``flow/common/views.tcl``
(final stage, extracted parasitics, propagated clocks): by make, from the
functional constraints, which leave the port driver out when the views are
written, and in a scratch session from a copy of the same constraints with
the driver on every input. din_valid's constraint tables and core_clk's
clock tree paths:

==========================================  ===========  ==========
Table (SS)                                  with driver  as written
==========================================  ===========  ==========
din_valid hold_rising, rise / fall          386.6 /      388.5 /
                                            389.1 ps     391.1 ps
din_valid setup_rising, rise / fall         -72.3 /      -76.5 /
                                            -86.2 ps     -90.5 ps
core_clk min_clock_tree_path, rise / fall   375.0 /      369.2 /
                                            403.8 ps     397.9 ps
core_clk max_clock_tree_path, rise / fall   573.3 /      566.7 /
                                            633.1 ps     626.5 ps
==========================================  ===========  ==========

The driver adds about 6 ps to the clock tree paths and 4 ps to the setup
tables, and takes 2 ps from the hold tables, so a view with it would read
hold 2 ps better than the macro has. As for the tile, write_timing_model
writes scalar tables, one value an arc.

8 Own checks
============

From ``make -k`` of the own checks on run 35's final databases, netlists
and extractions (the flat-timing sessions and their bad inputs repeated
twice, after each mend of the shift constraints and of the fault case,
on copies of the same netlists and extractions, so that make would not
rebuild the top from the changed stage input lists; the figures below
are from the last):

* Top floorplan (placed and routed): keep-out, port sides, eight R0 tiles
  and routing layers (1,067,550 shapes of 54,514 routed nets up to M7)
  pass; every bad input fails as expected.
* Physical: tile utilization 56.5% of the core (target 58% within 2),
  SLVT share 0.0% at both levels, 10 channels of 8.022 to 8.166 um; pin
  alignment: 1,548 pin pairs across 10 channels at zero offset. Bad
  inputs fail as expected.
* Flat timing fails: func setup -105.5 ps at SS (the path of section 4),
  hold -21.9 ps at SS (din_data[256] into u_ingress.beat_data[256]) and
  -8.0 ps at FF (scan_in[0] into u_sequencer.end_sums[0][18]'s scan
  input); shift setup +634.1 ps at SS (core_rst_n into
  u_ahb.data_refuse; -2,126.8 ps at core_rst_n to dout_valid with the
  shift constraints of 4fbd8d5, +13.4 ps with the bounds of the second
  sign-off), shift hold -13.4 ps at SS and -14.0 ps at FF on the same
  paths. Every neighbour hop passes setup
  and hold. Sign-off reads hold at SS as met; the flat sessions take the
  port budgets from the mean clock arrival over the tiles' registers too,
  which may account for the difference at din_data[256] (not traced).
* core_clk skew fails: 184.6 ps at SS (earliest column 3's SRAM s1 at
  379.5 ps, latest u_sponge.state[1111] at 564.1 ps), 161.0 ps at TT,
  146.9 ps at FF, against 100 ps; every neighbour hop within 30 ps (13.5
  ps at most at SS).
* The bad flat session's fault case (tests/cases/flat_slow_hop_late_tile.tcl)
  stopped with an error on run 35: it looked for the wire from core_clk's
  net to tile r1c3's clock pin, which since the tiles' trunk hangs on a
  trunk leaf. It now takes the driver on the net outside the tile and
  stops with a message where it finds none. Mended, the slow hop, the late
  tile and the SS-only late capture fail as intended (hop sum_r0_c1_c0
  setup -489.1 ps, cmd_r1_c2_c3 hold -90.0 ps at FF, cmd_r0_c0_c1 hold
  -55.1 ps at SS and +120.7 ps at FF, skew 387.0 ps), and ``make
  check-own-bad`` ends with every bad input failing as expected.
* Four-state reset simulation of the routed top (105 core_clk and 53
  fabric_clk cycles, 0 unknown control values, 0 mismatches) and the scan
  shift through all nine chains pass; the damaged netlists are rejected.

9 Open
======

* Setup at SS (-105.5 ps) and the slew misses behind the ECO stage's
  moved wire buffers: the stage's slew repair puts buffers on macros, its
  legalization moves them to a macro's edge, and its estimate of the
  nets afterwards misses their routed load. The sequencer's absorb data
  into the sponge and its push data into the result FIFO cross 30 to 50 um
  from weak gates.
* Hold at FF (-5.4 ps on two scan inputs in the result FIFO) after the
  ECO stage's hold repair to +10.0 ps on its own parasitics.
* Port skew (three of column 2's SRAM write data registers 81.4 ps early
  at SS), clock slew at core_alive_reg (93.7 ps at TT), core_clk skew
  across the levels (184.6 ps at SS), one router violation at the pocket's
  edge, one undecided register in the RTL proof, and the tiles' scan
  inputs in the two equivalence checks ('tool:').
* The din_valid path into the ingress data gate's first copy (-7.6 ps on
  the ECO stage's parasitics; not among sign-off's five worst paths at
  SS, and its own slack there was not read): the ECO stage
  puts its delay cells behind the gate, where the gate's own clock stays
  early; ahead of the gate they would give its enable the same time.
