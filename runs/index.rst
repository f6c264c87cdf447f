Runs
====

Every run that decided something, in order. Timing is at SS with 5% derates and 35 ps of setup
uncertainty; hold is at SS and FF once the tree is built. Overflow and DRC are from global and detailed
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01
     - ff0b484
     - tile at 16 and 8 entries, top
     - synthesis
     -
     -
     -
     -
     -
     - 4,419 / 4,068, 2,123
     - 37,443 / 34,495, 15,478
   * - r02 before
     - working tree, 23:45
     - tile
     - placement
     - -77.8
     - -8,733.5
     - 7.2 (ideal)
     -
     -
     - 4,378
     -
   * - r02 after
     - 2d090c2
     - tile
     - placement
     - -4.4
     - -10.8
     - 9.5 (ideal)
     -
     -
     - 4,350
     - 33,574
   * - r04
     - 6576546
     - tile
     - GDS
     - -109.7
     - -652
     - +29.1 / +10.5
     - 0
     - 0
     - 5,129
     - 41,176
   * - r05
     - 6576546
     - top
     - clock tree
     - -198.4
     - -25,061
     - -92.2 / -95.7
     -
     -
     -
     -
   * - r03
     - 47f0ea7
     - tile
     - placement
     - -4.4
     - -10.8
     - 9.5 (ideal)
     -
     -
     - 4,349
     - 33,574
   * - r03
     - 47f0ea7
     - top
     - placement
     - +37.2
     - 0
     - 33.0 (ideal)
     -
     -
     - 144,238 with tiles
     - 17,478
   * - r06
     - 47f0ea7
     - tile
     - GDS
     - +5.0
     - 0
     - +35.4 / +12.1
     - 0
     - 0
     -
     -
   * - r07
     - 8d8c49f
     - tile
     - GDS, whole sign-off
     - +5.0
     - 0
     - +35.4 / +12.1
     - 0
     - 0
     - 4,745
     - 37,827
   * - r08
     - 251eadf
     - top
     - routed ECO trial, sign-off
     - -1.0
     - -1.0
     - +5.4 / -11.9
     - 0
     - 0
     - 144,669 with tiles
     - 21,318
   * - r09
     - 5a6c92b
     - top
     - routed ECO with clock balance
     - -221.7
     - -75,756
     - +16.6 / +5.9
     - 0
     - 0
     - 144,625 with tiles
     - 20,890
   * - r10
     - b0bf029, e0a5bb5
     - tile, top
     - GDS, sign-off, own checks
     - tile +5.0, top +16.1
     - 0, 0
     - tile +35.4 / +12.1, top +16.3 / +3.6
     - 0, 0
     - 0, 0
     - 4,745, 144,639 with tiles
     - 37,827, 20,897
   * - r12
     - 8a8f65d
     - tile, top
     - tile GDS, SIGNOFF PASS; top route, ECO failed
     - 5.8 / -2.3
     - 0.0 / -3.2
     - 12.1 / top FF -14.5
     - 0
     - 0 / 108 after ECO
     - 4,745 / 144,651
     - 37,827 / 21,115
   * - r13
     - working tree of 2e5f6a4
     - top
     - route, ECO failed; stand-in sign-off
     - -43.1
     - -644.2
     - -20.1 / -24.5
     - 0
     - 0 / 364 after ECO
     -
     -
   * - r14
     - working tree of 8bf5e3c
     - tile (rebuilt), top
     - tile identical to r12; top route, ECO failed (7 violations)
     - -43.1
     - -644.2
     - -20.1 / -24.5
     - 0
     - 0 / 7 after ECO
     -
     -
   * - r15
     - c676b81
     - top
     - GDS, ECO in its own route stage, top SIGNOFF PASS
     - 5.0
     - 0.0
     - 35.7 / 3.4
     - 0
     - 0
     - 144,851 with tiles
     - 22,497 with tiles
   * - r16
     - 8c9c7cf
     - tile, top (clean checkout, empty build folder)
     - GDS and views, SIGNOFF PASS at both levels, own checks, ``--release``
     - 5.0
     - 0.0
     - 35.7 / 3.4
     - 0
     - 0
     - 144,851 with tiles
     - 22,497 with tiles
   * - r17
     - 85cb820 and the first 1.1 patch
     - tile (release 1.1 ECO on v1.0's routed tile)
     - functional patch routed, timing ECO stopped (RSZ-0074)
     - -21.9
     - -122.5
     - 32.8 / 10.8
     - 0
     - 0
     - 4,707.58
     - 37,497
   * - r18
     - bdead17 scripts on r17's build folder
     - tile (release 1.1 ECO, proved patch), top sign-off on the new tile
     - tile signed off (cgra_tile_eco)
     - +5.2
     - 0.0
     - 34.7 / 10.9
     - 0
     - 0
     - 4,712.62
     - 37,538
   * - r19
     - 0b40384, clean clone
     - v1.0 both levels, tile (release 1.1 ECO, issue rule alone), top on the new tile
     - both levels signed off (cgra_tile_eco, cgra_top_eco), own checks pass
     - +5.2
     - 0.0
     - 34.7 / 10.9
     - 0
     - 0
     - 4,712.62
     - 37,538
   * - r20
     - 3fb12be scripts; v1.0 tile from r19
     - tile (release 1.1 ECO with the chunk-skip rule)
     - tile signed off (cgra_tile_eco); top not signed off
     - +5.1
     - 0.0
     - 32.6 / 10.1
     - 0
     - 0
     - 4,935.24
     - 39,782
   * - r21
     - 9ddaa37, clean clone
     - both levels laid out anew (release 1.1 with DR-37 to DR-40)
     - tile signed off but for the die area (grown outline); top stopped at its route repair (GRT-0228)
     - +15.5 (tile)
     - 0.0
     - 26.0 / 12.2
     - 0
     - 0
     - 4,945.99
     - 39,870
   * - r22
     - ecc957c, clean clone, fast-forwarded to b3e770e (see record)
     - both levels laid out anew (release 1.1 with DR-37 to DR-40)
     - tile signed off; top fails setup (scan paths, -66.8 ps), own checks run
     - +20.7 (tile), -66.8 (top)
     - 0.0 (tile), -146.5 (top)
     - 30.9 / 13.0 (tile), 22.5 / 10.9 (top)
     - 0
     - 0
     - 4,952.02 (tile)
     - 39,932 (tile), 23,439 (top)
   * - r23
     - 4a7b238 to 72704b4, in r22's clone on r22's tile
     - top laid out again (scan setup cut outside shift, ECO stages read the SPEF first)
     - top passes every sign-off check but crossings (listed since, 13 of 13); record renewed
     - +5.2 (top)
     - 0.0 (top)
     - 30.8 / 10.8 (top)
     - 0
     - 0
     - 3,403.34 (top, sign-off)
     - 23,406 (top)
   * - r24
     - 1ef2b29, clean clone, one ``make signoff``
     - both levels (release 1.1)
     - both levels SIGNOFF PASS; own checks pass but the tile's starting utilization
     - +20.7 (tile), +5.2 (top)
     - 0.0 (tile), 0.0 (top)
     - 32.6 / 13.0 (tile), 30.8 / 10.8 (top)
     - 0
     - 0
     - 4,952.02 (tile), 3,403.34 (top, sign-off)
     - 39,932 (tile), 23,406 (top)

Records: r01 first synthesis and the register-file depth, r02 placed tile timing, r03 both levels placed,
r04 the tile to GDS on an earlier RTL, r05 the top's clock tree, r06 the tile to GDS on 47f0ea7, r07 the tile's
whole sign-off, r08 the top's first route and sign-off, r09 the top's clock ECO, r10 the release build of both
levels from one clean export with sign-off and the own checks, r12 and r13 the top's
new grid, scan wiring and long-wire repair (runs/r12-r13-top-closure.rst), r14 and r15 the top's routed ECO,
hold at the scratchpad ports and the scan_out[0] crossing (runs/r14-r15-top-eco.rst), r16 the release build of
both levels from a clean checkout, with the third attempt at an incremental ECO route (runs/r16-release.rst), r17 the first pass of release 1.1's functional ECO on the routed tile
(runs/r17-eco-tile.rst), r18 the proved ECO patch and the sign-off of release 1.1
(runs/r18-eco-signoff.rst), r19 the clean build of 0b40384 (runs/r19-clean-1.1.rst), r20 the chunk-skip rule
as a tile ECO (runs/r20-chunk-skip.rst), r21 the first new layout of release 1.1 (runs/r21-new-layout.rst),
r22 release 1.1 built anew in a clean clone (runs/r22-release-1.1.rst), r23 the top's scan paths cut
outside shift (runs/r23-top-scan-cut.rst), and r24 the release build of 1.1 (runs/r24-release-1.1.rst).
