Run r24: release 1.1 built and signed off by one make signoff
==============================================================

A clean clone of 1ef2b29 with ``build/`` a link to an empty folder, started at 20:55:59 with
``make signoff`` at the Makefile's thread counts (tile 4, top 8, sign-off 4 and 8). Nothing was run by hand
in the clone before the command ended, and nothing in it was changed. Two earlier starts of the same run, at
8911210 and at 1ade078, were stopped within the tile's first stages once a fix to the sign-off configuration
(the ``scan_in`` crossing) and to the SDC (a variable name that flat timing also uses) had landed; their
folders were deleted.

Tile
----

Every stage printed r22's lines, and the stage inputs of the GDS and the views hashed as r22's. The
final stage's report now reads the SDC after the extracted wires (72704b4), so its hold line differs from
r22's at the ports (+32.6 ps against +30.9 ps at SS); sign-off's figures are r22's::

    SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed

Setup +20.712 ps, hold +12.954 ps, power 9.224 mW, IR 0.23%, cell area 4,952.02 um2, 39,932 cells,
``bench_sparse_latency_cycles`` 4, ``bench_sparse_cycle_ratio`` 0.9748, mutants 29 of 30 and 19 of 20.

Top
---

Every stage printed run r23's figures, and the picture of the routed top is byte for byte r23's. The
global route after the clock tree differed slightly (192,748 vias against 192,739, TNS -5,990.5 against
-5,992.3 ps), because detailed placement mirrored one more cell (10,769 against 10,768); from the route
stage's repair on, every line equals r23's::

    timing: setup SS WNS -17.8 ps TNS -19.8 ps, hold SS WNS 13.3 ps ..., hold FF WNS 2.2 ps ...  (route, GR)
    timing: setup SS WNS -95.3 ps TNS -412.5 ps ...                                          (route, extracted)
    eco: 176 setup and 0 hold endpoints, 0 slew and 0 capacitance pins short before repair
    timing: setup SS WNS -3.5 ps ...                                                         (ECO route)
    eco: 23 cells swapped to SLVT
    timing: setup SS WNS 5.2 ps TNS 0.0 ps, hold SS WNS 30.8 ps TNS 0.0 ps, hold FF WNS 10.8 ps TNS 0.0 ps

Final stage: 23,406 cells, SLVT 3.6%, 0 routing violations. Sign-off::

    PASS  crossings    13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 2161 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.1, first build)
     - r24
   * - setup, func and capture at SS
     - -66.805 ps
     - +5.221 ps
   * - hold (FF)
     - +10.852 ps
     - +10.909 ps
   * - cell area
     - 3,436.52 um2
     - 3,403.34 um2
   * - power at the workload (TT)
     - 156.43 mW
     - 156.34 mW
   * - static drop, VDD and VSS
     - (pass)
     - 0.71% and 0.91%
   * - excepted endpoints
     - 2,758
     - 10,544

The excepted endpoints grew with the scan cut of 4a7b238 and dbd8c7d (run r23).

Own checks
----------

Run by ``make checks`` beside the top's sign-off:

- ``SCAN SHIFT PASS``: tile 8 chains, 3,934 flops; top 32 chains, 66,664 flops.
- ``SCAN ENABLE PASS`` at both levels in func and capture mode: 3,934 and 3,720 scan flops, 8 and 32
  ``scan_in`` ports reaching only scan inputs.
- ``FLAT TIMING PASS``: setup +5.2 ps in func and capture at SS, hold +10.3 ps at FF, shift met, 0 untimed
  registers, register-file write slack +22.0 ps and up in every copy.
- ``HANDOFF VIEWS PASS``: both levels, SS, TT and FF, tolerance 2.0 ps.
- ``TARGETS FAIL``: only the tile's start, 53.5% of the core against 52% (``signoff/pending`` row
  ``tile_start_utilization``). SLVT tile 1.5%, top 3.6%. The top's clock at SS reaches its 66,647
  registers between 485.6 and 638.0 ps.
- Fault cases, each failing as it must: the cut scan chain (``SCAN SHIFT FAIL: 2 faults``), the free scan
  enable (``SE is X in capture mode``), the tiles' wires at twenty times their resistance (``FLAT TIMING
  FAIL: 34 faults``), the SLVT-heavy tile (37.3% SLVT), and the views without a pin and with the slow model
  as the fast one.

So ``make signoff`` ends with an error, on the target check alone.
