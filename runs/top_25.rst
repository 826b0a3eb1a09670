.. ============================================================================
.. top_25.rst : record of run 25, the top from global routing to GDS
.. ============================================================================

=========================================
Run 25: scu from global routing to GDS
=========================================

1 What ran
==========

Run 24's global-route database (commit 7efb627, 0 overflow, +10.5 ps setup
at SS and -5.3 ps hold at FF on global-route parasitics) went through
detailed routing with the scripts of commit 4a4bb34: twelve threads and
``-droute_end_iter 8``, which ran passes 0 to 8. The stage took 13,457 s.
Extraction, the ECO stage with its hold repair left out, the final stage
and the GDS followed with the scripts of commit 8e84d79, and the final
stage again with the net renaming of commit 1031d1c, which is the
database, netlist, parasitics and GDS that sections 4 and 5 judge.

2 Detailed routing
==================

Violations after each pass, from the stage's log, against the trial route
of run 22 on six threads (which was stopped in its ninth pass):

.. table:: Violations per pass

   ====  ========  ============
   Pass  Run 25    Trial of 22
   ====  ========  ============
   0     30,046    32,106
   1     10,417    12,398
   2     9,705     12,127
   3     4,675     6,057
   4     3,651     4,921
   5     3,292     4,224
   6     2,920     3,895
   7     2,780     3,475
   8     2,487     not ended
   ====  ========  ============

The passes took 31, 38, 32, 28, 17, 16, 18, 17 and 21 minutes (the log's
elapsed times, rounded down; CI runs shared the machine during passes 0 to
2), 3 h 38 min in all.
The antenna check found no violation, as the kit has no antenna rules.

``make top-drc-map`` (flow/top/drc_map.tcl) reads the stage's last report,
route_drc.rpt:

* 2,487 markers: end-of-line keep-out on M2 to M5 (1,023), shorts on M2 to
  M6 (761), spacing, end-of-line spacing and cut spacing (the rest).
* 1,844 lie in two 10 um bins, x 30 to 50 um and y 40 to 50 um: the corner
  where the keep-out (0 to 40 um square, an obstruction on every layer),
  the control unit's region (x 0 to 40, y 40 to 72) and the sponge's fence
  (x 40 to 100, y 17.28 to 92.16) meet. The nets named are the sponge's own
  (588 markers), the sequencer's (254), and top-level nets between them,
  such as absorb_data and push_data and the buffers on them (2,265).
* 483 lie in x 90 to 120 um and y 0 to 10 um, at the lower west corner of
  column 0's first SRAM, where the stream strip ends.
* The other 160 lie in the bins next to these.

Cells on run 24's global-route database in bins of 10 um by 7.5 um (a
scratch count, not in the flow) show why the corner is crowded: the
sponge's cells fill 63% to 73% of each bin over the west 40 um of its
fence and 1% to 11% over the east 20 um. Global placement at the top's
density of 0.70 packed them towards the control unit's region, whose cells
take 58.6% of it. The wires between the two, and from the control unit to
the strip and the SRAMs, must pass the keep-out's corner at (40, 40).

3 Timing
========

On the route stage's extracted parasitics (report eco_before_corners.rpt):
setup -71.4 ps at SS (TNS -7,324.4 ps), hold -62.0 ps at FF and -66.7 ps at
SS. That file had a fault: the top's clock tree steps name the output net
of each buffer they add after the buffer, so 433 nets carried the name of
a cell, and OpenSTA could not place 1,000 and more of the file's coupling
capacitors on them (STA-1652). The final stage now gives such nets a
suffix (flow/common/final.tcl), since Verilog keeps one name space for a
module's cells and nets; sign-off's netlist reader refused the first final
netlist for the same reason (clock_balance_0 as both a cell and a net).

On the final stage's parasitics, with the nets renamed (final_corners.rpt):
setup -67.3 ps at SS (TNS -5,664.7 ps), hold -25.7 ps at FF and -3.9 ps at
SS.

* Setup: from the sponge's header flag to its state, inside its fence. The
  launching flop's clock arrives at 460.8 ps and the capturing flop's at
  399.6 ps (route parasitics), so 61 ps of the path's time is skew inside
  the sponge's tree, whose nets run through the crowded corner.
