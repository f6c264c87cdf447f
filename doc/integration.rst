Integration of Downstream-CGRA
==============================

Downstream-CGRA is delivered as one hardened block, ``cgra_top``, for the SoC's floorplan. It holds 16 copies
of the hardened tile ``cgra_tile`` on a 4x4 grid and a control strip along its south edge, and it is built on
ASAP7 for 900 MHz at SS (0.63 V, 100 C). The integrator places ``cgra_top`` alone. The tile's views are
delivered too, because the top's netlist instantiates ``cgra_tile`` and flat analysis needs the tile's own
netlist and parasitics.

This note gives what the SoC must know to place, connect, time, test and power the block. The ports and
their behaviour are in the interface note, and the derivation of the sizes is in the specification.

Views
-----

``make views`` writes the views of both levels from their final databases into ``build/views/LEVEL/``,
after ``make top`` has built both levels. ``make signoff`` builds them as well. Each Liberty view is written
in an OpenROAD session that loads only its own corner, from the routed database with its extracted wires,
with the clocks propagated and with the SDC read without its driving cells.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's holds the tile's layout, cell for cell the tile's own GDS, and every kit cell, so
       it stands alone.
   * - ``LEVEL.lef``
     - Abstract: outline, signal pins on their layers, ``VDD`` and ``VSS`` pins, and an obstruction over the
       whole outline on every routing layer that the level uses
   * - ``LEVEL.v``
     - Final netlist without supply pins. Tap and filler cells are left out.
   * - ``LEVEL_power.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and every instance's supply pins
   * - ``LEVEL.spef``
     - Parasitics extracted from the final database. The kit has one set of extraction rules for every corner.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - The sign-off constraints of each mode as read on the routed layout at SS, in ps and fF

``make views-check`` reads every view back in the tool that takes it. KLayout reads each GDS and checks that
the top's copy of the tile equals the tile's GDS and that the layout fills the LEF's outline. OpenROAD reads
each LEF against its final database (outline, every pin's direction, use, layer and shape, the supply pins and
the obstructions), and links both netlists on the kit's LEFs and the views' LEFs. OpenSTA reads each model in
a wrapper with the SDC of every mode. In func mode at SS, TT and FF, the top model's setup and hold at its
``sp_*`` and ``event_*`` pins, and the tile model's at its link pins, are compared with the routed level's own
timing at the same pins, from the final database and the SPEF view. ``make views-check-fault`` shows the
readback failing on a tile LEF without ``north_in[5]`` and on a tile whose FF model is the SS one.

The models are OpenSTA's ``write_timing_model`` output, which the integrator should know in three respects:

- Setup and hold checks are single values, taken with ideal edges at the pins, so they do not follow the
  transition at ``clk``.
- The SDC's 5% derates are not in the models. An analysis that applies its own derates derates the
  clock-to-output arcs, but never the checks at the inputs.
- Each output has one clock-to-output arc, the late one, which also serves for hold.

The readback therefore judges the models read as they were written, with no driving cells and no derates on
either side. Setup at every compared pin and hold at the inputs must then agree with the routed level within
2 ps. Hold at the outputs and the reading with sign-off's drivers and derates are printed and not judged.

.. list-table:: Model against routed level, func mode (``make views-check``)
   :header-rows: 1

   * - Level, reading
     - Corner
     - Largest setup difference (ps)
     - Largest hold difference, inputs (ps)
     - Largest hold difference, outputs (ps)
   * - ``cgra_tile``, as written
     - SS / TT / FF
     - +0.36 / +0.35 / +0.33
     - 0.00 / 0.00 / 0.00
     - +17.5 / +11.6 / +8.3
   * - ``cgra_tile``, sign-off drivers and derates
     - SS / TT / FF
     - +18.4 / +14.2 / +13.3
     - +33.9 / +20.5 / +13.8
     - -3.6 / +4.3 / +4.6
   * - ``cgra_top``, as written
     - SS / TT / FF
     - +0.56 / +0.55 / +0.53
     - 0.00 / 0.00 / 0.00
     - +29.0 / +18.5 / +13.0
   * - ``cgra_top``, sign-off drivers and derates
     - SS / TT / FF
     - +33.0 / +24.9 / +20.2
     - +41.6 / +29.3 / +22.4
     - +21.0 / +13.7 / +10.1

A positive difference means the model is optimistic. The tile's figures are from the readback of its run
r12 build, and the top's from its run r15 build; the clean release build r16 gave the same sign-off figures at both levels and passed the same readback
(``make views-check``). Where the SoC's margin at a pin is smaller than the sign-off row, that
pin should be timed flat, with the netlist and SPEF views of both levels.

The SDC views name each budget's reference register by its clock pin (``-reference_pin``). That pin exists
in the netlist views, so the SDC reads as written in a flat analysis. With the model it has no counterpart:
the readback removes the reference pins and ``current_design``, so that every budget counts from the clock
edge at the pin.

