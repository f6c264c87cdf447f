Run r18: release 1.1 tile ECO, proved patch and sign-off
=======================================================

We took release 1.1's tile ECO from r17's routed patch to sign-off. The start is again v1.0's routed tile
(``build/cgra_tile/6_eco.odb``, built from 85cb820 on this machine in r17). Everything below ran in the build
folder of r17, at the commits named, and is a working run, not a clean ``make signoff``.

First pass: r17's patch
-----------------------

v1.0's timing ECO stage was left out of the ECO's flow, since it routes every signal net again (DR-34). Its
Vt stage alone, on the patch's own route, swapped 37 cells to SLVT and closed setup (+6.3 ps). Sign-off of that
tile then failed five checks:

.. code-block:: text

   FAIL  design       fail bench/runs: 13 runs (at most 12)
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  equiv        fail registers: 94 of 3928 registers' next states differ from the synthesised netlist
   FAIL  gatesim      fail final/test=sparse_rate,seed=6: ... north_out word 0 is 00001392, expected ffffc703
   FAIL  rtl          fail registers: 20 of 3928 registers' next states differ from the RTL

- The bench had 13 runs against the locked 12: ``sparse_issue`` now runs inside the ``sparse_latency`` run.
- A new gate took ``rst_n`` from the port itself: an input port's new loads now hang on its input buffer.
- The patch was wrong (DR-35). Our own gate-level run of ``sparse_latency`` (Verilator, the tile's netlist and
  our cell models) failed as sign-off's did; set beside a run of the synthesized netlist, the first register
  to differ was ``u_sparse.u_gather.write_pointer[3]`` at 108.4 ns. In the state read from that run the patched
  cone gives 0 and synthesis 1, while 8,192 random patterns, and six biased sets of the same size, had found
  the two cones equal. The patch generator now has ABC prove every register input that simulation calls
  unchanged and every old net it reuses; what is not proved is taken as changed or copied as logic.
- The added registers now keep synthesis's names, suffix and all (``u_sparse.u_gather.grab[0]$_SDFF_PP0_``);
  under the bare name the equivalence check paired them with nothing.

Proved patch
------------

``eco/netlist_patch.py`` on r17's inputs: 4,030 of 4,049 register inputs and ports proved unchanged, so 19
more were taken as changed; five rounds of proof left 508 reused nets, all proved, after 106 were copied
instead. The patch stage and the route took 2,334 s (detailed route 20 min 2 s at 4 threads, 0 violations,
no DRT-1231), then v1.0's Vt stage, fill, GDS and views.

.. list-table::
   :header-rows: 1

   * - Item
     - v1.0 start
     - After the route
     - Final
   * - Register inputs rewired, registers added
     -
     - 137, 4
     -
   * - Cells added by the patch, removed as dead
     -
     - 917, 1,277
     -
   * - Cells new or changed after repair, swapped to SLVT
     -
     - 1,093
     - 41 swapped
   * - Nets routed again
     -
     - 8,434 stripped, 8,679 routed
     -
   * - Setup SS WNS / TNS (ps)
     - +5.0 / 0.0
     - -20.4 / -105.3
     - +5.2 / 0.0 (sign-off +5.191)
   * - Hold SS / FF WNS (ps)
     - +35.4 / +12.1
     - +34.7 / +10.9
     - +34.7 / +10.9 (sign-off +10.865)
   * - Cells, area, SLVT share
     - 37,827, 4,745.35 um2, 0.6%
     - 37,538
     - 37,538, 4,712.62 um2, 1.0%
   * - Register file: area, worst read, worst write slack
     - 377.04 um2, +585.0 ps, +12.5 ps
     -
     - 377.04 um2, +582.0 ps, +6.2 ps

Setup and hold are the flow's own extracted figures; the sign-off figures are in brackets. The picture
``runs/cgra_tile_eco.png`` shows the routed tile with the 1,093 new or changed cells solid red: the gather
unit's control at the right, its couple buffer and the lane registers above.

Sign-off of the tile
--------------------

``signoff run signoff/cgra_tile_eco.toml`` on this tile passed every check but ``record`` (no row yet for
the configuration), among them ``frozen`` (pins, pin order, outline and clock tree of v1.0's tile kept),
``equiv`` 5 of 5, ``rtl`` 5 of 5 and ``gatesim`` 24 of 24. Run again with ``--record`` at -j 8 it gave:

.. code-block:: text

   SIGNOFF PASS cgra_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: bench_sparse_cycle_ratio=0.9769 bench_sparse_latency_cycles=4 synth_cells=34876 ...
   cell_area_um2=4712.6 power_mw=8.4149 setup_slack_ns=0.005191 hold_slack_ns=0.010865

Second attempt at DR-28
-----------------------

A change of the filter for the wide-mode case that 1.1 still misses (DR-28) was written and run on RTL: every
tile run passes and the waiting chunk-2 and chunk-3 pairs measure 4 cycles at seeds 1 to 40. As an ECO of
v1.0's tile it rewires 932 register inputs and adds 7,246 cells; the patch stage legalized them (HPWL +24%)
and then crashed in the incremental global route (segmentation fault in ``GlobalRouter::updateDirtyRoutes``
after 40 min). It is kept as ``eco/candidates/dr28_chunk_skip.diff``, which the ECO does not apply.

Sign-off of the top
-------------------

The top keeps v1.0's routed database. ``eco/top_db.tcl`` reads it, takes the ECO'd tile's LEF as a library of
its own and swaps the 16 tile instances onto that master; its GDS is streamed again with the new tile's
layout. Sign-off first refused a plain copy of v1.0's database ("frozen.start is the final layout itself"),
and a database read again from v1.0's DEF lost the rows above the top row of tiles (``frozen`` outline: core
height 343.17 against 437.4 um). With the masters swapped, at -j 11 with ``--record``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 416 s
   PASS  drc          3 of 3 items passed, 3819 s
   SIGNOFF PASS cgra_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=143.28 period_ns=1.111 setup_slack_ns=0.003682 hold_slack_ns=0.011901

Setup and hold at the top equal v1.0's (+3.682 and +11.901 ps), so the worst paths are not at the tile's
pins. The top's power reads 143.28 mW against v1.0's 152.57; the tile's own run gives 8.415 mW against 8.996.
How the top counts the tiles' power was not read in this run.

What failed or did not run
--------------------------

- Own checks on the ECO'd files (``make eco-own-checks``, ``make eco-views-check``): scan shift passes at both
  levels (tile 8 chains, 3,931 flops; top 32 chains, 66,616 flops) and fails on the cut chain, and the hand-off
  views of both levels read back within 2.0 ps. Of the six flat-timing runs, started at once (-j 6), two
  were killed for memory (about 8 GB each); run again at -j 2, ``make eco-own-checks`` passed (exit 0):
  flat timing in every mode, setup +4.4 ps at SS and hold +5.6 ps at FF (v1.0 +3.8 ps), register-file write
  slack +8.8 to +10.8 ps in every tile copy (v1.0 +36.5 to +38.4 ps, the one clear cost of the ECO), targets
  pass (tile SLVT 1.0%), and the scan, flat-timing and target fault cases each failed with the check's own
  verdict.
- CI from a fresh clone of 84c00be with an empty HOME: 10 passed, 0 failed in 1,515 s, while the own checks
  shared the machine.
- No clean ``make signoff`` of release 1.1; every figure here comes from the r17 build folder.
- The cause of RSZ-0074 in v1.0's timing ECO stage on the patched database was not found (DR-34).