* Hold at FF: from tile r0c0's feed_wr_data outputs into column 0's feeder
  flops (route parasitics: the tile's clock pin at 59.0 ps, the feeder
  flops' clocks at 294.6 ps).

The ECO stage's hold repair ran once on the route parasitics with the
fault above. It found 2,259 endpoints with hold misses at FF (worst -66.7
ps); its log reported one hold buffer and 0.3% more cell area, with the
worst hold at -21.9 ps (TNS -704.5 ps after -15,588.6 ps). Its
legalization moved 2,152 cells (962 buffers joined the regions they stood
in), 5,441 nets lost their wires, and the router's one pass stood at 5,753
violations 30% of the way through when it stopped on DRT-1231 (pin
u_egress.g_entry[3].value[4]_reg/SE without an access point). The flow
now keeps the routed database through the ECO stage on the top
(flow/top/top.mk, ECO_HOLD_REPAIR=0), so the hold misses above stand.

4 Sign-off
==========

``signoff run -j 8 signoff/scu.toml`` (signoff 1.6d), started by hand, on
the final database, netlist and GDS of commit 1031d1c, with its
configuration as committed in 8e84d79. Results as printed:

* Passed: lock, size, placement, structure, grid, design, bench (15 of
  15), parasitics, corners, power, macros, coverage, gatesim (22 of 22),
  ir, constrained, exceptions, sdc, levels, goals. Not applicable:
  rebuilt, frozen, antenna, faults.
* crossings: 311 crossings without a [[crossing]] entry. The entries are
  now in signoff/scu.toml (the two-flop synchronizers of scu_cdc, the raw
  resets, and the configuration that the sequencer loads on core_start);
  ``signoff run signoff/scu.toml --only crossings`` then passed 6 of 6 on
  the same layout.
* slack: setup -67.3 ps at SS (346 of 20,256 endpoints, 5.665 ns in all);
  hold -25.8 ps at FF (224 endpoints), -13.3 ps at TT (3), -3.9 ps at SS
  (2), the same in both modes.
* electrical: max slew at SS on 2,768 pins (2,480 at TT, 2,563 at FF),
  2,424 of them scan enable pins, worst 1.103 ns against 0.32 ns. The worst
  buffer input, load_slew7559/A (0.99 ns), stands in the challenge unit's
  region at (8.3, 148.2) um, and the other 68 pins of its net include the
  control unit's flops near (31, 69) um.
* clocks: port registers' spread 77.5 ps at SS, 60.2 ps at TT and 50.6 ps
  at FF against 50 ps; clock slew 81.6 ps at TT against 60 ps on 24 pins
  in the result FIFO.
* lvs: 122 shorts, at the router's violations.
* routing: 30 of 34 rule items fail, the router's 2,487 violations.
* equiv and rtl: the tiles' scan_in[0] pins differ from the RTL, since the
  top's own chains drive them after stitching; rtl left 4 of 8,311
  registers undecided. An [[inserted]] entry naming u_tile_*/scan_in* was
  refused (it "matches no port of the final netlist"), so these two rows
  start with 'tool:'.
* drc: the deck ran on 200 of the die's 999 windows; 8 rules that stock
  blocks do not break fail (M4 bends 14, M4 spacing 158, M5 48, M6 12, V4
  33, V5 5, V6 2; 272 in all): 229 lie within x 30 to 55 um and y 35 to
  55 um, the keep-out's corner, and 43 within x 85 to 125 um and y 0 to 12
  um, beside column 0's first SRAM.
* mutants: open, control 65% against 70%, the row of signoff/pending that
  stood before.
* record: runs/signoff.csv has no row for scu.
* The run took 3,380 s and ended SIGNOFF FAIL (19 checks passed).

Each miss has a row in signoff/pending.

5 Own checks
============

Run by make on run 25's final netlists and parasitics and the tile's of its
run 6 build (rebuilt identically as run 7):

* check-pins-top: passed, 1,548 pin pairs across 10 channels at zero
  offset, 1,540 of them on one net.
* check-physical: passed; tile utilization 56.5% of synthesized cells
  (target 58% within 2), SLVT share 0% at both levels, channels 8.022 to
  8.166 um.
* check-flat-timing: failed. Setup -67.3 ps at SS and hold -25.8 ps at FF
  in func mode, as in sign-off; in shift mode setup -4,709.8 ps from
  scan_en to u_tile_r1c0's read clock gate, through the slow scan enable
  tree. All 80 tile-to-tile hop checks passed (setup +140.3 ps or more,
  hold +100.8 ps or more).
* check-skew: failed. core_clk skew across the levels 199.0 ps at SS,
  160.9 ps at TT and 140.6 ps at FF against 100 ps; the neighbour hops
  cmd_r0_c0_c1, sum_r0_c2_c1 and cmd_r0_c1_c2 read 30.2, 33.1 and 35.4 ps
  at SS against 30 ps, the other nine 22.2 to 27.8 ps.
* xsim-top: passed on the top's final netlist with the tile's synthesized
  netlist (105 core_clk cycles, no unknown control value).
* scan-top: passed on the netlist written from the top's final database
  with the tile's written from its placed one: nine chains, eight of
  core_clk through 2,947 to 2,954 flops and one of fabric_clk through 315,
  each shifted its bits as expected.

6 What the next run should change
=================================

These follow from the figures above; none has run yet.

* Spread the sponge's cells over the whole of its fence (the east 20 um are
  nearly empty), for instance by padding its cells at placement, so that
  the corner at (40, 40) keeps room for the wires that must pass it.
* Keep the cells of the stream strip off the lower west corner of column
  0's first SRAM.
* Name the clock tree steps' output nets apart from their buffers where
  they are made (flow/top/clock_tree.tcl), rather than at the final stage.
* With fewer violations to route round, the clock nets through the corner
  should come closer to the tree's estimates; then bring back the hold
  repair on the routed top.