Outline and pins
----------------

``cgra_top`` is 420.336 um wide and 441.720 um tall, placed in R0. Its signal pins are on M5 along the south
edge and on M4 along the west edge, 0.024 um wide and 0.4 um deep. The north and east edges have no pins.
Positions are the pin centres along the edge, from the block's south-west corner, as placed by the
floorplan of runs r12 to r15 and read from an abstract of the r13 routed database (the floorplan is unchanged since).

.. list-table:: Pin map of ``cgra_top``
   :header-rows: 1

   * - Pins
     - Edge, layer
     - From (um)
     - To (um)
   * - ``sp_rd_req_valid[3:0]``, ``sp_rd_req_ready[3:0]``, ``sp_rd_req_addr[63:0]``
     - south, M5
     - 5.340
     - 341.724
   * - ``sp_rd_valid[3:0]``, ``sp_rd_ready[3:0]``, ``sp_rd_data[255:0]``
     - south, M5
     - 25.308
     - 415.020
   * - ``sp_wr_valid``, ``sp_wr_ready``, ``sp_wr_addr[15:0]``
     - south, M5
     - 157.596
     - 169.788
   * - ``clk``
     - south, M5
     - 210.156
     - 210.156
   * - ``sp_wr_data[127:0]``
     - south, M5
     - 170.508
     - 262.716
   * - ``ev_clk``, ``ev_rst_n``, ``event_start``, ``event_done``, ``event_error``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - west, M4
     - 6.300
     - 23.916
   * - ``scan_in[31:0]``
     - west, M4
     - 29.916
     - 427.692
   * - ``scan_out[31:0]``
     - west, M4
     - 35.628
     - 433.404

Stream k's read pins lie under tile column k, so the two read groups interleave along the south edge, and
the write port sits in the middle around ``clk``. ``scan_out[k]`` stands 5.7 um above ``scan_in[k]``, and
chains 8r to 8r + 7 lie along the height of tile row r.

The top's LEF obstructs M1 to M9 over the whole outline. The SoC can route over the block only on the Pad
layer, and it connects to the block's supply on M9. Signals route to M7 inside the block, and M8 and M9 carry
power alone. The tile (94.176 um by 93.960 um) obstructs M1 to M6 and leaves M7 to M9 to the top, which runs
its M7 straps over the tiles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func and capture
     - shift
     - Uncertainty, setup and hold
   * - ``clk``
     - south edge, M5, at 210.156 um
     - 1.111 ns (900 MHz)
     - 10 ns
     - 35 ps and 10 ps
   * - ``ev_clk``
     - west edge, M4, at 6.300 um
     - 5 ns (200 MHz)
     - 10 ns
     - 35 ps and 10 ps

The two clocks are asynchronous in func and capture mode. Every crossing passes a two-flop synchronizer
inside the block, and the block bounds each direction to one core period. In shift mode the tester drives
both pins from one scan clock.

Each clock has its own tree inside the block, balanced to the tiles' registers. The insertion below runs
from the clock pin to every register's clock pin, the tiles' registers included, on both levels' netlist and
SPEF views without derates (``make views-clock``). The SoC's own derates come on top. The figures are from
the run r16 build (release 1.0), and equal those of run r15.

.. list-table:: Clock insertion
   :header-rows: 1

   * - Clock, registers
     - SS: earliest to latest (ps)
     - SS: mean (ps)
     - FF: earliest to latest (ps)
     - FF: mean (ps)
   * - ``clk``, every register (66,535)
     - 491.0 to 581.2
     - 536.8
     - 275.5 to 352.6
     - 325.4
   * - ``clk``, strip only (3,703)
     - 491.0 to 550.2
     - 511.8
     - 275.5 to 322.2
     - 293.0
   * - ``ev_clk``, every register (18)
     - 100.4 to 106.5
     - 103.3
     - 54.7 to 58.0
     - 56.3

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop synchronizer in its own
domain and a second one into the other domain, so that both ends of every handshake clear when either reset
is asserted. The interface note (Resets) gives the exact edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it clears
     - Minimum length
   * - ``rst_n``
     - Every core-domain register and every tile, and the event side of each handshake through its
       synchronized copy. A running job is aborted without ``event_done``, and a pending start is dropped.
     - 16 ``ev_clk`` cycles (80 ns)
   * - ``ev_rst_n``
     - Every event-domain register, and the core side of each handshake through its synchronized copy. A
       running job goes on, and its ``event_done`` is lost if the event side is still in reset when it ends.
     - 16 ``ev_clk`` cycles (80 ns)

