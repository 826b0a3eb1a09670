.. ============================================================================
.. top_31.rst : record of run 31, the top rebuilt on run tile 8, to GDS
.. ============================================================================

======================================================================
Run 31: scu rebuilt from synthesis on run tile 8, to GDS and sign-off
======================================================================

1 Why
=====

Run 30 (top_30.rst) left 8 LVS shorts, one in each tile: the tile drove its
constant feed_wr_data[31] and [63] from one tie cell. Run tile 8
(tile_8.rst) gives each output port a driver of its own and passes
sign-off. The top had to be built again on run tile 8's views and GDS. The
same run tries two changes to the top's flow, both from run 30's records:
the route stage stops early, since the ECO stage routes the whole layout
again, and the ECO stage repairs slew with margins and with the scan
enable's tree included.

2 What changed
==============

* Commit 75f2632: the top's route stage ends after the router's passes 0
  and 1 (ROUTE_PASSES 1; the router counts its last pass from 0, as
  e847e7c states in flow/top/top.mk). Its layout serves only the ECO
  stage, which extracts it, mends timing on those parasitics, takes every
  signal wire off and routes the whole layout from the guides. Run 27's
  route stage took 2 h 11 min for nine passes, and the ECO stage rerouted
  its 31 remaining violations along with everything else. The make
  settings of a stage (here ROUTE_PASSES) now join its inputs record, so
  that a change of them reruns the stage.
* Commit 3719509: the ECO stage's repair_design works with 10% slew and
  capacitance margins, and with the scan enable's case analysis lifted for
  that repair, as in the global route stage. Run 30's sign-off read 82
  pins over the slew limit at SS after the reroute, and the sponge's
  squeeze_data scan enables over it at TT and FF.
* Commit 6fc6d84: ``make signoff`` passes SIGNOFF_ARGS (such as --record)
  to each level's signoff run.

Every stage's inputs (scripts, settings, netlists and views) are those of
commit e847e7c; the stages up to the clock tree ran from the same files
before those commits (their input hashes are unchanged).

3 Run 31: synthesis to the route stage
======================================

``make top-gds``, with run tile 8's views and GDS. Synthesis (88 s),
floorplan (17 s; no output port needed a driver of its own), power grid
(87 s), placement (393 s: setup +11.5 ps at SS with ideal clocks, 54,091
instances, 69,997 um2, 71.8% of the core) and the clock tree stage (368
s) ran first. The tree: 8 SRAM clock pins off the builder's net, 58 clock
buffers moved off macros and the keep-out, leaf balancing with 131 delay
cells ahead of 48 clock gates and 221 ahead of 176 of 841 leaves (target
449.1 ps), then 33 more (target 459.3 ps), the tile trunk (1 repeater, 2
rows, 4 leaves), one delay cell ahead of the tiles' trunk and one ahead of
the top's tree (tile flops at 473.3 ps and top flops at 466.2 ps at SS on
placement parasitics), and 3,760 hold cells. After the tree: setup +9.6 ps
at SS, hold +8.8 ps at FF and +12.1 ps at SS (run 26: -13.0 and +9.9),
59,990 instances, 70,631 um2 (72.4%).

Global routing (1,433 s, eight threads): no overflow (M2 to M7 used 17.6,
22.7, 15.1, 13.8, 23.9 and 3.2%), 706,740 um of wire. Repair on its
parasitics: 231 buffers and 34 resized cells for slew, setup from -48.1 ps
to +13.0 ps (11 cells resized, one buffer), 1,303 hold cells for 746
endpoints. The stage's report: setup -31.5 ps at SS (TNS -81.4 ps), hold
+9.7 ps at FF and +12.6 ps at SS (run 27: -24.1 and +6.2).

The route stage (4,315 s, twelve threads): 23,852 violations after pass 0
(29 min), 5,586 after pass 1. Extracted by the ECO stage: setup -124.8 ps
at SS (TNS -4,428.2 ps), hold -21.9 ps at FF and -23.8 ps at SS, with
din_valid's hold cell out (run 27's route stage after nine passes: -55.8,
-14.2 and -1.2 ps). The extra violations of a two-pass layout cost timing
here; the ECO stage repairs on these parasitics and routes again.

4 Run 31: ECO stage
===================

From the stage's log, on the route stage's extracted parasitics:

* din_valid's hold cell hold12155 taken out.
* Five BUFx2 delay cells between the output clock gate and its subtree:
  its 129 registers from 431.1 to 524.9 ps at SS, against 525.5 ps for all
  core_clk register pins.
