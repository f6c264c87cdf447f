r16: release build from a clean checkout, release sign-off at both levels
=========================================================================

Commit 8c9c7cf was cloned into an empty folder on a machine with no earlier build, ``build/`` was made a
link to a new, empty folder, and ``make signoff`` ran once at its defaults (tile flow at 4 threads, top flow
at 8, ``signoff run`` at ``-j 4`` for the tile and ``-j 8`` for the top, then the own checks and the view
readback). Nothing was built or copied by hand. The clone has no lock folder beside it, so ``lock`` was
not applicable in these runs; ``signoff lock`` in the working repository gave LOCK PASS on the same limits.

Times: tile synthesis to GDS 22:48 to 23:40 (52 min), top synthesis to GDS 23:42 to 01:35 (1 h 53 min, of
which route 35 min and the ECO's detailed route 38 min), hand-off views to 01:46, top sign-off to 03:05
(its drc took 4,046 s while a second sign-off ran beside it), own checks and the view readback to 04:20 (5 h 33 min in all; no make
target failed).

Stage figures
-------------

The flow's own figures (OpenROAD, extracted wires after routing). The top's equal those recorded for r14
(route) and r15 (ECO and final); the tile's sign-off figures below equal r12's and r15's. So the clean
build gives the figures of the layouts that r15 signed off (the top's floorplan picture, drawn again
from r16, is byte for byte the committed one; the databases of r15 are no longer at hand to compare).

.. code-block:: text

   cgra_tile 5_cts     setup SS WNS -3.3 ps TNS -7.0 ps, hold SS WNS 37.6 ps, hold FF WNS 14.4 ps
   cgra_tile 6_route   setup SS WNS 5.0 ps TNS 0.0 ps, hold SS WNS 35.4 ps, hold FF WNS 12.1 ps
   cgra_tile 6_eco     eco: 0 setup and 0 hold endpoints short before repair (nothing changed)
   cgra_tile 7_final   cells 37827, area 4745.35 um2, LVT 37580, RVT 25, SLVT 222 (0.6%)
   cgra_tile 7_final   u_regfile: cells 3104, flops 256, clock gates 8, area 377.04 um2
   cgra_top  6_route   setup SS WNS -43.1 ps TNS -644.2 ps, hold SS WNS -20.1 ps, hold FF WNS -24.5 ps
   cgra_top  6_eco     eco: 73 setup and 42 hold endpoints short before repair
   cgra_top  6_eco     eco: 24 delay cells at load pins; 38 cells new or resized, 81 nets routed again globally
   cgra_top  6_eco     eco route: every signal net routed again, 0 violations (38 min at 8 threads)
   cgra_top  6_eco     setup SS WNS -6.2 ps, hold SS 35.7 ps, hold FF 3.4 ps; then 33 cells swapped to SLVT
   cgra_top  7_final   setup SS WNS 5.0 ps TNS 0.0 ps, hold SS WNS 35.7 ps, hold FF WNS 3.4 ps
   cgra_top  7_final   cells 22497, area 144851.41 um2 with tiles, SLVT 429 (1.9%)

Sign-off (``make signoff``)
---------------------------

.. code-block:: text

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - cgra_tile
     - cgra_top
   * - setup slack, worst mode and corner
     - +5.826 ps
     - +3.682 ps
   * - hold slack, worst mode and corner
     - +12.135 ps
     - +11.901 ps
   * - static IR drop
     - 0.30% (2.09 mV)
     - VDD 0.69% (4.85 mV), VSS 0.89% (6.22 mV), 216 feed points a rail
   * - drc
     - pass (36 of 100 windows)
     - pass (387 of 1,935 windows)
   * - power at the workload (TT)
     - 8.996 mW
     - 152.57 mW, each tile at its own run's 8.996 mW
   * - gate-level simulation
     - pass
     - 24 of 24
   * - mutants
     - 29 of 30, control 20 of 20 (survivor: ``tile_sparse_compress.sv`` line 62)
     - 29 of 30, control 20 of 20 (survivor 7: line 56, ``present[22]`` stuck at 1 in tile (3,0))
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - cells
     - 34,701 synthesized, 37,827 placed
     - 16,339 synthesized, 22,481 placed (own cells)
   * - bench figures
     - sparse cycle ratio 0.9758, sparse latency 4 cycles (pairs of up to 16 value bytes)
     - 64.00 dense MACs a cycle

Every figure above equals run r15's; the ``record`` check compared them with ``runs/signoff.csv`` within 2%.

Release sign-off
----------------

On the same build and the same clone (commit 8c9c7cf), each level in a run of its own beside the make:

.. code-block:: text

   signoff run signoff/cgra_tile.toml --release -j 3 --out /var/cache/cgra-build/r16-release-tile
   SIGNOFF PASS cgra_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/cgra_top.toml --release -j 4 --out /var/cache/cgra-build/r16-release-top
   SIGNOFF PASS cgra_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 38 min at -j 3 and the top's 2 h 12 min at -j 4, beside the make; the top's figures
(setup +3.682 ps, hold +11.901 ps) equal the make's run.

Own checks
----------

``make own-checks views-check`` after the two sign-off runs, and ``make views-clock`` and ``make xcheck`` on
the same build:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 3927 flops                 (cgra_tile)
   SCAN SHIFT PASS: 32 chains, 66552 flops               (cgra_top)

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS boundary setup  boundary hold
   func     SS            4.4          0.0       35.7          0.0           25.9           48.7
   func     FF          149.6          0.0        3.8          0.0          351.0            3.8
   shift    SS           84.0          0.0       35.7          0.0         6513.9           48.7
   shift    FF          455.6          0.0        3.8          0.0         6714.3            3.8
   capture  SS            4.4          0.0       35.7          0.0           25.9           48.7
   capture  FF          149.6          0.0        3.8          0.0          351.0            3.8
   (66,535 clk and 18 ev_clk registers in every mode and corner, none untimed, none without a clock)
   func     SS  scratchpad budgets from the 758 registers on the sp_* paths: reference 515.2 ps
                (mean arrival of all registers 537.3 ps); in setup 4.4, out setup 136.4, in hold 53.5,
                out hold 79.3 ps
   FLAT TIMING PASS

   cgra_tile: 37827 cells, 222 SLVT (0.6%), utilization 56.9% of a 8407.4 um2 core
   cgra_top: 22481 cells, 429 SLVT (1.9%), utilization 81.3% of a 178297.3 um2 core
   TARGETS PASS

   XCHECK PASS 400 cycles
   cgra_tile SS model   setup  largest difference +0.36 ps at north_out[12]; hold_input -0.00 ps
   cgra_top  SS model   setup  largest difference +0.56 ps at sp_wr_addr[4]; hold_input -0.00 ps
   HANDOFF VIEWS PASS: cgra_tile and cgra_top, tolerance 2.0 ps

   clock SS clk all registers: 66535 pins, insertion 491.0 to 581.2 ps, mean 536.8 ps, spread 90.2 ps
   clock FF clk all registers: 66535 pins, insertion 275.5 to 352.6 ps, mean 325.4 ps, spread 77.1 ps
   clock SS ev_clk all registers: 18 pins, insertion 100.4 to 106.5 ps, mean 103.3 ps, spread 6.1 ps
   clock FF ev_clk all registers: 18 pins, insertion 54.7 to 58.0 ps, mean 56.3 ps, spread 3.3 ps

Register file of each tile copy at the top (flat timing, func mode, SS): every copy 256 entries and
377.04 um2, worst read slack +600.1 ps in every copy, and worst write slack per copy (row, column):

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - 0
     - +37.1
     - +37.7
     - +36.9
     - +36.5
   * - 1
     - +36.8
     - +38.2
     - +38.4
     - +38.4
   * - 2
     - +38.1
     - +36.6
     - +36.5
     - +37.9
   * - 3
     - +38.0
     - +37.6
     - +37.7
     - +36.9

CI: ``.ci/run`` from a fresh clone of 98f242b (the release commit with the picture fix) with an empty HOME:
9 passed, 0 failed, 22 min 24 s while the release runs shared the machine.

Routed ECO, third attempt (diagnostic, not in the flow)
-------------------------------------------------------

The aim is an ECO that routes only what it changed. Attempts before: r12 and r13 routed the changed
nets incrementally in the ECO's session (DRT-1231, then 108 and 364 violations); r14 removed the named
pin's net as well and ended with 7 violations at three untouched cells, as did three more rounds and a
full reroute in that session; the flow since r15 routes every signal net in a session of its own.

The third attempt ran on a copy of r16's route stage, outside the repository, at 4 threads. It made the
same ECO edits (the same 38 cells and 81 nets), then removed, besides the changed nets, the wires of every
net on a cell within 2 um across and one row of a changed cell (946 nets), kept every other wire, saved the
database and routed it in a new session:

.. code-block:: text

   attempt3: 38 changed cells, 81 changed nets, 946 window nets unrouted (window 2.0 x 0.54 um)
   round 1: 1027 nets to route
   [ERROR DRT-1231] Pin g_stream\[3\].load_base\[15\]$_SDFFE_PN0P_/SE does not have access point   (after 506 s)
   round 2 (new session, net2174 of that pin removed too): 1028 nets to route
   0 violations after 2,464 s (detailed route 36 min 15 s, 2 h 17 min of CPU)
   extracted: setup SS WNS -6.0 ps, hold SS 34.1 ps, hold FF 5.2 ps

The pin that fails is the same one as in r12 to r14, and no changed cell lies within 2 um of it: its flop
and neighbours are untouched, and its net (the scan enable of 52 flops) kept its wires in round 1. So with
routed wires in place the router finds no access point for that pin whatever the ECO changes; its cause
in the router was not found. Once that net was free, the 1,028 nets routed clean, where r14's in-session
rounds had left 7 violations. Whether the window or the new session cleared those was not separated:
no run had one without the other. Timing after the
route equals the full reroute's within 2 ps (setup -6.0 against -6.2 ps, hold at FF +5.2 against +3.4 ps).

The incremental route took half the CPU time of the full one (2 h 17 min against 4 h 24 min) but as long
on the clock, at half the threads, and it needs a first session to find the failing pin. It is not in the
flow: taking it in means a new top ECO and sign-off, which did not fit this release. The aim stays open,
with this procedure as its candidate (window rip-up around changed cells, and a second session that frees
each pin named by DRT-1231).

Stage report of the swap session
--------------------------------

The ``6_eco`` stage still prints a setup WNS of -1521.0 ps, as in r15, while the final stage reads +5.0 ps
on the saved database. A copy of the swap stage that asks for the design's worst slack after every swap and
every undo made the same 33 swaps with the same slacks, printed +5.0 ps at the end, and so did a copy that
also saved the database first. So the figure is a stale timing state of the session: after a run of
``replace_cell`` swaps and undos whose slack is asked only at one endpoint, the worst slack of the whole
design is not brought up to date. The saved database and every later figure are unaffected. The stage is
not changed in this release.

Layout pictures
---------------

The dark shapes past the top's east and west edges at the channels were KLayout's ghost-cell markers:
``picture.py`` reads the cells from LEF only, so every cell is a ghost cell, and the markers of the
channels' 670,000 filler cells ran together into bars. Hidden (``ghost-cells-visible`` false), the pictures
show nothing outside the die; the cell outlines still show the cells. The pictures in ``runs/`` were drawn
again from r16's databases; the floorplan picture came out byte for byte as committed.
