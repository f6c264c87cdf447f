r09: the top's clock ECO on extracted wires
===========================================

The top was built again in a scratch folder on the flow of 30e7bc3 and 5a6c92b, with the r07 tile views:
register and gate taps split into quarters of the die, tree balance on M7 estimates, and the routed ECO
stage with its clock balance.

.. code-block:: text

   5_cts    timing: setup SS WNS -1.1 ps TNS -1.9 ps, hold SS WNS 21.4 ps TNS 0.0 ps, hold FF WNS 3.8 ps TNS 0.0 ps
   6_route  timing: setup SS WNS 5.4 ps TNS 0.0 ps, hold SS WNS -14.4 ps TNS -22.8 ps, hold FF WNS -5.3 ps TNS -7.8 ps
   6_route  routing: overflow 0, DRC count 0

As routed, the rows of tiles, counted at their registers, arrived at 549 to 602 ps at SS (514 to 624 ps in
r08, balanced on M5 estimates). The ECO's clock balance then brought every tap group's mean to within 10 ps
of 549 ps at SS, by trimming the delay chains (tiles_0 from 12 to 7 buffers):

.. code-block:: text

   balance round 2: tiles_3        548.8 ps against   548.8,  0 delay buffers of 20.0 ps
   balance round 2: tiles_0        556.6 ps against   548.8,  7 delay buffers of 19.6 ps
   balance round 2: registers_0_0   548.4 ps against   548.8, 15 delay buffers of 20.0 ps
   eco: 16 cells new or resized, 47 nets routed again

Two faults came out of the stage, and the run was not carried on to sign-off:

- The incremental detailed route stopped with DRT-1231 at ``psum_base[54]$_SDFFE_PN0P_/SE``, a pin that the
  ECO had not touched. The ECO now removes every signal wire and routes again on the same guides when that
  happens; here that took 20 minutes at 6 threads and ended with 0 violations.
- Setup then read -221.7 ps (TNS -75.8 ns). The worst paths run through ``wire6140``, an HB1xp67 delay cell
  that ``repair_design`` had put in at the routing stage as a repeater on a 42 fF net (811 ps of slew, 279 ps
  of delay), because the delay cells were freed for the whole repair step. Commit e0a5bb5 frees them only
  for ``repair_timing -hold``.

Flat timing was tried on r08's netlists to prove the script: every tile copy's register file read 377.04 um2,
read slack +600.1 ps and write slack +37.3 ps at SS in func mode; those netlists had the clock-net names of
r08, so their other figures are not used.
