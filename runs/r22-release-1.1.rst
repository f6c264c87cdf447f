Run r22: release 1.1 built anew in a clean clone
===============================================

Release 1.1 with the corrections of design review DR-37 to DR-40 and the scan-pin timing, laid out anew at
both levels in the outlines of RTL freeze. ``build/`` started empty in a clean clone of ecc957c at 13:17,
with the tile at 4 threads and the top at 8. Fixes found on the way landed in the repository and were pulled
into the clone before the stages that read them; the stage hashes show which stages ran again:

- b5042a3 (the top's route settings), before the top's first stage;
- 4b9985f (the timing ECO also on slew and capacitance misses): the tile ran again from its ECO stage, and the
  top from its floorplan, since the tile's views changed;
- e0eaa4e (the Vt stage reads a port endpoint's slack): the top ran again from its Vt stage. The tile's Vt
  stage, which read no setup miss and so never reached the changed line, was not run again;
- b3e770e and later: sign-off configuration, pending list and documents only.

The clone's ``make signoff`` was not run as one command, for want of time: ``make top views``, then
``make LEVEL=cgra_top gds`` and ``level-views`` of both levels after e0eaa4e, then each level's sign-off and
``make -o views checks`` (the own checks with their fault cases) by hand. The figures below are from those
runs.

Tile
----

After the clock tree setup read +0.6 ps on placement wires. The route stage::

    timing: setup SS WNS -38.9 ps TNS -6947.9 ps ...          (global routes)
    timing: setup SS WNS -12.8 ps TNS -13.9 ps ...            (after the repair on placement wires)
    timing: setup SS WNS 1.0 ps TNS 0.0 ps, hold SS WNS 31.6 ps TNS 0.0 ps, hold FF WNS 15.0 ps TNS 0.0 ps
    routing: overflow 0, DRC count 0

A first sign-off of that layout (``--record``) failed one check::

    fail slew/func/FF: 58 pins over; worst _56168_/B 0.426 ns (at most 0.32)

The loads of one 90-pin net (BUFx10 ``place2748``, a select of the column stage's output register in the
sparse unit) read 426 ps at the far end once routed, and the ECO stage had not run, since no setup or hold
miss started it. It now runs on slew and capacitance misses too (4b9985f)::

    eco: 0 setup and 0 hold endpoints, 58 slew and 0 capacitance pins short before repair
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

and routed the tile again in full (39,790 nets, 0 violations). Final stage: setup +20.7 ps, hold +30.9 ps
(SS) and +13.0 ps (FF); 39,932 cells, 4,952.02 um2; SLVT 1.5%; register file 376.35 um2, read +607.6 ps,
write +20.7 ps.

Sign-off with ``--record`` (out ``cgra_tile_record``): SIGNOFF PASS, 27 checks, record written. Sign-off
again into ``build/signoff/cgra_tile``, the report that the top's ``levels`` check reads: SIGNOFF PASS, 28
checks, record 16 of 16. Figures: setup +20.712 ps, hold +12.954 ps, 4,952 um2 of cells, die 8,848.8 um2,
35,947 cells synthesized, power 9.224 mW at TT, ``bench_sparse_latency_cycles`` 4,
``bench_sparse_cycle_ratio`` 0.9748, gatesim 24 of 24, electrical 19 of 19.

Top
---

After the clock tree setup read -1.7 ps on placement wires. The route stage, first attempt (buffer removal
left out of the repairs)::

    timing: setup SS WNS -215.6 ps TNS -5040.7 ps ...         (global routes)
    timing: setup SS WNS -289.3 ps TNS -35666.5 ps ...        (after the repair on placement wires)
    timing: setup SS WNS -105.4 ps TNS -2067.8 ps, hold SS WNS 20.1 ps ..., hold FF WNS 11.0 ps ...
    timing: setup SS WNS -87.5 ps TNS -1753.2 ps ...          (extracted, 0 routing violations)

The incremental repair ran through in the first attempt. The timing ECO found 119 setup endpoints short,
changed 44 cells and routed every signal net again (0 violations): -95.3 ps, TNS -320.5 ps. The Vt stage
stopped on a port endpoint (``[WARNING STA-0363] pin 'scan_out[30]' not found``, then STA-2200); with
e0eaa4e it swapped cells on the path from tile (3,3) and left -66.8 ps, TNS -146.5 ps; 23,439 cells, SLVT
5.4%.

Sign-off with ``--record`` at ten cores, 16:08 to 16:57: SIGNOFF FAIL, 27 passed, crossings and slack failed::

    fail unlisted/shift: 9 crossings with no [[crossing]] entry: test_mode (clk) to u_event_sync.u_core_reset_sync.stage1 (ev_clk)
    fail setup/func/SS: -0.066805 ns (at least 0), g_row[3].g_column[3].u_tile/scan_out[6] to g_stream[3].u_ingress.entry_data[0][35]$_DFFE_PN_/SI; 32 of 10451 endpoints miss, by 0.2559 ns in all
    fail output_setup/func/SS: -0.052383 ns (at least 0), dist_kind[11]$_DFFE_PP_/QN to scan_out[30]; 2 of 251 endpoints miss, by 0.05309 ns in all

The same in capture mode. The other misses are about -8 ps from ``sp_rd_data`` and ``sp_rd_valid`` into
the ingress registers. The crossings are ``test_mode``, now free in shift mode, into the event side's reset
synchronizer; b3e770e lists them, and ``--only crossings`` on the same build then passed 12 of 12. Figures:
hold +10.852 ps, power 156.43 mW, DRC, LVS, routing, IR and electrical pass, gatesim 24 of 24, bench 16 of 16.
The record that this run wrote for the top was not committed, since the layout fails.

Own checks
----------

``make -o views checks`` in the clone, beside the top's sign-off:

- Scan shift: SCAN SHIFT PASS, tile 8 chains and 3,934 flops, top 32 chains and 66,664 flops; the cut chain
  fails as it must.
- Flat timing: FLAT TIMING FAIL, 4 faults, the top's setup in func and capture at SS (-86.3 ps flat, on the
  same scan path); hold +22.5 ps (SS) and +10.9 ps (FF); shift met; every register has a clock arrival;
  register-file write slack +22.1 ps and up in every copy, read about +610 ps.
- Targets: TARGETS FAIL on one fault, ``the tile starts at 53.5% utilization, not 52%``; SLVT 1.5% in the
  tile and 5.4% in the top.
- View readback: HANDOFF VIEWS PASS, both levels, tolerance 2.0 ps.
- The fault cases of flat timing, targets and views were still running when this record landed.

Not run or not met
------------------

- The top misses setup (``signoff/pending`` row ``cgra_top:slack``). Its worst paths are a scan path of 1.3
  ns from tile (3,3) to the strip, routed through about 35 buffers, and the chain end ``dist_kind[11]`` to
  the port ``scan_out[30]``. In the route stage's repair on global routes, buffer removal was left out to
  keep the router's incremental mode from failing, and the timing ECO on extracted wires did not recover
  them. No v1.1 tag is set.
- The tile's start utilization is 53.5% against 52% (``signoff/pending`` row ``tile_start_utilization``).
- One ``make signoff`` of a clean checkout of the final commit has not been run.
