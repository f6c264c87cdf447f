r03: both levels placed from a clean export of commit 47f0ea7
============================================================

We exported commit 47f0ea7 with ``git archive`` into an empty folder and ran, at 4 threads,
``make LEVEL=cgra_tile place views VIEW_SOURCE=4_place`` and then ``make LEVEL=cgra_top place``. The top
places the 16 tiles as macros from the tile's LEF and its SS and FF Liberty views written from the placed
tile, each view in a session with its own corner alone. Timing is at SS with 5% derates, 35 ps of setup
uncertainty and ideal clocks, with the scan flops swapped and stitched.

.. code-block:: text

   cgra_tile  outline: die 94.176 x 93.960 um, core 91.584 x 91.800 um, 51.9% of the core in cells before taps
   cgra_tile  scan stitch: 8 chains of 490, 491, 491, 491, 491, 491, 491, 491 flops
   cgra_tile  timing at SS: WNS -4.4 ps, TNS -10.8 ps, worst hold 9.5 ps
   cgra_tile  placed utilization: 52.1% (cells 4349.5 um2, taps 34.8 um2, core 8407.4 um2)
   register file u_regfile: 256 entry flops, cell area 376.06 um2, worst read slack 618.3 ps, worst write slack 57.7 ps
   cgra_top   tile grid: tile 94.176 x 93.960 um, pitch 105.840 x 105.840 um, channels 11.664 x 11.880 um, strip 21.60 um
   cgra_top   outline: die 420.336 x 441.720 um, core 411.696 x 433.080 um
   cgra_top   scan stitch: 32 chains through the tiles, with 115 to 133 of the top's own flops each
   cgra_top   timing at SS: WNS 37.2 ps, TNS 0.0 ps, worst hold 33.0 ps
   cgra_top   placed: cells 17478, logic cells 15043, flops 3721, clock gates 32, buffers 1811, ties 608

.. list-table::
   :header-rows: 1

   * - Figure
     - cgra_tile
     - cgra_top
   * - Synthesized cells
     - 34,701
     - 16,365
   * - Placed cells
     - 33,574
     - 17,478
   * - WNS / TNS at SS (ps)
     - -4.4 / -10.8
     - +37.2 / 0
   * - SLVT
     - 0.1%
     - 0.0%
   * - Utilization
     - 52.1%
     - 80.9% (tiles counted as cells)
   * - Die (um)
     - 94.176 x 93.960
     - 420.336 x 441.720

Both levels are within the 5% of the period (56 ps) that placement may miss. The tile is 15% wider than the
plan's 81.5 um, because it has 34,701 cells against 26,000 (r01), and the top is 12% wider and taller than
the plan's 374 x 394 um for the same reason. The top's worst paths are now the reset tree's, at +272.8 ps
in the reset group, and +37.2 ps inside the strip, after the scratchpad handshakes were registered at the
pins (commit 9ca92aa; the top was at -100.2 ps before, with every worst path from ``sp_rd_req_ready``).

The layout pictures ``cgra_tile_place.png`` and ``cgra_top_place.png`` beside this record are rendered
from these two databases with ``flow/picture.py``.

Not run on these databases: the clock tree, routing, hold repair, and sign-off beyond the early check.
