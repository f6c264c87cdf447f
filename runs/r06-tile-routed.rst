r06: the tile routed on commit 47f0ea7
======================================

After r03 we continued the same clean export of commit 47f0ea7 with ``make LEVEL=cgra_tile final gds`` at 4
threads: clock tree, post-tree reload of the SDC and two-corner repair, global and detailed routing with
antenna repair, fill, and GDS through KLayout.

.. code-block:: text

   5_cts    timing: setup SS WNS -3.3 ps TNS -7.0 ps, hold SS WNS 37.6 ps TNS 0.0 ps, hold FF WNS 14.4 ps TNS 0.0 ps
   6_route  [INFO DRT-0199]   Number of violations = 0.
   6_route  routing: overflow 0, DRC count 0
   7_final  timing: setup SS WNS 5.0 ps TNS 0.0 ps, hold SS WNS 35.4 ps TNS 0.0 ps, hold FF WNS 12.1 ps TNS 0.0 ps
   7_final  register file u_regfile: 256 entry flops, cell area 377.04 um2, worst read slack 585.0 ps, worst write slack 12.5 ps
   7_final  cgra_tile: LVT 37580, RVT 25, SLVT 222 (0.6% SLVT)
   wrote build/cgra_tile/7_final.gds: 113 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (commit 6576546, 16 entries)
     - r06 (commit 47f0ea7, 8 entries)
   * - Setup SS WNS / TNS (ps)
     - -109.7 / -652
     - +5.0 / 0
   * - Hold SS / FF (ps)
     - +29.1 / +10.5
     - +35.4 / +12.1
   * - Routing violations, overflow
     - 0, 0
     - 0, 0
   * - SLVT
     - 1.2%
     - 0.6%
   * - Register file area, read, write slack
     - 763.4 um2, +612.8, +6.8 ps
     - 377.0 um2, +585.0, +12.5 ps

Stage times: clock tree 153 s, route 1,313 s, final 169 s, GDS 7 s. The flow's own slack is from OpenROAD's
extraction. A bare ``drt::check_drc`` after fill reports 163 markers (190 in r04); they were not sorted into
real faults and the window-edge markers that sign-off's routing check leaves out. The picture
``cgra_tile_final.png`` is rendered from this database.

Sign-off's timing group on this database (``signoff run signoff/cgra_tile.toml --only timing``, extracted
afresh, every mode at SS and FF) passed all eight checks:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 109 s
   PASS  clocks       15 of 15 items passed, 205 s
   figures: period_ns=1.111 setup_slack_ns=0.005826 hold_slack_ns=0.012135 timed_endpoints=24294

Not run on it: sign-off's DRC, LVS, IR drop, power and gate-level checks, and the top on this tile's views.
