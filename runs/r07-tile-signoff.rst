r07: the tile signed off on commit 8d8c49f
==========================================

A clean export of commit 8d8c49f was built with ``make LEVEL=cgra_tile gds views THREADS=4`` (synthesis to
GDS, then the LEF and the SS, FF and TT Liberty views, each view in a session with its own corner and
written from ``7_final``). The population-count change of 8d8c49f gave the same netlist figures as r06, and
every stage reported the same slack.

.. code-block:: text

   5_cts    timing: setup SS WNS -3.3 ps TNS -7.0 ps, hold SS WNS 37.6 ps TNS 0.0 ps, hold FF WNS 14.4 ps TNS 0.0 ps
   6_route  timing: setup SS WNS 5.0 ps TNS 0.0 ps, hold SS WNS 35.4 ps TNS 0.0 ps, hold FF WNS 12.1 ps TNS 0.0 ps
   6_route  routing: overflow 0, DRC count 0
   7_final  register file u_regfile: 256 entry flops, cell area 377.04 um2, worst read slack 585.0 ps, worst write slack 12.5 ps
   7_final  cgra_tile: LVT 37580, RVT 25, SLVT 222 (0.6% SLVT)

Stage times: clock tree 141 s, route 1,064 s, final 129 s, GDS 7 s, each view 10 to 19 s.

The whole sign-off then ran on this build from the repository's root, ``signoff run signoff/cgra_tile.toml
--record``, which wrote the tile's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
   * - Setup slack, worst mode and corner
     - +5.8 ps (func and capture, SS)
   * - Hold slack, worst mode and corner
     - +12.1 ps (FF)
   * - Clock latency at SS, skew, port skew
     - 272.5 ps, 25.7 ps, 15.7 ps
   * - Lines and branches covered
     - 100%, 100%
   * - Mutants caught, all and control
     - 96.7%, 100% (one survivor, ``tile_sparse_compress.sv`` line 62)
   * - Power (TT, bench workload), static IR drop
     - 9.12 mW, 0.30% (2.12 mV)
   * - Die, core
     - 94.176 x 93.960 um (8,848.8 um2), 91.584 x 91.800 um (8,407.4 um2)
   * - Cell area, utilization, wire length
     - 4,745.4 um2, 56.9%, 179,858 um

Notes from the run. The DRC deck ran on 36 of the die's 100 windows, and 11,475 markers of 13 rules that
stock blocks also break were not judged. LVS traced metal and vias to the cells' pins, since the kit has
no LVS deck. Equivalence and the RTL comparison were made with ``scan_en`` at 0, so the scan outputs were
not compared; the scan chains are flushed by the project's own ``make scan-shift``. The IR drop is fed at
the tile's own M6 pins, so it says nothing of the top's grid. The testbench was being extended while the
run read it; the run's bench and mutant results are from the bench as it stood then.
