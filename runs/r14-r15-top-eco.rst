r14 and r15: the top's routed ECO, hold at the scratchpad ports and the scan_out[0] crossing
==========================================================================================

Run r14 rebuilt the top from its placement with three changes: the ECO's repair_design no longer limits
wire length, a second hold repair puts delay cells at load pins, and the stitcher renames the tiles'
chain-end nets. Its routed ECO still failed. Diagnosis runs on its ECO database found why, and run r15
moved the ECO's detailed route into a stage of its own. Both runs used 8 threads at the top, and r15 was rebuilt three times as its ECO stages changed (r15a,
r15b, r15c below); placement and tree were built again with identical results, and the route of r14 was
kept by rewriting its stage's input stamp by hand, since the one input that had changed (common.tcl) only
gained a procedure that the route stage does not call. The build was not from an empty folder. The tile was
built again from an empty folder at 4 threads with the changed scripts (scan.tcl, eco.tcl, common.tcl) and
gave the same netlist, databases and parasitics as r12, byte for byte apart from the dates in the GDS and
SPEF headers.

ECO wire limit (r13 cause)
--------------------------

A copy of r13's ECO, stopped before detailed routing, showed where its 364 violations came from:

.. code-block:: text

   [INFO RSZ-0037] Found 290 long wires.
   [INFO RSZ-0038] Inserted 324 buffers in 290 nets.
   WEST net7520: wire8412/A(BUFx2_ASAP7_75t_SL)@5.544,121.365 wire7521/Y(BUFx12_ASAP7_75t_L)@5.055,25.245

Nets that cross a row of tiles run 95 um through the 4.3 um corridor between the die's west edge and the
tiles, or along a channel, where no row can take a repeater. The route stage's repair had already driven
them with BUFx12 cells; the ECO's repair, limited to 60 um again, put a second buffer at the far mouth of
each corridor, which does nothing for the length and crowds the mouths: 266 of the 364 violations were shorts, most of them on M5 within 4 um of the west edge.
The ECO now repairs slew and capacitance only. In r14 it changed 18 cells and 53 nets, against 340 and
662 in r13.

Hold at the scratchpad inputs
-----------------------------

On the r13 routed database, hold at FF missed by 24.5 ps at 42 endpoints, all address registers fed from
``sp_wr_ready`` and ``sp_rd_req_ready``. repair_timing -hold inserted nothing (RSZ-0064), because it buffers
only at drivers, and every driver on those paths also feeds setup paths that miss:

.. code-block:: text

   sp_wr_addr[12]$_DFFE_PP_/D load setup 61.5 hold -24.5
   _19846_/A2 load setup 153.6 hold -24.5
   place1739/A load setup -31.3 hold -24.5      (17 loads)

The new procedure repair_hold_at_loads puts a delay cell ahead of the load pin with the most setup slack on
each hold path, HB4xp67 where that slack is at least 120 ps and HB1xp67 where it is at least 60 ps. Tried
on the r13 routed database with its extracted wires, 80 cells took hold at FF from -24.5 ps to +5.5 ps and
left setup as it was. In r14 and r15 the ECO's own repair_timing -hold met hold after the clock balance,
so the procedure found nothing to do there (``eco: 0 delay cells at load pins``).

Routed ECO (r14)
----------------

.. code-block:: text

   eco: 18 cells new or resized, 53 nets routed again
   [ERROR DRT-1231] Pin g_stream\[3\].load_base\[15\]$_SDFFE_PN0P_/SE does not have access point
   eco: round 1 stopped on 1 pins without an access point, nets net2174 routed again
   eco: 7 violations after round 2; every signal net is routed again
   Error: eco.tcl, 159 7 routing violations remain after the ECO

The seven violations stood at three cells that the ECO did not touch (OA211x2 ``_27681_`` and
``_26956_``/``_26959_``, AO21x1 ``_16746_``), between two pins of one cell. Three more rounds that removed
the named nets' wires left the same seven, as did routing every signal net again in the same session. A
fresh session of the ECO database stopped on the same DRT-1231 pin while the other wires were in place.
With every signal wire removed and the ECO's guides kept, a fresh session routed it clean (0 violations
after 64 iterations, 16 minutes at 6 threads). So the router's pin access, found with the old wires in
place, is what fails; neither a pin off track nor a blockage is involved.

The ECO is now two stages: ``6_eco_placed`` makes the edits and global routes, then removes every signal
wire, and ``6_eco`` routes in a session of its own. The ECO thus routes every signal net again, not only
what it changed; the issue's aim of an incremental ECO route is not met.