* repair_design with 10% margins and the scan enable free: 305 slew
  violations, 198 buffers on 300 nets, 82 cells resized; setup -72.4 ps.
* Setup repair (5 ps margin): 78 endpoints, 31 cells resized, one pin
  swap; setup +5.8 ps.
* Hold repair (5 ps margin, off the input ports' nets): 359 endpoints, 444
  hold cells; hold +5.0 ps at FF and +10.3 ps at SS.
* 103 resized cells unlocked; 251 new cells joined the region they stood
  in, 169 moved just clear of a macro, 5 out of the keep-out and fences;
  750 cells legalized, 52 of them more than 10 um (at most 36.9 um, the
  wire buffer wire12856); the placement check passed.
* 1,348 nets changed by the edits, guided again by the incremental global
  route; then the wires of all 51,098 routed signal nets came off.

Detailed routing from the guides, 17 passes (0 to 16): 24,208, 4,777,
3,997, 629, 208, 166, 147, 143, 143, 142, 120, 113, 36, 26, 26, 26 and 3
violations after each (run 30: 1 after its eighth report). The three lie at
the die's south edge near x = 87 um, below the result's dout_data
registers: shorts on M2 and M4 and an M3 spacing. Final stage and GDS
made.

.. image:: scu_route.png
   :width: 600

The routed top from this run's GDS (wires M2 to M7; ``make
top-picture-route``), which replaces run 30's picture in runs/.

The final stage's report, on its own extraction: setup -437.8 ps at SS
(TNS -100,510 ps), hold -6.0 ps at FF and +4.6 ps at SS. This is a
regression from run 30 (-15.3 ps). The worst path (u_sequencer.low_set_reg
to column 2's feeder sram_addr registers) passes the wire buffer
wire12779 (BUFx2) driving 74 fF with a 458 ps slew, and place6129 behind
it takes 741 ps. The ECO stage's repair_design with margins put 198
buffers in (run 30: 86), and its legalization moved 169 new cells from
over a macro to the macro's nearest edge (run 30: 18), up to 36.9 um; the
stage's log names only the ten largest moves (wire buffers among them,
not wire12779). The likely cause, not yet traced cell by cell: a wire
buffer placed over a macro to split a long wire then drives most of that
wire again from the macro's edge. The next ECO stage should keep its
wire buffers off the macros during the repair (or re-buffer the moved
ones), rather than move them afterwards.

5 Sign-off
==========

Not the whole run: the session had too little time left for drc. ``signoff
run -j 12 --out build/signoff_r31 --only lvs,slack,clocks,electrical,routing
signoff/scu.toml`` (signoff 1.6d) on this run's final database, netlist,
parasitics and GDS ended SIGNOFF PARTIAL, all five groups open:

* lvs: 2 shorts (VSS to net6613 on M4, net10998 to net7913 on M2), both at
  the router's remaining violations near (86.9, 1.4) um. The 8 shorts of
  run 30 between the tiles' feed_wr_data[31] and [63] are gone, as run tile
  8's own drivers intended.
* slack: setup -437.8 ps at SS (937 of 20,256 endpoints, 100.5 ns in all)
  and -113.6 ps at TT; hold -5.4 ps at FF and -0.2 ps at TT (tile r0c0's
  sum_o_g0[26] into end_sums[0][26]).
* electrical: slew on 355 pins at SS, 227 at TT, 237 at FF (worst 1.398 ns
  at place6129/A, the path above).
* clocks: port skew 75.7 ps at SS (306 of 669 port registers over; the
  ingress beat_data[212] register at 418.0 ps against a mean of 493.7 ps),
  68.0 ps at TT and 63.0 ps at FF against 50 ps (run 30: 60.4 ps at SS, 9
  registers); clock slew 76.9 ps at TT at 14 clock pins (run 30: 64.4 ps at
  one).
* routing: the router's 3 violations (section 4).
* Not run: every other group, drc and record among them. runs/signoff.csv
  still holds run 30's figures for scu.

6 Own checks
============

``make -k CHECK_OUT=build/checks_r31 check-flat-timing check-skew``:

* check-flat-timing: failed; func setup -437.8 ps at SS (the path above),
  hold -11.7 ps at FF in func and shift (u_tile_r0c0's sum_o_g0[26] into
  end_sums[0][26]). Every tile-to-tile hop's setup passed.