The specification sets no order between the two resets, since either one alone clears both ends of every
handshake. Both clocks must run while a reset is asserted, because every flop has a synchronous reset or none
(the kit has no scan flop with an asynchronous reset) and the minimum length is counted in clock edges. After
the release of either reset, ``event_start`` is dropped before the eighth rising edge of ``ev_clk`` and taken
from the tenth. At the eighth and ninth edges after a release of either reset it may be taken or dropped. The
SoC must also reset its port logic for the four read streams with ``rst_n``, because the read response carries
no tag and the block cannot tell stale data from new after a core reset.

Port budgets
------------

The block was signed off against these budgets, with a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF
on every output. A budget is the time that the SoC side may take, and the block's own side fits in the rest
of the period.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Modes
     - Input delay, min and max
     - Output delay, min and max
   * - ``sp_*``
     - ``clk``
     - every mode
     - 0 and 720 ps
     - 0 and 720 ps
   * - ``event_start``, ``event_done``, ``event_error``
     - ``ev_clk``
     - every mode
     - 0 and 2.5 ns
     - 0 and 2.5 ns
   * - ``scan_in[31:0]``, ``scan_out[31:1]``
     - ``clk``
     - shift
     - 0 and 3 ns
     - 0 and 3 ns
   * - ``scan_in[31:0]``, ``scan_out[31:1]``
     - ``clk``
     - func, capture
     - 0 and 222 ps, hold only
     - 0 and 222 ps, hold only
   * - ``scan_out[0]``
     - ``ev_clk``
     - as ``scan_out[31:1]``
     -
     - as ``scan_out[31:1]``
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - shift, held constant in func and capture
     - 0 and 3 ns
     -
   * - ``rst_n``, ``ev_rst_n``
     - asynchronous
     - func, capture, held released in shift
     - at most 1.111 ns from the pin to the first register, no hold check
     -

Each budget counts from the clock's arrival at one register inside the block, the one whose clock arrives
nearest the mean over the top's own registers of that clock. The SDC views name it with ``-reference_pin``.
So if the SoC clocks its register at the same time as that reference register, the SoC side has the whole
budget from its clock edge to the pin, or from the pin to its capturing register. An ``sp_*`` input goes
straight into a skid-buffer flop and an output comes straight from a flop, so nothing is decoded at the pins.

.. list-table:: Reference registers, ``make views-clock``
   :header-rows: 1

   * - Clock
     - Arrival at SS (ps)
     - Arrival at FF (ps)
   * - ``clk`` (``u_psum_writer.g_column[0].g_entry[3].word_q[6]``)
     - 498.9 to 524.5
     - 280.7 to 293.1
   * - ``ev_clk`` (``u_event_sync.u_core_reset_sync.stage1``)
     - 101.3 to 104.6
     - 55.7 to 57.3

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 1.111 ns, ``ev_clk`` 5 ns
   * - shift
     - 1, switches to 0 for capture
     - 1
     - both 10 ns, from one scan clock
   * - capture
     - 0
     - 1
     - ``clk`` 1.111 ns, ``ev_clk`` 5 ns

``scan_en`` drives the scan enable of every flop and the test enable of every clock gate, which it holds open.
``test_mode`` replaces each synchronized reset by its pin, so that the tester controls the resets in shift and
capture, and the pins then act at the next clock edge. The tester changes both pins only against the 10 ns scan
clock or while the clocks are stopped, and the SoC must hold them low in functional use. Sign-off times them in
shift mode, where both are left free and the tester has 3 ns from the scan clock's edge, while ``rst_n`` and
``ev_rst_n`` are held released. In func and capture mode they are constants. The Liberty views carry setup
and hold arcs for both pins, so the SoC can time them against its scan clock. The tile's view has them for
``scan_en`` only, because ``test_mode`` reaches no register inside the tile.

The block has 32 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, all on the west edge. Chain
``8r + j`` runs through chain ``j`` of tiles (r, 0) to (r, 3) and then through a share of the strip's flops.
In the placement of run r13 the chains hold 2,075 to 2,093 flops, 66,552 in all. Every scan flop is
``SDFHx1_ASAP7_75t_L``, which has only an inverted output, so each flop inverts the shifted data
and a chain of odd length returns its pattern inverted. Chains shift at up to 100 MHz with 3 ns for the
tester on each side.

Outside shift mode the chains carry no data. With ``scan_en`` low no flop or tile takes its scan input, and
``scan_out[k]`` shows the output of the chain's last flop, which the SoC must not read. Sign-off therefore
checks the chains' setup in shift mode only, and their hold in every mode. The SDC views cut the setup
from ``scan_in`` and to ``scan_out[31:1]`` in func and capture mode. ``make scan-enable`` checks, on both
levels' final netlists, that in those modes every scan enable is the constant 0 and that the ``scan_in``
ports reach only scan flops and the tiles' scan inputs.

