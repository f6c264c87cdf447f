r04: the tile to GDS on commit 6576546
======================================

The flow's clock-tree, route and final stages were first run end to end on the RTL of commit 6576546,
with ``make tile`` at 4 threads, in an export of that commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup SS WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Area (um2)
     - Register file area, read, write slack
   * - 4_place (ideal clock)
     - 187 s
     - -94.3 / -568
     - -9.6 (SS)
     - 36,006
     - 4,657
     - 762.3 um2, +655.2, -3.5 ps
   * - 5_cts
     - 184 s
     - -117.2 / -807
     - +34.4 / +10.3
     - 40,988
     - 5,114
     - 763.4 um2, +616.1, +1.8 ps
   * - 6_route (extracted)
     - 1,261 s
     - -109.7 / -652
     - +29.1 / +10.5
     - 41,176
     - 5,129
     - 763.4 um2, +612.8, +6.8 ps
   * - 7_final
     - 139 s
     - -109.7 / -652
     - +29.1 / +10.5
     - 41,176
     - 5,129
     - same

This RTL still had 16 register-file entries. Global routing had no overflow (M2 57%, M3 51%, M4 29%, M5
19%, M6 2% used), and detailed routing ended with no violation. The clock tree's insertion was 263 to 329 ps
at SS with 66 ps of skew, and it took 3,961 hold buffers, from the 15 ps hold margin on QN-to-SI paths.

Sign-off's own timing check on this database (``signoff run signoff/cgra_tile.toml --only timing``) gave
-109.76 ps of setup and +10.53 ps of FF hold, within 0.1 ps of the flow's figures, and failed three items:
slack (the ``ctrl_stop`` path), port buffers (27 ports without one) and the straps' input delay. The
flow now buffers every port, and the straps and the control inputs are registered (r02), but the tile has
not been routed again since.

The scan shift simulation (``make scan-shift``) passed on this final netlist: 8 chains of 516 or 517 flops,
4,133 flops in all. A bare ``drt::check_drc`` after fill gave 190 markers that sign-off's routing check may
count or discard; they were not sorted out. DRC and LVS decks were not run.
