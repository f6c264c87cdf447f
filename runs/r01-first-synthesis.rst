r01: first synthesis and the register-file depth
================================================

We synthesized the tile at ``RF_ENTRIES`` 16 and 8, and the top with the tile as a black box, with
``make synth`` (Yosys, LVT first, WC libraries) on commit ff0b484, in a clean export of the commit. The
counts leave out nothing: buffers and ties are shown apart, as the flow's cell count prints them.

.. code-block:: text

   cgra_tile: cells 37443, logic cells 33642, flops 4177, clock gates 33, buffers 3800, ties 1, area 4418.98 um2
     tile_regfile: cells 6531, logic cells 5554, flops 512, clock gates 16, buffers 977, area 739.50 um2
   cgra_tile: cells 34495, logic cells 31122, flops 3921, clock gates 25, buffers 3372, ties 1, area 4068.20 um2
     tile_regfile: cells 3480, logic cells 2931, flops 256, clock gates 8, buffers 549, area 383.07 um2
   cgra_top: cells 15478, logic cells 14277, flops 3580, clock gates 32, buffers 1183, ties 2, area 2123.05 um2

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - ``RF_ENTRIES`` 16
     - ``RF_ENTRIES`` 8
   * - Tile cells
     - 26,000
     - 37,443
     - 34,495
   * - Tile register file cells (area)
     -
     - 6,531 (739.5 um2)
     - 3,480 (383.1 um2)
   * - Top cells of its own
     - 14,000
     - 15,478
     - 15,478

The tile comes out 33% over the plan's estimate even at the smallest accepted depth. The sparse intake and
couple buffers alone are about 14,600 cells (a synthesis of those modules on their own), because the intake
takes 24 bytes a cycle and the buffers hold 32 couples. We set ``RF_ENTRIES`` to 8, the depth that comes
nearest 26,000, and pad or cut nothing else. The dense rate does not depend on the depth, and the workload
loop uses three entries.

The register file's read and write slacks are not given here, because the netlist is not placed. They are
in r02 onward.

What was not run: ``RF_ENTRIES`` 24, which the four-bit entry fields cannot address.
