.. ============================================================================
.. top_32.rst : record of run 32, the top's ECO stage again on run 31
.. ============================================================================

======================================================================
Run 32: scu's ECO stage again on run 31's route stage
======================================================================

1 Why
=====

Run 31 (top_31.rst) ended with setup -437.8 ps at SS through the wire
buffer wire12779, a BUFx2 that the ECO stage had put on the net from
place6130 to place6129 and that drove 74 fF with a 458 ps slew. Scratch
sessions on run 31's databases traced it:

* The ECO stage's repairs ran with no parasitics on the nets they made.
  Its log warns EST-0027 ("no estimated parasitics") before each repair,
  so every new net counted as its pins alone, a BUFx2 looked strong enough
  for a 94 um net, and the setup repair read +5.8 ps.
* wire12779 stood at (89.1, 37.8) um, west of column 0's first SRAM. It
  is not among the ten largest moves in the stage's log, so it moved 13.4
  um at most, if at all. Its output net routed to 364.8 um on M2 to M6
  (222.6 um of it on M3) for a half-perimeter of 94 um, round the SRAM.
  So run 31's record named the likely cause wrongly: the blind repair,
  not the moves, made this path.
* In a scratch session on run 31's route stage, placement estimates made
  first and the route stage's extraction read over them left every
  extracted net as it was (setup at SS -124.8 ps before and after), and
  the same slew repair then put a BUFx12f on that net, estimated at 16.4
  fF.

Run 31's sign-off also read port skew 75.7 ps at SS against 50 ps: 341 of
the ingress beat_data registers, behind the second and third copies of
the data clock gate, at 418 to 456 ps against a mean of 493.7 ps over the
669 port registers.

2 What changed
==============

Commit a9fa082 changes only the ECO stage (flow/top/eco.tcl):

* The resizer estimates from placement the nets that an edit makes or
  changes, beneath the route stage's extraction.
* The repairs and the legalization run in two rounds. The second repairs
  the nets of the cells that the first round's legalization moved, which
  are connected again so that the resizer estimates them where they now
  stand (clock nets keep their extraction).
* A new cell on a macro moves to the macro edge from which its nets' other
  pins lie nearest in sum, not to the nearest edge.
* The locked cells leave their units' groups while the legalizer runs.
  With them in, the legalizer stopped on a locked sponge register that no
  repair had touched (DPL-0017 on u_sponge.state[1424]_reg), in this run's
  first two attempts, also after every grown cell got its former master
  back. Unlocking every cell instead moved 14,344 cells, 5,181 of them
  more than 10 um, and setup at SS fell to -175.1 ps, so that attempt was
  stopped. Out of their groups, in a scratch session on the first round's
  database, the legalizer placed every new and resized cell.
* Setup and hold margins of 10 ps (run 31: 5 ps).
* Delay cells ahead of the ingress data gate's second and third copies,
  as ahead of the output gate.

The stages up to the route stage are run 31's (their input hashes are
unchanged), so the ECO stage started from run 31's route database and its
extraction.

3 ECO stage
===========

From the stage's log (``make top-eco``, twelve threads), on the route
stage's extraction:

* Route stage, din_valid's hold cell out: setup -124.8 ps at SS (TNS
  -4,428.2 ps), hold -21.9 ps at FF.
* Delay cells, 12 in all, against a mean of 524.0 to 527.9 ps over every
  core_clk register pin:

  The following table gives each port register subtree's mean arrival at
  SS before and after its cells.

  ========================================  =========  ======  ========  =======
  Clock net                                 Registers  Cells   Before    After
  ========================================  =========  ======  ========  =======
  u_egress.output_clk                       129        5       431.1 ps  518.6 ps
  u_ingress.u_data_gate.u_icg_copy1_gclk    171        4       466.3 ps  528.2 ps
  u_ingress.u_data_gate.u_icg_copy2_gclk    170        3       465.6 ps  519.2 ps
  ========================================  =========  ======  ========  =======

* Round 1: slew repair 305 violations, 202 buffers on 299 nets, 80 cells
  resized (setup -72.4 ps); setup repair on 48 endpoints (+4.2 ps, short
  of the 10 ps margin); hold repair on 873 endpoints with 513 hold cells
  (hold +10.0 ps at FF). 100 resized cells unlocked, 380 new cells joined
  their region, 174 moved off macros, 4 out of the keep-out and fences;
  1,143 cells moved in the legalization, 153 of them more than 10 um (at
  most 36.6 um, wire12802).
* Round 2, on the estimates where the cells now stand: the slew repair
  read setup -78.3 ps (TNS -8,793.5 ps), so the legalization's moves cost
  about 80 ps that run 31's single round never saw. Setup repair on 650
  endpoints (20 buffers, 67 cells resized, 4 cloned) back to +4.2 ps, hold
  repair on 5 endpoints with 3 hold cells (+10.0 ps at FF). 62 new or
  resized cells legalized, none moved more than 1.3 um.
* 2,347 nets changed by the edits and guided again; the wires of all
  50,565 routed signal nets came off.

4 Detailed routing, and the result that was not written
=======================================================

Detailed routing from the guides ran its 17 passes (0 to 16) in 2 h 41
min at twelve threads. Passes 0 to 4 left 24,284, 4,590, 4,124, 705 and
337 violations, passes 6 to 8 left 104, 93 and 72, and the last four 7,
7, 7 and 2 (run 31: 24,208 after pass 0 and 3 after pass 16). check_antennas
found no net or pin violation. The stage then stopped before it wrote its
database::

   [INFO DRT-0267] cpu time = 20:22:36, elapsed time = 02:41:07, memory = 19565.16 (MB), peak = 24679.79 (MB)
   Detailed routing ended on attempt 1
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Error: eco.tcl, 573 Ambiguous command name "o": open optimize_mirroring.

OpenROAD reads the script named on its command line as it runs, not
whole at the start. flow/top/eco.tcl had been edited during the run (a
comment reflowed, one line longer, before commit a9fa082), so the
interpreter went on from its old place in the changed file and read a
fragment of a line as a command. The write_checkpoint that follows is
sound: a scratch session on the first round's database ran the same
legalization and wrote its database. Nothing in the flow changes for
this, but a stage's script must not be edited while the stage runs.

The pass counts above are those read from the stage's log during the
run; its full log was overwritten when the stage was started again.

5 Open
======

* The ECO stage was started again on the same inputs (commit a9fa082),
  with the route stage's database and extraction unchanged. Its edits
  repeated the first start's figures exactly (setup +4.2 ps at SS, hold
  +10.0 ps at FF, 2,347 nets changed), but it was ended in its third
  router pass, when a kill meant for a CI run's process group reached
  it too. So run 32 has no routed result: the final stage, GDS,
  sign-off with --record and the own checks have not run on it, and
  signoff/pending, runs/signoff.csv and the README keep run 31's
  figures. The stage takes about three hours at twelve threads.
* The tile's new clock step (commit 9a62658, run tile 9, tile_9.rst)
  changes the tile's clock tree stage inputs, so make builds the tile
  again and the top from synthesis on the new views. Run 32 stands on
  run tile 8's views and GDS, so it can only be finished with the flow
  of a9fa082 (a worktree of that commit on the same build folder), and
  only before a make of a later commit runs in that folder.