Chain 0 ends in the event-clock flops. A lockup latch (``scan_lockup_ev_clk``, ``DLLx1_ASAP7_75t_L``), open while
``clk`` is low, stands between the last ``clk`` flop and the first ``ev_clk`` flop, and ``scan_out[0]`` is timed
on ``ev_clk``. In shift mode ``clk`` and ``ev_clk`` must therefore come from one scan clock with matched
edges at the pins. No chain ends on a synchronizer's first stage.

Power
-----

The block has one supply, ``VDD`` (0.63 V at SS, 0.70 V at TT, 0.77 V at FF), and ground ``VSS``. Both are LEF
pins on the top's M9 straps, which are 1.6 um wide and run north to south over the core's height, ``VDD`` and
``VSS`` alternating every 5 um. Below them M8 straps of the same width and pitch, M7 straps every 10.8 um and the
tiles' M5 and M6 grids carry the current down to the cells' rails.

The SoC feeds the straps from bumps. Sign-off's drop analysis assumes the feed points listed in
``signoff/cgra_top_power.toml``, which ``make power-sources`` writes from the top's grid: bumps stand in rows
50 um apart, the first over the middle of the strip, and in each row the rails alternate every 25 um, so each
rail has a bump every 50 um each way. A bump's 16 um pad meets its rail's M9 strap at three points 6 um
apart, 432 points in all. A different bump plan must be analysed again.

The static drop limit is 3% of the supply for each rail, shared out as 1% inside the tile and 2% in the top,
because the two levels' drops add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static drop inside the tile, worse rail
     - 0.23% (1.63 mV)
     - sign-off of ``cgra_tile``, run r24
   * - Tile power at its bench's activity, TT
     - 9.224 mW
     - sign-off of ``cgra_tile``, run r24
   * - Static drop in the top, ``VDD`` and ``VSS``
     - 0.71% (4.97 mV) and 0.91% (6.38 mV)
     - sign-off of ``cgra_top``, run r24
   * - Power at the workload (TT, top bench ``test=workload``)
     - 156.34 mW, each tile counted at 9.224 mW
     - sign-off of ``cgra_top``, run r24

Release 1.1
-----------

Release 1.1 changes the tile's sparse issue rule, corrects four faults seen at the ports (design review
DR-37 to DR-40) and times ``scan_en`` and ``test_mode`` in shift mode. Both levels are laid out anew in the
outlines of RTL freeze, with v1.0's pin map and floorplan, and every port and register of both levels is as in
v1.0 (interface note). Where a table of this note names run r16 or earlier, its figures are v1.0's. The
views of release 1.1 were read back in its release build, run r24.

The SoC's software and the schedule compiler must take care of the following:

- Every schedule must keep the specification's rule for register reads near a sparse slot (Sparse). The
  hardware does not detect a breach, and the value read then depends on when the pair's values arrive, so two
  runs of the same job can differ. The tile's reference model refuses a job that breaks the rule, so a
  compiler can check its schedules through it.
- Schedules written for v1.0 must be checked against the rule again before they run on 1.1. v1.0 split a
  pair into issues by its match count alone, so the same reads were repeatable there.
- A sparse job ends only when every pair that has retired has delivered all its values, so the streams must
  deliver every pair in full, as in v1.0.
- The lines that an aborted job (``event_error`` with its ``event_done``) writes are not results. The job
  leaves no word in the tiles' links, in both value modes, so the next job needs no core reset.

Targets not met or not checked
------------------------------

Both levels pass sign-off in run r24, the release build of 1.1, as they did in run r16 for v1.0, but some of
the block's own targets are not met or not checked:

- The tile's logic starts at 53.5% of its core, against the specification's 52%, because the die area limit
  holds the outline of RTL freeze.
- In v1.0 the sparse latency of 4 cycles holds only for pairs of at most 16 value bytes. By v1.0's own rule
  a longer pair reaches the multipliers up to 11 cycles after its bitmaps in column-only mode and 8 in wide
  mode (14 and 11 at the ports). The 6 cycles (9 at the ports) given before were only the largest count that a
  run of random lengths met (specification, Sparse). Release 1.1 meets the 4 cycles for every pair whose first
  match lies in its first 16 stream bytes, with its values right behind the bitmaps, and, with the chunk-skip
  rule, in wide mode for a pair whose first match lies in its second or third 16 bytes while those rounds
  wait (5 and 6 cycles without it). Where a needed value has not arrived, the bound runs from that value
  (specification, Sparse, Latency).
- The tile's Liberty models carry no derates. Read with sign-off's drivers and derates, they are optimistic
  by up to 34 ps in hold at the tile's inputs, and the top's model by up to 42 ps at its inputs (table above).
  Where the SoC's margin is smaller, time those pins flat with the netlist and SPEF views.
- The top's timing ECO routes every signal net again, not only what it changed (see the README's known
  weaknesses).