* check-skew: failed; core_clk skew 199.4 ps at SS, 170.2 ps at TT, 151.8
  ps at FF (run 30: 174.6, 130.8, 104.1); of the neighbour hops only
  sum_r0_c2_c1 fails (36.2 ps at SS, 31.1 ps at TT); the command hops now
  pass, as run tile 8's cmd_o_valid sits with its data registers
  (section 7).

Not run on this layout: check-physical, check-pins-top, xsim-top,
scan-top.

7 Findings for the next runs
============================

Clock arrivals by stage. Scratch OpenROAD sessions (SS only, late rising
arrival at each register's clock pin, grouped by the clock net that
drives the leaf) read run 27's database at four points: the clock tree
stage's database on placement parasitics with clock wires at M5's
resistance, as the stage balances them; its global-route database, routed
globally again in the session, on global-route parasitics; its route
stage's database on the route stage's extraction; and run 30's final
database on its extraction.

* The route stage's extraction foretells the final one: every leaf group
  within 4.1 ps, but for the output gate's subtree, which the ECO stage's
  five delay cells moved by 89 ps. So the ECO stage's parasitics are a
  sound base for balancing the tree.
* Placement parasitics do not: the gated subtrees' means moved by -53.0 to
  +82.6 ps from the tree stage to the route stage (standard deviation 25.8
  ps over the groups). Column 1's read clock subtree came 82.6 ps later,
  the sponge's state clock 50.9 ps later, column 2's read clock 53.0 ps
  earlier, and the eight tile clock pins 13 to 32 ps earlier (260 ps on
  placement parasitics, 228.5 to 250.2 ps extracted). Each group's own
  spread stayed within about 10 ps, so the errors lie in the nets above
  the clock gates and in the tiles' trunk, not in the leaves.
* Global-route parasitics do a little better (standard deviation 16.8 ps)
  but miss the same nets: column 2's read clock by -60.0 ps, column 1's
  by +46.6 ps, the sponge's state clock by +21.0 ps, tile r1c0's pin by
  -47.0 ps. Balancing at global route would not settle it.
* On the route stage's extraction, 842 leaves drive the top's 7,929
  core_clk register pins (mean 523.0 ps, leaf means 427.7 to 608.1 ps).
  290 balance cells stand alone in the chain just above 161 leaves and 183
  above 49 of 57 clock gates, where they could come out. Taking out what
  a target of 490 ps asks for (and adding cells to leaves below it) would
  leave the leaf means from 478 to 560 ps: column 1's read gate has two
  such cells for leaves at 593 to 603 ps, and the feeders' first, second
  and low gates of columns 0 and 1 (530 to 556 ps) have none. With the
  tiles' flops about 450 to 515 ps (pins at 228.5 to 250.2 ps, and 220.5
  to 264.8 ps inside the tile alone) and the SRAMs' clock pins at 422 to
  494 ps on the same extraction, that alone would not bring core_clk skew
  within 100 ps; those gates' own trunk needs a shorter path as well.
* Each BUFx2 ahead of one of the tiles' pair leaves delays its two clock
  pins by about 25 ps at SS (three cells took r0c2's pin from 232.7 to
  309.2 ps, in a scratch session on run 27's route stage). The pair
  leaves of row 0 differ by 13 to 18 ps (r0c0 and r0c1 at 246.0 to 250.2
  ps, r0c2 and r0c3 at 232.2 to 232.7 ps), those of row 1 by 5 ps.
* The neighbour hops' skew (run 30's flat check: 34.1, 36.4 and 32.2 ps on
  three hops against 30 ps) comes mostly from the tiles' valid registers.
  Each hop's launch and capture sets span 21.5 ps (sum chain) and 23.8 ps
  (command) at SS in run 30, but without sum_o_valid and cmd_o_valid they
  span under 5 ps: those two registers hang on the tile's ungated
  register tree, 17 to 20 ps after the gated leaves of the chain's data
  registers. In the tile alone (scratch sessions on each tile's final
  database and extraction, SS, midpoint of early and late arrival), run
  tile 8 has cmd_o_valid at 241.4 ps against its data registers' 242.1 to
  245.9 ps, but sum_o_valid at 237.0 ps against 218.7 to 224.3 ps (run
  tile 7: 239.0 ps against 217.3 to 222.2 ps).

So the next changes are: in the tile's clock tree stage, the sum_o_valid
register's leaf balanced with the chain's gated leaves; in the top's ECO
stage, the tree balanced again on the route stage's extraction (balance
cells out above late leaves and gates, delay cells ahead of early ones and
of the earlier pair leaves of the tiles' trunk), with the setup and hold
repairs after it, as now; and a shorter clock path to the late gates that
have no balance cells to give.
