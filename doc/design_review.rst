.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

=====================
Design review record
=====================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
reading of the plan added cases 12 to 15. Each finding, its fix and the test
or run that covers it are listed in the following table. Bench runs are
named by their plusargs (``test=workload``), own scripts by their make
target.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With fixed multiplier roles only the product multiplier works in round
       1, a tile retires a pair every 3 cycles and a 12-variable instance takes
       about 2,421 cycles, over 2,400.
     - serious
     - Operand muxes on the fold multipliers, so all three take products in
       round 1.
     - ``test=workload`` (FIGURE instance_cycles, and the check that din_ready
       stays high for every beat of round 1)
   * - 2
     - One register per hop and registered tile inputs cannot both hold, since
       the hop's add would need a second register, and the chain would take 7
       to 8 cycles.
     - serious
     - ``sum_i`` passes through the hop's modular adder into the tile's only
       sum register. Its input budget covers the channel and the adder, and
       neighbour-tile skew on chain and command hops is held within 30 ps.
     - Flat timing of every chain hop at SS (setup and hold) and FF
       (hold), make check-flat-timing. The sequencer's assertion that each chain end becomes valid 4
       hops after the far tile's last accumulation, in every bench run.
   * - 3
     - With r = d = A_lo = p - 1 (Montgomery form) the fold's reduced value
       is about 1.47p, so a single correction leaves it above p and every
       later sum is wrong.
     - serious
     - The multiplier's last stage selects among u - p, u and u + p.
     - Directed vector a = b = c = p - 1 in tests/cases/montmul.hex (unit
       bench ``make unit``), case ``extreme`` in ``test=extreme``, and the
       lane and feeder assertions that every result and SRAM field is below p.
   * - 4
     - For n = 1 to 4 the round-1 sums reach the chain end while the header
       permutation started by START is still busy, and the loop reaches 41 to
       43 cycles.
     - serious
     - din_ready first rises after the header permutation.
     - ``test=all_n`` (FIGURE challenge_cycles over every n, goal at most 40)
   * - 5
     - During reset the clock gates of idle groups are closed, so flops with a
       synchronous reset keep their power-up values.
     - serious
     - ``scu_clock_gate`` forces its enable while its domain's reset is
       asserted, and each reset's minimum length counts one gated edge.
     - Gate-level bench runs from random and all-ones starts (sign-off
       ``gatesim``), not yet run. ``test=reset_min``.
   * - 6
     - A fabric reset in mid-instance clears the fabric ends of both toggles.
       A later START is dropped and the old instance's done raises irq for
       the new one.
     - serious
     - Busy and done cross as levels. START while busy gets ERROR. After a
       fabric reset irq is raised only for an instance the fabric side
       started.
     - ``test=fabric_reset`` (fabric_rst_n in mid-instance, START in the first
       cycle after the release)
   * - 7
     - With core_rst_n low, START completes with OKAY, the toggle is lost and
       no done ever arrives.
     - serious
     - The fabric side holds its copy of the core reset until a
       core-out-of-reset level has crossed back, and answers START with ERROR
       meanwhile. The copy is set by the raw core_rst_n, so a START sampled
       at a fabric_clk edge 1.0 ns or more after the fall is refused too
       (Interface 6.1).
     - ``test=core_reset`` (accesses in the cycle before and the first cycle
       after the release), ``test=reset_ports`` (START at the first and
       second fabric edge after the fall)
   * - 8
     - With beats accepted in cycles 1 and 3 and a gap in cycle 2, the upper
       tile's word (two cycles later through the feedthrough) and the lower
       tile's word reach the same single-port SRAM in one cycle, and one
       write is lost.
     - serious
     - The feeder delays the lower row's write by the feedthrough's two cycles,
       so each write lands at a fixed offset from its beat.
     - ``test=backpressure`` (din_valid patterns 1, 0, 1 around odd beats,
       random gaps, several n) and the feeder's assertion of one access per
       SRAM per cycle.
   * - 9
     - Upright SRAMs under column 0 leave only 40 x 52 um above the keep-out
       for a sponge of at least 1,500 um2 of cells, shared with the AHB-Lite
       logic.
     - serious
     - Fenced sponge region east of the keep-out (x 40 to 100 um until run
       25, x 46 to 100 um above a taller stream strip since run 26), SRAM
       pairs shifted east, AHB-Lite logic above the keep-out.
     - Top placement runs 5 to 10 (runs/top.rst): the sponge fills 35.0% of
       its fence and the worst placed path at SS is -17.0 ps in run 10.
   * - 10
     - The top's cell estimate leaves out the sponge's size and the SRAM
       inputs' hold buffers, so it may reach 25,000 to 35,000 cells.
     - minor
     - Trial synthesis settles the figure.
     - Cell counts per level and unit in runs/, from the first synthesis on.
   * - 11
     - The lane latency and final phase were undercounted.
     - minor
     - The cycle budget uses 14 and 15 cycles (total 2,195 with the tail bus).
     - ``test=workload`` (FIGURE instance_cycles)
   * - 12
     - After one instance the start toggle is 1. A reset of one domain alone
       clears one end of the toggle, the core sees a change and starts a false
       instance that takes the next instance's data.
     - serious
     - While either reset is asserted and for 3 core cycles after its
       release, the core's synchronizer and edge reference follow the toggle
       without starting.
     - ``test=core_reset``, ``test=fabric_reset`` and ``test=reset_min``
       after an odd number of STARTs, and the control unit bench.
   * - 13
     - n and the seeds can change under a running instance (a fabric reset,
       or a write for the next instance) or while START is crossing, so the
       header holds a mixture.
     - serious
     - n and the seeds are copied into core registers at start. Writes to
       them are answered with ERROR from an accepted START until the core's
       busy level has fallen again.
     - ``test=ahb`` (writes while busy), ``test=fabric_reset`` (results of the
       running instance)
   * - 14
     - For n = 1 or 2 a full beat still carries four slots, and unused slots
       would be added to the sums.
     - serious
     - Slots with pair index P or higher are ignored. Their valid signals are
       masked in the ingress.
     - ``test=short_tables`` with random data in the unused slots (cases n01
       and n02)
   * - 15
     - The number form of entries on din_data was not defined, so a host
       sending canonical values gets results scaled by R^-2.
     - serious
     - din_data carries Montgomery form, converted by the host, and the
       reference model takes the same form.
     - Every bench run, since the cases are generated from the model in that
       form.
