.. ============================================================================
.. tile_9.rst : tile rebuilt from the clock tree with sum_o_valid balanced
.. ============================================================================

==================================================================
Run tile 9: the chain's valid registers clocked with their data
==================================================================

In run tile 8 the chain's sum_o_valid register hung on a leaf of the
ungated register tree, while the sum output registers hang behind the
chain's clock gate. On the routed tile at SS (midpoint of early and late
arrival) it was clocked at 237.0 ps against 218.7 to 224.3 ps for its data
registers, and in run 31 that offset made most of the 36.2 ps skew of the
sum hop from tile r0c2 to r0c1, against the specification's 30 ps.

The tile's clock tree stage now has a step of its own
(flow/tile/clock_tree.tcl, commit 9a62658). After the tree is built, each
chain valid register more than 3 ps outside its data registers' clock
range at SS moves to the latest net up the ungated tree that switches
before the range, through the delay chain (from a short list) that brings
it nearest the middle of the range, on placement parasitics. The Makefile
lists the script among the clock tree stage's inputs only. From the stage's
log::

   u_chain.sum_o_valid_reg clocked from clknet_0_core_clk_regs through
   {INVx4 INVx4}, 251.4 ps before and 238.0 ps now, data registers 235.8
   to 239.8 ps
   u_chain.cmd_o_valid_reg clocked at 258.5 ps, within its data
   registers' 258.1 to 261.5 ps

The tile was built again from run tile 8's placement (``make THREADS=3
tile-gds tile-views`` in a build folder of its own; synthesis, floorplan,
power grid and placement are run tile 8's, their input hashes unchanged).
Note that make's default is eight threads, and the router's result
depends on the thread count, so a default build will not repeat this
layout exactly. Hold repair added 1,838 buffers after the tree and 57 at
global routing; detailed routing reached 0 violations in seven passes
(5,911, 1,098, 1,004, 58, 1, 1, 0; 83 minutes on three threads). The ECO
stage found no hold miss at FF and kept the routed database.

Clock arrivals
==============

The following table gives the arrivals at SS on each run's final
database and extraction (midpoint of early and late), read in scratch
OpenROAD sessions.

==============================  ===================  ===================
Registers                       Run tile 8           Run tile 9
==============================  ===================  ===================
sum_o_valid                     237.0 ps             224.0 ps
sum_o data (93 registers)       218.7 to 224.3 ps    218.3 to 224.0 ps
cmd_o_valid                     241.4 ps             244.0 ps
cmd_o data (33 registers)       242.1 to 245.9 ps    242.0 to 246.1 ps
==============================  ===================  ===================

At FF, sum_o_valid is at 128.4 ps against 121.5 to 126.2 ps (run tile 8:
136.6 ps against 121.7 to 126.5 ps).

The project's flat skew check (flow/checks/flat_timing.tcl and
flat_judge.py), run by hand outside make on run 31's top netlist and
extraction with this tile's netlist and extraction put in for every tile,
read every neighbour hop within 30 ps at SS, TT and FF: sum_r0_c2_c1 at
23.7, 21.4 and 20.0 ps (36.2, 31.1 and 27.8 ps with run tile 8), the sum
hops at 6.4 to 23.7 ps and the command hops at 5.0 to 22.2 ps at SS. These
figures are estimates, since the top has not been built on this tile's
views. core_clk skew across the levels is unchanged by it.

Sign-off
========

``signoff run -j 3 --out build/signoff_tile9 signoff/scu_tile.toml``
(signoff 1.6d) gave::

   SIGNOFF PASS scu_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

The following table compares the two runs at sign-off.

==========================  ============  ============
Figure                      Run 8         Run 9
==========================  ============  ============
Verdict                     PASS          PASS
Setup slack, SS             +18.5 ps      +1.1 ps
Hold slack, FF              +12.6 ps      +12.4 ps
Placed cells                29,196        29,208
Cell area                   3,870.5 um2   3,871.9 um2
Wire                        142,560 um    142,148 um
Power, workload             6.76 mW       6.76 mW
Clock skew                  42.1 ps       43.0 ps
Port skew                   22.5 ps       22.4 ps
==========================  ============  ============

Setup fell to +1.1 ps on the same lane path as in run tile 8
(u_lane.beat_field[3][12]_reg into pair_b_two[19]_reg), far from the new
clock cells: the flop's routed output net grew from 8.2 to 9.9 fF, its
clock-to-output from 121.5 to 127.7 ps and the buffer place1066 from 79.7
to 89.6 ps. Global routing had read +8.3 ps there (run tile 8: +6.6 ps),
and no stage after global routing repairs setup in the tile, so the tile
is left with 1 ps of margin. Flat timing has read paths inside a tile 4 to
6 ps worse than the tile alone, so a top built on this tile may miss setup
inside the tiles.

runs/signoff.csv keeps run tile 8's figures, since run 31 and run 32 are
built on run tile 8. The tile's own checks (floorplan, physical, scan and
four-state simulations) were not run on this build.

Setup margin
============

The tile's ECO stage kept run tile 9's routed database, since hold was
met, so nothing repaired the +1.1 ps. The stage now repairs setup as well
when it is short of the clock tree stage's 10 ps margin (commit 867705d),
on placement estimates beneath the route stage's extraction. On run tile
9's route stage the repair gave one cell another threshold voltage and
added one hold buffer, for setup +16.0 ps at SS and hold +12.5 ps at FF on
the stage's parasitics, and the legalized placement passed its check. The
incremental routing of that repair (at three threads, 198 violations
after its second pass) was stopped unfinished, so its routed figures and
sign-off are open.

