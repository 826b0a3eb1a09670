.. ============================================================================
.. top_33.rst : scu rebuilt from synthesis on run tile 10 with the current flow
.. ============================================================================

=====================================================================
Run 33: scu rebuilt from synthesis on run tile 10, with the current flow
=====================================================================

1 What the run is
=================

Run 33 is the top built by make with the flow of commit 6b4155c, on run
tile 10's views (runs/tile_10.rst): ``make top-route``, then ``make
top-eco``, then ``make top-gds top-views``, in the build folder that run
tile 10 had just filled. Against run 31 it has:

* run tile 10's tile (sum_o_valid clocked with its data registers, setup
  +19.6 ps at SS in sign-off), so synthesis and every later stage ran
  again;
* the ECO stage of a9fa082 (estimates beneath the extraction, two repair
  rounds, 10 ps margins, delay cells for the ingress data gate's two early
  copies), which run 32 tried on run 31's route stage but did not finish;
* the ECO stage's move of far clock leaf buffers to their registers
  (d356ab8).

This record was written while the ECO stage's router was running. Its
routed result, the final stage, the GDS, sign-off and the own checks are
not in it.

2 Synthesis to the route stage
==============================

From make's log and the stages' reports:

==================  ========  ================================================
Stage               Time      Result
==================  ========  ================================================
synthesis           74 s      8,244 flops, 47 clock gates
floorplan, grid     88 s
placement           351 s     54,076 instances, 69,996 um2 (71.8%); setup
                              +21.0 ps, hold +9.5 ps with ideal clocks
clock tree          397 s     see below; setup -10.9 ps at SS, hold +9.9 ps
                              at FF on placement parasitics; 59,791
                              instances, 70,619 um2 (72.4%)
global route        1,272 s   no overflow; 705,911 um; setup -58.2 ps at SS
                              (TNS -1,512.5 ps), hold +4.2 ps at FF
route               4,381 s   two passes (ROUTE_PASSES 1): 22,946 violations
                              after pass 0 (29.7 min), 4,714 after pass 1
                              (38.8 min)
==================  ========  ================================================

The clock tree stage: 10 clock gate copies, 8 SRAM and 8 tile clock pins
off the builder's net, 53 clock buffers moved off macros and the keep-out,
leaf balancing with 128 delay cells ahead of 47 clock gates and 181 ahead
of 148 of 841 leaves (target 446.1 ps), then 31 more ahead of 30 leaves
(target 456.3 ps), the tile trunk (1 repeater, 2 rows, 4 leaves), and
3,629 hold cells. Its worst setup path at SS runs from the din_valid port
to the ingress data gate's enable (u_icg_copy2/ENA).

Global routing's repair: 211 buffers in 142 nets and 32 resized cells for
slew, then setup (3 buffers, 10 cells resized; RSZ-0062, not all
repaired), and 626 hold buffers for 513 endpoints. Its worst path at SS
(-58.2 ps) runs from u_join.out_valid_reg through the sequencer's push
logic (an AO21x1 driving 24.7 fF) into the result FIFO's
g_entry[3].value[35] register, whose clock arrives 62 ps before the
launching register's (460.6 against 522.6 ps).

3 ECO stage edits
=================

On the route stage's extraction, with din_valid's hold cell (hold9680)
out: setup -144.2 ps at SS (TNS -10,344.3 ps), hold -37.0 ps at FF and
-37.8 ps at SS (run 31: -124.8, -21.9 and -23.8 ps). From the stage's log:

* Port registers' clock, against the mean of all core_clk registers at SS
  (518.6 to 523.4 ps as the cells went in): the result's output registers
  from 432.4 to 519.1 ps with 5 delay cells, the ingress data gate's first
  early copy from 442.8 to 529.2 ps with 5, its second from 458.8 to
  531.4 ps with 4 (14 delay cells).
* 15 clock leaf buffers moved to their registers (run 31's route stage in
  a scratch session: 14). In run 33's global-route database the ingress
  leaf clkbuf_4_14__f_u_ingress.data_clk again stood 60.2 um from its 14
  registers, and nine of the result FIFO's entry leaves 20 to 37 um from
  theirs (read in a scratch session). Neither the leaves nor their
  registers belong to a group there, so no fence holds them apart; why the
  tree builder and its legalization left them there is not traced.
* Round 1: slew repair to -32.4 ps (TNS -171.8 ps), setup repair to -7.1
  ps (one endpoint), hold repair to +10.0 ps at FF; 1,460 new or resized
  cells legalized, 1,411 cells moved, 18 of them more than 10 um (run 32's
  edits on run 31: 153); after legalization hold read -30.9 ps at FF.
* Round 2: hold back to +10.0 ps at FF (+11.9 ps at SS); setup stayed at
  -7.1 ps; nothing further to legalize.
* 2,634 nets changed; all 49,651 routed nets lost their wires, and the
  router started from the guides with a cap of 16 passes.

The setup miss left by the repair is the input path from din_valid
through its input buffer and an AO21x2 (19.2 fF, 129.8 ps slew) to the
enable of the ingress data gate's first copy (u_icg_copy1/ENA), whose
clock arrives at 246.1 ps against the port's budget of 500 ps after the
mean clock arrival, with the gate's 84.0 ps setup time. The hold repair
keeps off the port's net, and the setup repair did not mend it. This is
the path that the clock tree stage's report also shows worst (to the
second copy's enable).

4 Open
======

* The ECO stage's routing (about 2 h 45 min at twelve threads from 04:00,
  as run 32's took), then the final stage, the GDS and the views. make
  then keeps each finished stage by its inputs' hashes for the next
  session.
* A whole ``signoff run --record`` of the top, and the own checks across
  the levels: ``make -k CHECK_OUT=build/checks_r33 check-flat-timing
  check-skew check-physical check-pins-top`` and ``make -k
  SIM_OUT=build/sim_r33 XSIM_TILE_NETLIST=build/scu_tile/final.v
  XSIM_TOP_NETLIST=build/scu/final.v SCAN_TILE_DB=build/scu_tile/final.odb
  SCAN_TOP_DB=build/scu/final.odb xsim-top scan-top``.
* The din_valid enable path above (-7.1 ps on the stage's estimates).
* The far clock leaves stand there from the clock tree stage on (run 31's
  tree stage, run 33's global route). The
  ECO stage's move mends their slew afterwards; the clock tree stage could
  move each leaf buffer to its registers before its leaf balancing, so
  that the balancing sees their real arrivals. Not changed, since that
  rebuilds the top from its clock tree stage.