Crossing at scan_out[0]
-----------------------

The stitcher disconnects each ``scan_out`` port from the tiles' chain end and joins it to the last strip
flop, and the tiles' end kept the net name ``scan_out[N]``. A reader of the netlist took that net for the
port, so the crossing check saw tile (0,3)'s ``scan_out[0]`` (clk) reach the ``scan_out[0]`` port (ev_clk).
The net is now named ``scan_tiles_out_N``.

ECO timing (r15)
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - ECO hold repair
     - After the ECO's route (flow, extracted)
   * - r15a
     - repair_timing -hold, then load pins (nothing left for them)
     - setup -30.4 ps: one HB4xp67 that repair_timing put behind ``sp_rd_req_ready[0]`` for 8 address
       registers took 117 ps
   * - r15b
     - load pins first (24 delay cells), repair_timing -hold keeping 40 ps of setup
     - setup -6.2 ps (``sp_rd_valid[1]`` to ``push_q``, behind two hold cells of the tree and route
       stages), hold at FF +3.4 ps
   * - r15c
     - as r15b, then 33 cells swapped to SLVT on the routed database
     - setup +5.0 ps, hold +35.7 ps at SS and +3.4 ps at FF

The report that ends the swap session prints a setup WNS of -1521 ps while its path report shows +5.0 ps;
a new session of the same database (the final stage) gives +5.0 ps, and sign-off agrees. The summary line
of the swap session is not used.

The first r15c build saved the swapped database after extraction, and its GDS lost three M2 wire ends that
the DEF wrote with no extension (lvs, ``gds/wires``). The swaps now run in a stage of their own on the
database saved before extraction, and the rebuild gave the same 33 swaps and the same timing.

Sign-off (r15c)
---------------

Quick runs on the final database, before the full run: slack passes (setup +3.682 ps, hold +11.901 ps),
crossings passes with no unlisted crossing, electrical and clocks pass, and gatesim passes (24 of 25 items,
the 25th being the pending row that nothing failed under any more). The pending list is therefore empty.
The tile's sign-off on the same tile build: SIGNOFF PASS, 28 checks.

The full run, ``signoff run signoff/cgra_top.toml -j 12 --record``, on the rebuilt r15c database:

.. code-block:: text

   PASS  slack        45 of 45 items passed      setup +3.682 ps, hold +11.901 ps
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed        VDD 0.69% (4.85 mV), VSS 0.89% (6.22 mV)
   PASS  drc          3 of 3 items passed, 1691 s   (387 of 1935 windows)
   PASS  mutants      2 of 2 items passed        survivor 7: tile_sparse_compress.sv:56, present[22] stuck at 1
   figures: power_mw=152.57 cell_area_um2=3271 wire_length_um=2.5511e+05 synth_cells=16339
   SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to runs/signoff.csv (record is not compared in a recording run). The tile's run
on the same day, ``signoff run signoff/cgra_tile.toml -j 4``: SIGNOFF PASS, 28 passed, setup +5.826 ps, hold
+12.135 ps, 8.996 mW.

.. list-table::
   :header-rows: 1

   * - Check (top)
     - r13 stand-in
     - r15
   * - slack
     - setup -42.9 ps, hold -20.1 ps
     - setup +3.7 ps, hold +11.9 ps
   * - crossings
     - one unlisted (``scan_out[0]``)
     - pass
   * - gatesim
     - not run (no final netlist)
     - 24 of 24
   * - drc, ir, electrical, equiv, rtl
     - pass on the routed database
     - pass on the final database
   * - verdict
     - no final database
     - SIGNOFF PASS

Own checks on r15: view readback pass at both levels (top models within 0.56 ps of the routed top in setup
and 0.00 ps in input hold), scan shift pass (tile 8 chains, 3,927 flops; top 32 chains, 66,552 flops),
flat timing pass in every mode (setup +4.4 ps at SS, hold +3.8 ps at FF, no untimed register), and the
target check pass (SLVT 0.6% and 1.9%). CI from a fresh clone of c676b81 with an empty HOME: 9 passed, 0 failed.

``signoff run signoff/cgra_tile.toml --release -j 4``: SIGNOFF PASS, 28 passed, record 16 of 16 within 2%.

Not run: a ``make signoff`` from an empty build folder, and ``signoff run --release`` at the top.
Register file of each tile copy at the top (flat timing, func mode, SS): every copy 377.04 um2
(the tile is one hardened build), worst read slack +600.1 ps in every copy, and worst write slack
per copy (row, column):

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
