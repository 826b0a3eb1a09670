.. ============================================================================
.. tile_6.rst : tile rebuilt from synthesis, signed off
.. ============================================================================

=======================================
Run tile 6: the tile passes sign-off
=======================================

The tile was built again from synthesis at commit 2603b0d, with the two
fixes of run 5: placement frees the scan enable for repair, and the RTL
arms its checks only after a reset. Synthesis gave 26,265 cells (26,441 in
run 5). Placement stitched the same two chains of 981 flops, hold repair
after the tree added 1,739 buffers, global routing finished without
overflow, and detailed routing reached 0 violations (868 and 57 in its last
passes before). The routed database had no hold miss at FF, so the hold ECO
kept it unchanged::

   No hold miss at FF (worst 2.2 ps): the routed database is kept

``signoff run signoff/scu_tile.toml --record`` then gave::

   SIGNOFF PASS scu_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. table:: Runs tile 5 and 6 at sign-off

   ==========================  ============  ============
   Figure                      Run 5         Run 6
   ==========================  ============  ============
   Verdict                     FAIL          PASS
   Setup slack, SS             +21.4 ps      +0.18 ps
   Hold slack, FF              +11.8 ps      +6.2 ps
   Clock skew                  43.8 ps       47.1 ps
   Port skew                   24.6 ps       18.2 ps
   Clock latency, SS           225 ps        229 ps
   Clock slew                  30.9 ps       25.7 ps
   Synthesized cells           26,441        26,265
   Placed cells                29,113        29,054
   Cell area                   3,840.8 um2   3,859.0 um2
   Wire                        144,183 um    141,677 um
   Power, workload             6.71 mW       6.75 mW
   IR drop                     0.15%         0.16%
   DRC markers (non-stock)     0             0
   ==========================  ============  ============

The setup slack of +0.18 ps is on a path inside the lane, from the beat
field register into the doubled B entry (``u_lane.beat_field[3][11]_reg`` to
``u_lane.pair_b_two[9]_reg``), in sign-off's timing/func/SS/setup.rpt. It is
met with no margin, so any change in the tile needs a new run. The figures
are in runs/signoff.csv, which later runs are held to.
