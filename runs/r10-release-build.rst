r10: both levels from one clean export, with sign-off and the own checks
=======================================================================

A clean export of commit b0bf029 was built with ``make tile THREADS=4``. Before the top's stages began, the
export was brought to commit e0a5bb5, whose only flow change frees the delay cells for hold repair alone (a
call that does nothing at the tile), and the top was built with ``make LEVEL=cgra_top gds THREADS=8``. The
tile's netlist and its three Liberty views are byte for byte those of r07. The top's layout was made with the
SDC of e0a5bb5; sign-off read that of aabe4d0, which times ``scan_out[0]`` on ev_clk instead of clk and
changes nothing else. The top was not built again with it.

.. code-block:: text

   cgra_top 5_cts   timing: setup SS WNS -1.1 ps TNS -1.9 ps, hold SS WNS 21.4 ps TNS 0.0 ps, hold FF WNS 3.8 ps TNS 0.0 ps
   cgra_top 6_route timing: setup SS WNS 0.8 ps TNS 0.0 ps, hold SS WNS -16.6 ps TNS -25.1 ps, hold FF WNS -5.5 ps TNS -11.7 ps
   cgra_top 6_eco   clock arrivals as routed: SS 513.1 to 620.9 ps; after the clock ECO: SS 440.4 to 559.5 ps
   cgra_top 6_eco   eco: detailed routing stopped (DRT-1231); every signal net is routed again
   cgra_top 6_eco   timing: setup SS WNS 11.9 ps TNS 0.0 ps, hold SS WNS 16.3 ps TNS 0.0 ps, hold FF WNS 3.6 ps TNS 0.0 ps
   cgra_top 7_final timing: setup SS WNS 16.1 ps TNS 0.0 ps, hold SS WNS 16.3 ps TNS 0.0 ps, hold FF WNS 3.6 ps TNS 0.0 ps
   cgra_top 7_final cells 20897, logic cells 15253, flops 3721, clock gates 32, buffers 5020, area 144639.45 um2, SLVT 0.4%

Stage times of the top at 8 threads: place 226 s, clock tree 169 s, route 954 s, ECO 1,117 s (most of it the
second detailed route), final 262 s. The clock ECO's widest spread (440.4 ps) is a gated branch's earliest
sink; every tap group's mean lies within 10 ps of the rows of tiles.

Sign-off
--------

``signoff run signoff/cgra_tile.toml --record`` on this build: SIGNOFF PASS, 27 checks.

``signoff run signoff/cgra_top.toml --record`` on this build, with the configuration of 0a65c09 plus the
lockup latch's entry: 21 checks passed, among them lock, design, bench (16 of 16), coverage, mutants, levels,
placement, grid, parasitics, slack (45 of 45), corners, clocks (24 of 24), routing, lvs, power and sdc. It
failed on:

.. code-block:: text

   FAIL  crossings    unlisted/func: 12 crossings with no [[crossing]] entry; unlisted/capture: 1362
   FAIL  gatesim      final/test=reset_random,seed=1: event_error longer than one ev_clk cycle at 1058.980 ns
   FAIL  electrical   slew/func/SS: 15 pins over; worst _20746_/A 0.444 ns (at most 0.32)
   FAIL  equiv        macros: 128 of 3664 macro inputs differ from the synthesised netlist
   FAIL  rtl          macros: 128 of 3664 macro inputs differ from the RTL
   FAIL  constrained  port_hold: scan_out[0] timed against a clock for setup, with hold cut
   FAIL  ir           drop/VDD: 2.2641 % (at most 2), 15.8 mV
   FAIL  drc          rule/V6.S.1-2-3: 25898 of 'Min. spacing between V6 : 45nm'
   figures: power_mw=154.46 setup_slack_ns=0.019297 hold_slack_ns=0.003553 synth_cells=16501 wire_length_um=2.5402e+05

The crossings were then listed and ``scan_out[0]`` moved to ev_clk (aabe4d0). ``--only
crossings,constrained,sdc,slack,clocks`` on the same build passed all but one crossing item, the reset
synchronizer's first stage that ends chain 0 (the full run that followed is summarized in the closing section below). The other misses need layout or design work and are
in ``signoff/pending`` with their figures.

Own checks
----------

