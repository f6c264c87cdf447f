Run r23: the top's scan paths cut outside shift, and the ECO stages read as sign-off reads
===========================================================================================

Run r22 left the top 66.8 ps short in func and capture mode at SS. Its sign-off listed 32 failing
endpoints of three kinds::

    -66.8 ps  g_row[3].g_column[3].u_tile/scan_out[6] -> g_stream[3].u_ingress.entry_data[0][35]/SI
    -52.4 ps  dist_kind[11] -> scan_out[30] (output budget 222.2 ps)
     ~-8 ps   sp_rd_data, sp_rd_valid -> g_stream[*].u_ingress.entry_* /D

Cause
-----

The first two are scan hops. Chain 8r+j leaves tile (r,3) at the array's east edge, takes its share
of the strip's flops in the south and returns to a west pin beside tile row r, so rows 1 to 3 have two
hops of 300 to 500 um. The r22 path from tile (3,3) ran through 35 buffers for 945 ps. These hops carry
data only while the chains shift, at 100 MHz. With ``scan_en`` held low in func and capture, the scan
flop's next state, ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` for ``IQN``, does not depend on SI, and
``scan_out`` is read only while shifting. Timing them at 1.111 ns was a constraint error, not a need.

The third kind was hidden from the flow. The SDC picks the register nearest the mean clock arrival as
the reference pin of every port budget as it is read. The ECO and Vt stages read the SDC before the
extracted SPEF, so they picked it on placement-estimate arrivals, and sign-off, which reads the SPEF
first, picked another. On r22's final database the same two scratchpad input paths read::

    SDC first (flow order):       +11.6 ps  +11.2 ps
    SPEF first (sign-off order):   -7.7 ps   -8.0 ps

Fix
---

- 4a7b238 and dbd8c7d: in func and capture the top's SDC cuts setup to the SI pins of the ``clk``
  scan flops and to the tiles' ``scan_in`` pins, from ``scan_in`` and to ``scan_out[31:1]``. Hold
  stays. The flow takes them over nine core cycles, as it takes ``scan_en``. The event-clock flops at
  the end of chain 0 keep their crossing bound. The hand-off SDC views keep only the cuts at the ports.
- The ground of the cut is a new own check, ``make scan-enable``: every SE and tile ``scan_en`` pin is
  the constant 0 under each mode's case analysis, the scan flop's Liberty next state ignores SI with
  SE low (and depends on it with SE high), and every ``scan_in`` port reaches only SI pins and tile
  scan inputs. On r22's databases it passed in func and capture at both levels. Its fault case, one SE
  pin moved onto its flop's D net, fails with ``SE is X in capture mode``.
- 4a7b238 and 72704b4: ``flow/eco.tcl``, ``flow/eco_vt.tcl`` and ``flow/final.tcl`` read the SPEF,
  then the SDC, then the SPEF again (for the SDC's port loads).

Run
---

The top was rebuilt in r22's clone on r22's tile, at 8 threads, from its floorplan (whose database came
out byte-identical, so the grid stage was skipped). The placement and clock-tree stages ran at 4a7b238
and the later stages at 72704b4. The two SDCs differ only outside the flow's mode. Before the top ran,
the tile's ECO inputs were read the new way on r22's databases: 0 setup and 0 hold misses and 58 slew
pins, as in r22, so its ECO and Vt stages make the same moves.

.. list-table::
   :header-rows: 1

   * - Stage (flow's report, SS setup)
     - r22
     - r23
   * - after the clock tree (placement wires)
     - -1.7 ps
     - -1.7 ps
   * - route, global routes
     - -215.6 ps
     - -215.6 ps
   * - route, after the incremental repair
     - -105.4 ps, TNS -2,067.8 ps
     - -17.8 ps, TNS -19.8 ps
   * - route, extracted
     - -87.5 ps
     - -95.3 ps
   * - ECO (endpoints short before repair)
     - 119
     - 176, all repaired (+5.2 ps in its session)
   * - ECO route, extracted
     - -95.3 ps
     - -3.5 ps
   * - Vt stage
     - -66.8 ps (102 swaps)
     - +5.2 ps (23 swaps)
   * - final: hold SS / FF
     - +22.5 / +10.9 ps
     - +30.8 / +10.8 ps

Final stage: 23,406 cells, SLVT 3.6%, 0 routing violations.

Sign-off of that build:

- ``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,record --record``:
  slack passed every item but the pending row ``cgra_top:slack``, which then covered no miss (setup
  +5.221 ps, hold +10.909 ps). Cell area 3,403.34 um2, power 156.335 mW. The figures went into
  ``runs/signoff.csv`` (8911210), and the row was removed.
- A whole run at 8911210: 29 passed, crossings failed. With scan_in's setup cut, the crossing check
  takes it as an asynchronous input: ``32 crossings with no [[crossing]] entry: scan_in[31]
  (asynchronous) to g_row[3].g_column[0].u_tile.scan_in[7]``, in func and in capture. 1ade078 lists
  it as scheme ``other``, and ``--only crossings`` then passed 13 of 13. DRC (2,052 s), LVS, IR, the
  record (19 of 19) and the rest passed.
- The own checks on that build: scan-enable and scan shift (32 chains, 66,664 flops) passed. Flat
  timing stopped: the SDC's new variable ``tiles`` overwrote flat timing's list of tile copies. 1ef2b29
  renames the SDC's variables.

The release build of these fixes is run r24.
