r08: the top's first route and sign-off
=======================================

The top was built on commit 251eadf's flow in a scratch folder, with the tile's views and GDS from r07:
the scripted trunk of ``flow/cts_cgra_top.tcl`` (one tap per row for registers and one for clock gates),
then routing, and a trial of the routed ECO stage that 30e7bc3 adds. ``signoff run signoff/cgra_top.toml``
then ran on the result.

.. code-block:: text

   5_cts    timing: setup SS WNS 0.0 ps TNS 0.0 ps, hold SS WNS 19.8 ps TNS 0.0 ps, hold FF WNS -2.7 ps TNS -19.9 ps
   6_route  timing: setup SS WNS -12.6 ps TNS -18.5 ps, hold SS WNS -11.9 ps TNS -107.1 ps, hold FF WNS -13.0 ps TNS -517.1 ps
   6_route  routing: overflow 0, DRC count 0
   6_eco    eco: 2 setup and 75 hold endpoints short before repair
   6_eco    timing: setup SS WNS -1.0 ps TNS -1.0 ps, hold SS WNS 5.4 ps TNS 0.0 ps, hold FF WNS -11.9 ps TNS -131.9 ps

Stage times at 4 threads: clock tree 215 s, route 1,522 s, ECO 860 s.

Sign-off failed on these items, each traced to a cause:

.. list-table::
   :header-rows: 1

   * - Check
     - What it reported
     - Cause
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - Yosys stops on ``clk_branch_0_left``, a cell and a net of one name
     - The tree script named each new buffer's output net after the buffer
   * - parasitics
     - 111 of 24,285 loaded nets without parasitics, all of them the script's clock nets
     - The same names: their SPEF entries were lost, so the flow's own routed timing saw these nets
       as ideal wires
   * - routing
     - 16 shorts, VSS to each tile's obstruction on M2 at its south edge
     - The top's follow-pin rail on the row edge shared with each tile lies half inside the tile
   * - slack
     - output setup in shift mode -2.08 ns at ``scan_out[0]``; setup -20.5 ps and hold -6.7 ps at FF
     - Chain 0 ends in event-clock flops, which the crossing bound timed against clk; the rest is skew
   * - clocks
     - port register skew 66.8 ps (limit 55.6 ps); clock slew 72.3 ps at TT (limit 60 ps), 19 pins
     - Row 3's register tap drives ten registers spread over the whole row
   * - electrical
     - 42 pins over the 320 ps slew limit at SS
     - Not repaired after routing; the ECO now runs ``repair_design`` first
   * - sdc
     - ``scan_in`` and ``scan_out`` without a budget in func and capture
     - The configuration gave scan ports a budget in shift mode only

With the names mended in a scratch copy and extracted afresh, the rows of tiles, counted at their
registers, arrived at 514 to 624 ps at SS, where the placement estimates of the tree stage had balanced
them to within 25 ps. The estimates put three times the routed delay on the trunk's 106 um steps. A run
that balanced on global routes instead put every group near 785 ps, further off, and was dropped.

Passed in this run: placement, coverage, grid, macros, corners, constrained, exceptions, lvs, bench
(16 of 16), size and design. DRC and the rest did not finish before the run was stopped for the fixes of
30e7bc3.
