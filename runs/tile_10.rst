.. ============================================================================
.. tile_10.rst : tile rebuilt with the ECO stage's setup repair, routed
.. ============================================================================

==================================================================
Run tile 10: the tile at make's defaults, setup repaired and routed
==================================================================

Run tile 10 is the tile built by make from a clean build folder's
floorplan on, at make's default of eight threads, with the flow of commit
6b4155c: the clock tree stage that clocks sum_o_valid with its data
registers (run tile 9), and the ECO stage that repairs setup to the clock
tree stage's 10 ps margin (commit 867705d). Synthesis was kept (its input
hash was unchanged; 26,265 cells). It is the tile under run 33 of the
top.

Stages
======

From make's log (``make tile-gds tile-views``, eight threads):

==================  ========  ================================================
Stage               Time      Result
==================  ========  ================================================
floorplan, grid     31 s
placement           143 s
clock tree          181 s     1,838 hold buffers; sum_o_valid through INVx4
                              INVx4, 238.2 ps against 235.8 to 239.8 ps
global route        244 s     55 buffers and 71 cells resized for setup, 57
                              hold buffers; setup +8.3 ps at SS, hold +15.1 ps
                              at FF
route               2,239 s   7 passes: 5,911, 1,098, 1,004, 58, 1, 1, 0
ECO                 2,164 s   see below
final, GDS, views   141 s     setup +19.6 ps at SS, hold +11.8 ps at FF on
                              the final extraction
==================  ========  ================================================

ECO stage
=========

On the route stage's extraction the tile read setup +1.1 ps at SS and hold
+10.7 ps at FF (the lane path u_lane.beat_field[3][12]_reg into
pair_b_two[19]_reg, as in run tile 9). The repair gave one cell another
threshold voltage (its buffer insertion on that flop's output failed,
RSZ-0075) and added one hold buffer: setup +16.0 ps, hold +12.5 ps on the
stage's parasitics, 6 nets changed.

The stage's first start routed on from the routed wires, as the tile's ECO
stage then did. The router stopped on DRT-1231 (a pin without an access
point) at u_lane.beat_field[2][11]_reg/SE, then at
u_lane.u_mult_a.residue[24]_reg/SE, registers that no edit had touched;
each restart took it back to its first pass, with 234 and 198 violations
after the passes of the second attempt and 439, 399 and 399 in the third.
That start was stopped after 44 minutes. Commit 6b4155c makes the tile's
ECO stage take every wire off, as the top's ECO stage already did, and
route from the guides. The second start routed 29,490 nets in 8 passes
(5,901, 1,155, 844, 69, 14, 1, 1, 0; 32.6 minutes), without a DRT-1231.

Clock arrivals
==============

Scratch OpenSTA sessions on the final database and extraction (midpoint
of early and late arrival):

==============================  ===================  ===================
Registers                       SS                   FF
==============================  ===================  ===================
sum_o_valid                     224.0 ps             131.0 ps
sum_o data (93 registers)       218.1 to 223.7 ps    125.3 to 130.6 ps
cmd_o_valid                     244.2 ps             144.6 ps
cmd_o data (33 registers)       241.9 to 246.2 ps    139.1 to 142.1 ps
==============================  ===================  ===================

Sign-off
========

``signoff run -j 8 --record signoff/scu_tile.toml --out
build/signoff_tile10`` (signoff 1.6d) gave::

   SIGNOFF PASS scu_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

and wrote its figures to runs/signoff.csv.

==========================  ============  ============  ============
Figure                      Run 8         Run 9         Run 10
==========================  ============  ============  ============
Verdict                     PASS          PASS          PASS
Setup slack, SS             +18.5 ps      +1.1 ps       +19.6 ps
Hold slack, FF              +12.6 ps      +12.4 ps      +12.5 ps
Placed cells                29,196        29,208        29,209
Cell area                   3,870.5 um2   3,871.9 um2   3,872.0 um2
Wire                        142,560 um    142,148 um    142,111 um
Power, workload             6.76 mW       6.76 mW       6.76 mW
Clock skew                  42.1 ps       43.0 ps       43.3 ps
Port skew                   22.5 ps       22.4 ps       23.1 ps
Clock slew, TT              n/r           n/r           26.5 ps
IR drop                     n/r           n/r           0.18%
==========================  ============  ============  ============

Own checks
==========

``make -k SIM_OUT=build/sim_t10 XSIM_TILE_NETLIST=build/scu_tile/final.v
SCAN_TILE_DB=build/scu_tile/final.odb xsim-tile scan-tile
check-floorplan``: all passed. The four-state simulation of the routed
netlist ran 65 core_clk cycles with no unknown control value; the scan
simulation shifted 512 bits through each of the two chains of 981 flops;
the floorplan check read 57.9% utilization at the floorplan and 59.5%
placed, 323 facing pin pairs at zero offset and two chains of one clock
each. The checks across the levels (flat timing, skew, physical, pin
alignment at the top) wait for a top built on this tile (run 33).

The layout picture runs/scu_tile_route.png is this run's (``make
tile-picture-route``).
