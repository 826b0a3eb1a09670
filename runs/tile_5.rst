.. ============================================================================
.. tile_5.rst : first routed tile and its whole sign-off run
.. ============================================================================

=============================================
Run tile 5: routed tile, first whole sign-off
=============================================

The tile of commit 6fff44f went through scan stitching, clock tree, global
and detailed routing, fill and GDS (``make tile-gds tile-views``), and
``signoff run signoff/scu_tile.toml`` then ran every check on it.

Stitching by location gave two chains of 981 flops. The clock tree has a
BUFx12 root and BUFx4 and BUFx8 leaves, with 224 ps of insertion at SS.
Hold repair after the tree added 1,729 buffers (1,074 endpoints, worst
-32.2 ps before repair), mostly on the hops' input ports, whose minimum
input delay of 0 counts from the mean clock arrival. Global routing
finished without overflow, and detailed routing went from 6,667 violations
after the first pass to 0, in 3,037 s on 8 threads beside other runs::

   [INFO DRT-0199]   Number of violations = 6667.
   [INFO DRT-0199]   Number of violations = 1073.
   [INFO DRT-0199]   Number of violations = 815.
   ...
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

The first final report read hold at FF as -10.6 ps, from parasitics that
``extract_parasitics`` had annotated in the same session. The SPEF of the
same layout, read back in a fresh session, gives +9.7 ps, and sign-off's
own extraction +11.8 ps, so the report now reads the SPEF back. A hold ECO
tried on that first figure grew to 494,786 router violations, because
extraction in the ECO's session had dropped the router's patches; the ECO
stage now takes the SPEF from a session of its own and leaves a database
with no hold miss unchanged.

.. table:: Sign-off of run tile 5

   ===========  ==============================================================
   Check        Result
   ===========  ==============================================================
   passed       24 checks, among them slack (30 of 30), clocks, routing, drc,
                lvs, equiv, rtl, ir, power, coverage (100% lines and
                branches), mutants (100%, 90%), crossings, sdc, constrained
   gatesim      fail: every run stopped at 1 ns on an RTL assertion of the
                top, which judged a random start that no reset had cleared
   electrical   fail: scan_en drove 1,989 loads from one port buffer, slew
                16.8 ns at SS, since repair passes a net held by case analysis
   record       error: runs/signoff.csv had no row for scu_tile
   ===========  ==============================================================

Figures of that run: setup slack +21.4 ps at SS, hold +11.8 ps at FF, clock
skew 43.8 ps, port skew 24.6 ps, clock slew 30.9 ps, 6.71 mW on the
workload, IR drop 0.15% (limit 0.8%), 29,113 placed cells at 62.7% of the
core, 144,183 um of wire, 0 DRC markers beyond the stock ones.

The fixes that followed are in commits b337cfb (placement frees the scan
enable for repair) and 2603b0d (each RTL module arms its checks only after
its reset has acted). The RTL change moved the synthesized tile from
26,441 to 26,265 cells, so the tile is built again from synthesis in run 6.
