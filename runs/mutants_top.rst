.. ============================================================================
.. mutants_top.rst : mutant runs of the top level
.. ============================================================================

==============================
Mutant runs of the top level
==============================

``signoff run signoff/scu.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs every bench run on
each. The tile's own draw (``signoff/scu_tile.toml``) caught 30 of 30 and
18 of 20 (90%, bar 70%). The top's draw caught every mutant of the first
draw but only 12 of 20 control mutants with the RTL of commit c2fe1f0, and
13 of 20 after commit f3debfa changed the feeder and moved one draw:

   FAIL  mutants      1 of 2 items passed, 831 s
         fail control: 60 % (at least 70), 12 of 20 caught

Each control survivor was studied at its RTL line and driven with extra
stimulus outside the committed bench: minimum-length core resets at 300
points of an n = 5 instance, each followed by a full n = 3 instance,
random power-up states (seeds 2 to 5) on the reset runs, and every bench
run with each survivor in place. No output differed from the unmutated
design in any of these runs. The reasons, one survivor at a time:

.. table:: Top-level control survivors

   ==========================================  ==============================================
   Survivor                                    Why no port can see it
   ==========================================  ==============================================
   multiplier stage register not reset         its shift register empties within the
   (scu_lane, u_mult stage clock)              16-cycle minimum reset, and what it fires
                                               meanwhile is cleared by the next command
   feeder ``running`` held after slot 3        every read request stays false once both
                                               group counters are zero, and start reloads
   sum load in a command cycle                 the command clears the valid flag in the
   (scu_chain)                                 same cycle, and the data reloads before valid
   lane ``finish_count`` constant,             they move one tile's done by a cycle, while
   ``finish_held`` logic                       the east neighbour's sum always comes later
   ``finish_held`` set during reset            the next instance's first command clears it
   multiplier clock gate stuck open            only power differs, the pipeline never stalls
   ==========================================  ==============================================

The tool replaces a mutant only when its proof shows no output change, and
on the full top that proof does not finish, so these count as survivors. A core reset within one core cycle
after the final beat's acceptance was found by the same sweep to leave
IRQ_STATUS.DONE clear; the interface document now states that window.

Draw on the reset mend
======================

The draw follows the RTL, so the slave's new data_refuse register and the
reset gates of the handshake outputs (commit 8835885) drew a new set. In
``make ci`` of a clean clone at that commit, with the bench of the commit
before the reset_ports run:

   PASS  mutants      2 of 3 items passed, 761 s
         control: 70 % (at least 70), 14 of 20 caught (1 others proved
         equivalent, 1 set aside)
         all: 93.333 % (at least 85), 28 of 30 caught

The control miss of the earlier draws is gone, and its pending row is
removed. The six control survivors are all of the kinds in the table above
(multiplier stage reset, feeder ``running``, sum load, ``finish_count`` and
``finish_held`` twice). The draw rests on the bar exactly.
