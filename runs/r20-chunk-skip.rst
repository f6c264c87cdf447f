Run r20: the chunk-skip rule as a tile ECO (third attempt at the sparse latency bound)
=====================================================================================

Release 1.1's ECO now applies ``eco/sparse_skip.patch`` after ``eco/sparse_issue.patch``: in wide mode a
chunk 2 that completes no couple is dropped in the block stage while its round waits, and a first chunk that
completes no couple takes the next waiting chunk with it (specification, Sparse; design review DR-28). This
is the third attempt at the sparse latency bound: the 1.1 issue rule (runs r17 to r19), the chunk-skip rule
as RTL only (run r18, whose ECO crashed the router), and the chunk-skip rule with a new ECO method (this run).

Everything here is a working run in a build folder whose v1.0 tile databases were copied from run r19's clean
build (their stage hashes matched, so make kept them). It is not a clean ``make signoff``.

Function
--------

- ``signoff run signoff/cgra_tile_eco.toml --only bench`` on the patched RTL: 15 of 15 items,
  ``bench_sparse_latency_cycles`` 4, ``bench_sparse_cycle_ratio`` 0.9748 (928 cycles for 952). The
  ``sparse_latency`` run (seed 8) gives 4 cycles in wide mode for pairs whose first match lies in chunk 2
  (14 pairs) and chunk 3 (12 pairs), against 5 and 6 under the 1.1 rule alone; the table is in the
  specification (Sparse, Latency).
- The same bench binary at seeds 1 to 40 (``+test=sparse_latency``, local runs): every run passes and
  prints 4, over 5,326 pairs held to 4, 882 of them wide-mode pairs with the first match in chunk 2 or 3.
- Function checks as CI runs them (``--only lock,design,bench,mutants,coverage``): tile SIGNOFF PARTIAL with
  5 of 5 run checks passing (survivors ``tile_sparse_compress.sv`` line 62 and ``tile_context.sv`` line 385);
  top 5 of 5 passing (bench 16 of 16, survivor at ``tile_sparse_compress.sv`` line 56).
- ``make xcheck`` on the patched tree: XCHECK PASS, 400 cycles; with ``+skip_reset`` XCHECK FAIL, as it must.

ECO
---

First tries, with scripts outside the flow, on the same patch (932 register inputs rewired, 7,246 cells
added, 6,004 removed; ABC proved 3,237 of 3,492 register inputs and ports unchanged):

.. list-table::
   :header-rows: 1

   * - Try
     - Placement of the new cells
     - Route
     - Result
   * - r18 (last session)
     - at the mean of their placed neighbours
     - incremental, window of 2 um around changed cells
     - segmentation fault in ``updateDirtyRoutes`` at ``global_route -end_incremental``
   * - pin-less nets kept to the end
     - same
     - same, with the removal of nets without pins moved after the route
     - stopped unfinished after 76 min, to free cores; no verdict
   * - full route
     - same (HPWL +24% in legalisation)
     - every wire destroyed, full global route
     - GRT-0116: about 6,900 congested gcells in the gather unit's region
   * - spread, setup margin 10 ps
     - global placement with every start cell FIRM, density 0.75 (HPWL +2% in legalisation)
     - full global and detailed route
     - 0 violations; setup -37.1 ps, TNS -7.3 ns after the route; v1.0's Vt stage made its 200 swaps and
       left -20.5 ps

The flow's ``eco/tile_patch.tcl`` now spreads the new cells, repairs to a setup margin of 50 ps and routes
the tile again in full (DR-36). ``make eco-tile`` with it:

- Repair on placement estimates: setup +34.0 ps (123 endpoints short of the 50 ps margin), 246 hold buffers,
  8,540 cells new or changed; every one of the 40,009 signal nets routed again. Patch session 01:38 to 02:02,
  route session 02:02 to 02:49, both at 4 threads beside other runs. Detailed route: 10,370 violations after
  the first pass, 0 after the sixth.
- After the route: setup -4.3 ps (TNS -8.4 ps), hold +23.0 ps (SS) and +9.4 ps (FF); 39,782 cells,
  4,935.24 um2, SLVT 3.2%.
- A route session of the first, stopped make kept running: it wrote into the same stage log and, at 02:34, a
  routed database equal to the margin-10 try's, which the second make's route overwrote at 02:49. The stage
  log ``6_eco_tile.log`` therefore interleaves two sessions; the figures above are the second session's.
- v1.0's Vt stage then made 24 swaps, and the final stage read setup +4.7 ps. Sign-off's ``frozen`` check
  failed on it: the repair had swapped three buffers of the clk tree (``clkbuf_0_clk``,
  ``clkbuf_1_1__f_clk``, ``clkbuf_leaf_1_clk``) to SLVT. The new stage ``eco/tile_clock_restore.tcl`` gives
  every cell that drives a clock net its start cell back before the Vt stage; the footprint and the wires
  stay. A session reading the database with them restored gave setup +5.13 ps, hold +32.6 ps (SS) and
  +10.1 ps (FF).
- ``make eco-tile`` again ran only the stages after the route: the restore (562 cells drive clock nets, 3
  given their start cells back), the Vt stage (24 swaps), fill, GDS and views. Final stage: setup +5.1 ps,
  hold +32.6 ps (SS) and +10.1 ps (FF); 39,782 cells, 4,935.24 um2, SLVT 3.3%; register file 377.13 um2,
  read +589.8 ps, write +30.9 ps.

``runs/cgra_tile_eco_r20.png`` is the routed tile with the patch's new and changed cells and the Vt
stage's swaps in red, written by ``make eco-picture`` (``eco/picture_marks.tcl`` and ``flow/picture.py``).
The new cells spread over the gather unit's region, east of the tile's centre.

Sign-off
--------

``signoff run signoff/cgra_tile_eco.toml -j 4 --record`` on the ECO'd tile (after the clock tree's restore):
SIGNOFF PASS, 28 checks passed; not applicable: macros, antenna, rebuilt, levels, faults, and record (the
run wrote the figures into ``runs/signoff.csv``).

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_sparse_cycle_ratio=0.9748 bench_sparse_latency_cycles=4 synth_cells=36031
            cell_area_um2=4935.2 power_mw=8.5381 setup_slack_ns=0.005133 hold_slack_ns=0.010101

The run before it, on the tile without the restore, failed ``frozen`` (clock_tree: three clk buffers
swapped to SLVT) and was stopped. The goal on ``bench_sparse_latency_cycles`` (at most 4) now passes with
the wide-mode chunk-2 and chunk-3 pairs counted, so the ``requirements:sparse_latency`` row leaves
``signoff/pending``.

The top was not signed off with this tile in this run, and the own checks did not run on it.
