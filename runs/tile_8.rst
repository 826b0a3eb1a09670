.. ============================================================================
.. tile_8.rst : tile rebuilt from the floorplan with a driver for each
..              output port
.. ============================================================================

==================================================================
Run tile 8: each output port of the tile has a driver of its own
==================================================================

The tile was built again from the floorplan stage at commit 9f4c85c
(``make tile-gds tile-views``, eight threads; detailed routing on its own
twelve), with the synthesized netlist of run tile 6 (26,265 cells;
synthesis did not change). The floorplan stage now gives every output port
after the first on a net a driver of its own: the constant
feed_wr_data[31], feed_wr_data[63] and scan_out[0] each got a TIELO
(``Output ports given a driver of their own: 3``), where one tie cell had
driven all four ports and a flop's D input; at the top, that one net had
joined the two nets at feed_wr_data[31] and [63] in each tile, eight LVS
shorts in run 30 (top_30.rst, section 7).

Placement stitched the same two chains of 981 flops; hold repair after the
tree added 1,831 buffers and at global routing 62; global routing had no
overflow; detailed routing reached 0 violations in eight passes (6,347,
1,441, 1,031, 73, 20, 1, 1, 0; 31 min). The routed database had no hold
miss at FF, so the tile's ECO stage kept it::

   No hold miss at FF (worst 10.1 ps): the routed database is kept

The final stage's report, on its own extraction: setup +18.5 ps at SS,
hold +10.1 ps at FF (run tile 6: +0.18 ps in sign-off, +2.2 ps hold at FF
before its ECO stage). The stages took 47 minutes in all, the route stage
34 of them.

Sign-off
========

``signoff run -j 14 --out build/signoff_tile8 signoff/scu_tile.toml``
(signoff 1.6d) gave::

   SIGNOFF PASS scu_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

Its record check compared the run's figures with those of run tile 6 in
runs/signoff.csv and passed. A second whole run with ``--record``
(``--out build/signoff_tile8r``) wrote this run's figures there, which
later runs are held to; it ended ``SIGNOFF PASS scu_tile: 26 passed``, the
record check not applicable when it writes.

.. table:: Runs tile 6 and 8 at sign-off

   ==========================  ============  ============
   Figure                      Run 6         Run 8
   ==========================  ============  ============
   Verdict                     PASS          PASS
   Setup slack, SS             +0.18 ps      +18.5 ps
   Hold slack                  +6.2 ps       +12.6 ps
   Synthesized cells           26,265        26,265
   Cell area                   3,859.0 um2   3,870.5 um2
   Wire                        141,677 um    142,560 um
   Power, workload             6.75 mW       6.76 mW
   DRC markers (non-stock)     0             0
   ==========================  ============  ============

Control mutants were caught as in run 6 (the two survivors named in the
run's notes); drc ran on 36 of the die's 81 windows.

The top's build has not taken this tile yet: its views changed, so every
stage of the top that reads them runs again, and run 30's layout stands on
the views of run tile 6 (identical in run tile 7).
