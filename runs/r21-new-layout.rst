Run r21: release 1.1 laid out anew, first try
============================================

Release 1.1 is now built from the tree: the sparse issue rule and the chunk-skip rule, which runs r17 to r20
applied as ECO patches to v1.0's tile, are in ``rtl/`` (05ee2d7), with the four corrections of design review
DR-37 to DR-40 (c60a978), and ``scan_en`` and ``test_mode`` are timed in shift mode (02a02c5). ``make top
views`` ran in a clean clone of 9ddaa37 with an empty ``build/``, tile at 4 threads and top at 8. It did not
reach sign-off; what it showed was mended before run r22.

Tile
----

Synthesis gave 35,947 cells (34,701 at v1.0). A working build of c60a978 (before the scan constraints
changed), run just before r21, had shown the route stage's repair on global routes failing at its first
move::

    timing: setup SS WNS -41.3 ps TNS -6505.3 ps, hold SS WNS 35.0 ps TNS 0.0 ps, hold FF WNS 8.9 ps TNS 0.0 ps
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (62, 109) usage=65535 limit=3300

A usage of 65535 is an underflow of the router's edge usage while repair_timing restores guides in the
incremental mode; v1.0's netlist never met it. On that build's clock-tree database (trials at 4 threads), a
first repair on placement wires with a 45 ps margin and a full global route gave -9.7 ps, and the
incremental repair after it ran through to +1.0 ps. The route stage took that form (9ddaa37), and r21's
tile gave, after the global route, the placement-wire repair and the incremental repair::

    timing: setup SS WNS -46.4 ps TNS -10121.3 ps, hold SS WNS 35.8 ps TNS 0.0 ps, hold FF WNS 12.0 ps TNS 0.0 ps
    timing: setup SS WNS -10.3 ps TNS -18.2 ps, hold SS WNS 26.0 ps TNS 0.0 ps, hold FF WNS 11.5 ps TNS 0.0 ps
    timing: setup SS WNS 2.6 ps TNS 0.0 ps, hold SS WNS 26.0 ps TNS 0.0 ps, hold FF WNS 15.0 ps TNS 0.0 ps

The tile routed with 0 violations, and its final stage read setup +15.5 ps, hold +26.0 ps (SS) and +12.2 ps
(FF), SLVT 1.5%, register-file write slack +21.3 ps. Its sign-off (with ``--record``) passed 26 checks and
failed one goal::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9094.2 (at most 8848.8)

The floorplan sized the core from the synthesized area at 52%, so the larger netlist grew the die from
94.176 x 93.960 um to 95.688 x 95.040 um. The tile's core is now fixed at RTL freeze's 91.584 x 91.800 um
(a926de9), where release 1.1's scan-swapped cells start at 53.5% of the core, against the requirement's 52%
(``signoff/pending`` row ``tile_start_utilization``).

Top
---

The top's route stage failed the same way at the first move of the
incremental repair (gcell (501, 600)). Its global routes read -199.5 ps before repair, against -5.6 ps on
placement wires after the clock tree. Two kinds of path led:

- ``scan_en`` into the event-side synchronizers' scan enables, -55.0 ps: in the flow's unnamed mode the
  clk to ev_clk bound of 1,111 ps outranks the nine-cycle setup that 02a02c5 gave the test pins, so those
  paths now have a nine-cycle bound of their own (a926de9).
- Long strip-to-tile nets (``error_q``, ``start_q``, ``busy_q``) with buffers of 140 to 180 ps on small
  loads: the global routes take detours that placement wires do not show. A repair on placement wires with
  a 45 ps margin and the 60 um wire limit left -224.8 ps after a full global route (a probe on r21's
  clock-tree database, with the nine-cycle bound in), so at the top only a repair on global routes helps.

On the working build's tile clock-tree database the incremental repair that had failed ran through with
``-skip_buffer_removal`` (setup -8.1 ps after it) and with pin swaps and cloning left out (-15.2 ps), so
the failure depends on the sequence of moves and not on one kind of move. The top's route stage now runs
in attempts (``flow/route_attempts.sh``, settings in ``flow/route_cgra_top.tcl``). A probe of it on r21's
top clock-tree database (r21's tile views, the nine-cycle bound in) gave:

- attempt with every move: GRT-0228 again at the first move of the incremental repair (usage 65534 at gcell
  (159, 601)), after the placement-wire repair had left -226.9 ps;
- attempt without buffer removal: ran through, -83.6 ps (TNS -2.5 ns) on global routes after the repair,
  hold +15.2 ps (SS) and +15.0 ps (FF). The probe was stopped in detailed routing to free the cores for
  run r22.

So the top's first attempt now leaves buffer removal out (b5042a3); the second has every move, and the third
leaves what the placement-wire repair misses to the timing ECO on extracted wires.

Not run
-------

The top did not reach detailed routing, and neither level's own checks ran. The tile's record written by its
``--record`` sign-off belongs to the grown outline and was not committed.