.. code-block:: text

   scan shift   cgra_tile: SCAN SHIFT PASS: 8 chains, 3927 flops
   scan shift   cgra_top:  SCAN SHIFT PASS: 32 chains, 66552 flops
   scan fault   scan shift check failed on the cut chain, as it must
   targets      cgra_tile: 37827 cells, 222 SLVT (0.6%), utilization 56.9% of a 8407.4 um2 core
   targets      cgra_top: 20881 cells, 85 SLVT (0.4%), utilization 81.2% of a 178297.3 um2 core
   targets      cgra_tile starting netlist: 4363.9 um2, 51.9% of the core
   targets      top clk at SS: 66535 registers, insertion 469.5 to 608.5 ps (mean 543.1 ps), skew 139.0 ps
   targets      top clk at FF: 66535 registers, insertion 268.9 to 378.8 ps (mean 328.1 ps), skew 109.8 ps
   targets      TARGETS PASS

Flat timing (``make flat-timing``, both levels' final netlists and each tile copy's SPEF by ``read_spef -path``):

.. code-block:: text

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS boundary setup  boundary hold
   func     SS           -6.5        -54.3       16.3          0.0           35.9           44.9
   FAIL func SS setup WNS -6.5 ps
   func     FF          123.4          0.0        3.6          0.0          237.1           11.4
   shift    SS          154.8          0.0       24.9          0.0         4544.0           55.8
   shift    FF          462.8          0.0        7.3          0.0         4681.6           11.4
   capture  SS           -6.5        -54.3       16.3          0.0           35.9           44.9
   FAIL capture SS setup WNS -6.5 ps
   capture  FF          123.4          0.0        3.6          0.0          237.1           11.4
   tile copy   entries   area (um2)  read slack (ps)  write slack (ps)
   (0,0)           256       377.04            600.1              38.1
   (0,1)           256       377.04            600.1              38.1
   (0,2)           256       377.04            600.1              37.0
   (0,3)           256       377.04            600.1              36.9
   (1,0)           256       377.04            600.1              36.9
   (1,1)           256       377.04            600.1              36.9
   (1,2)           256       377.04            600.1              36.5
   (1,3)           256       377.04            600.1              35.3
   (2,0)           256       377.04            600.1              36.4
   (2,1)           256       377.04            600.1              36.5
   (2,2)           256       377.04            600.1              38.0
   (2,3)           256       377.04            600.1              36.9
   (3,0)           256       377.04            600.1              37.9
   (3,1)           256       377.04            600.1              36.8
   (3,2)           256       377.04            600.1              37.7
   (3,3)           256       377.04            600.1              37.0
   FLAT TIMING FAIL: 2 faults

The flat setup miss at SS lies on scratchpad inputs into the stream ingress registers (worst ``sp_rd_data[101]``
to ``g_stream[1].u_ingress.entry_data[1][37]``, -6.5 ps, through two HB4 hold cells). Flat, the input budget
counts from the mean arrival over all 66,535 registers, the tiles' included, where sign-off counts from the
top's own registers, and the two references differ by 25.9 ps at SS (552.9 ps at sign-off's reference register, 578.8 ps flat). In shift mode OpenSTA leaves the registers
behind clock gates whose test pin is held high without a clock arrival (29,168 at SS); flat timing counts them
and leaves them out of the clock figures. Fault cases on r10: ``make check-targets-fault`` swapped 13,750 of the tile's 27,501 logic cells to SLVT and
the check failed as it must (36.9% SLVT). ``make flat-timing-fault`` gave every tile copy twenty times its
wire resistance and the check failed as it must, at setup -2,831.0 ps and hold -331.5 ps at SS in func mode,
against -6.5 ps and +16.3 ps on the real parasitics (the real run fails too, so the fault case shows the size
of the response rather than a pass turning into a fail).

Full sign-off on the final configuration
----------------------------------------

With the configuration and SDC of aabe4d0 and the pending rows of the commit after it, ``signoff run
signoff/cgra_top.toml`` ran whole again on the same build:

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench (16 of 16), grid, parasitics, slack (45 of 45),
         corners, macros, coverage, power, clocks (24 of 24), exceptions, constrained, sdc, routing, lvs,
         mutants, levels, goals
   OPEN  gatesim, electrical, crossings, equiv, ir, rtl, drc (each item under its signoff/pending row)
   FAIL  record       18 of 19 items passed
         fail excepted_endpoints: 5311, recorded as 5316
   SIGNOFF FAIL cgra_top (not signed off): 22 passed; failed: record; open: gatesim, equiv, rtl, crossings, ir, drc, electrical

The recorded figure came from the first run, before scan_out[0] moved to ev_clk, which took five endpoints
out of the clock-crossing exceptions. A third whole run, ``signoff run signoff/cgra_top.toml --record``, wrote the figures of the final
configuration into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN cgra_top (not signed off): 22 passed; open: gatesim, equiv, rtl, crossings, ir, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record
