.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

======================
Implementation runs
======================

1 Runs
======

Every run that decided something is listed in the following table, failed
ones too. Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, at 1,000 ps, with ideal clocks. Placement runs have no global
routing yet, so overflow and DRC counts do not exist for them. The commit is
the one whose files the run used.

.. table:: Runs

   ====  ===============  ==========  ===========  =======  ==========  ========  =========  ========  ========  ==============
   No.   Level            Stage       Commit       WNS ps   TNS ps      Hold ps   Overflow   DRC       Cells     Area um2
   ====  ===============  ==========  ===========  =======  ==========  ========  =========  ========  ========  ==============
   1     scu_tile         placement   08ad1b6 (1)  -156.0   -9,667.6    +9.8      n/a        n/a       28,117    (59.3%)
   2     scu_tile         placement   208969a      -570.8   -87,312.4   +10.0     n/a        n/a       28,232    3,705 (60.0%)
   3     scu_tile         placement   (2)          -103.2   -5,356.9    +9.8      n/a        n/a       n/r       n/r
   4     scu_tile         placement   8802d0c      +20.5    0.0         +10.0     n/a        n/a       27,836    3,654 (59.2%)
   4a    scu_tile         placement   ed3f769      +19.5    0.0         +10.3     n/a        n/a       27,883    (59.2%)
   5     scu              placement   (3)          -364.4   -228,786.3  +9.5      n/a        n/a       n/r       n/r
   6     scu              placement   (3)          -181.3   -33,063.2   +9.4      n/a        n/a       n/r       n/r
   7     scu              placement   (4)          -526.1   -76,030.1   +9.5      n/a        n/a       n/r       n/r
   8     scu              placement   (4)          -247.0   -71,519.3   +9.5      n/a        n/a       54,167    6,640 (20.1%)
   9     scu              placement   (5)          -17.0    -133        +9.4      n/a        n/a       53,363    n/r
   10    scu              placement   ed3f769      -17.0    -133.1      +9.4      n/a        n/a       53,363    6,569 (19.9%)
   ====  ===============  ==========  ===========  =======  ==========  ========  =========  ========  ========  ==============

Cells are the placed instances, taps included. Area is the placed cell area
with the utilization of the core in parentheses. Notes: (1) the RTL of that
commit with the flow scripts that 208969a committed; (2) an uncommitted
step between 208969a and 8802d0c, described in its record; (3) the RTL of
204559d with top flow scripts before their commit in cc06250; (4) the RTL
and synthesis settings of f3debfa with top flow scripts between cc06250 and
the next change; (5) the flow scripts that 4f01751 commits, with its
cell-name fix in a copy of the synthesis script. n/r: not recorded before the
next run replaced the report.
At the top, area and utilization count standard cells over the die, without
the tiles and SRAMs. Run 4a is the tile as ``make ci`` placed it in a clean
clone, after the synthesis script began to enumerate ABC's cell names.

2 Records
=========

The record of each run is in the file named after its level and number,
such as ``tile_4.rst``, and the top's runs are described together in ``top.rst``.
The layout pictures are ``scu_tile_place.png`` (run 4) and
``scu_place.png`` (run 10).
