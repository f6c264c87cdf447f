r02: placed tile timing, from -109.7 ps to -4.4 ps
==================================================

Every placement here runs ``make LEVEL=cgra_tile place`` (synthesis, floorplan at 52% of the scan-swapped
area, scan swap, power grid, global placement, scan stitching, detailed placement, setup repair) at SS with
5% derates, 35 ps of uncertainty and ideal clocks, 4 threads.

Three causes were found in turn, each from the worst paths of ``4_place_timing.rpt``.

- ``ctrl_stop``, an input port with 667 ps of input delay, reached the iteration counter through the issue
  logic (-75.0 ps on the RTL of 20:50, -94.3 ps at commit 6576546). The tile now registers ``ctrl_start`` and
  ``ctrl_stop`` at its edge.
- Once the straps took the 60% port budget, which the sign-off port check requires, ``tile_row`` reached the
  sparse match flops through 40 gates (-476.5 ps). The straps are now registered too.
- The ALU's 32-bit add was mapped as a ripple of MAJ cells, about 700 ps, ahead of the bypass into the next
  issue's operand (-77.8 ps). Synthesis now maps carry chains as Kogge-Stone trees.

.. code-block:: text

   Startpoint: u_alu.x_op[1]$_SDFF_PN0_
   Endpoint: u_alu.b[10]$_DFFE_PP_
     ... 27 MAJx2/OA211x2/OA31x2 stages ...
                            -77.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Placed utilization
   * - before
     - ctrl inputs registered, straps registered, ripple carries
     - -77.8
     - -8,733.5
     - 1.9%
     - 52.8%
   * - after
     - Kogge-Stone carries (commit 2d090c2)
     - -4.4
     - -10.8
     - 0.1%
     - 52.1%

The remaining worst paths end at ``u_context`` from ``x_sparse`` and at the gather queue head, 4.4 ps and 3.4
ps short, within the 56 ps (5% of the period) that placement is allowed to miss before the clock tree and
repair. The register file's figures of the after run are in r03, which repeats it from a clean export.

Not checked in these runs: hold (the tree is not built), and timing in shift and capture modes.
