Run r19: clean build of release 1.1's first state (commit 0b40384)
===================================================================

Commit 0b40384 was cloned into an empty folder, ``build/`` was made a link to a new, empty folder, and
``make signoff`` ran once at its defaults, starting at 23:12. The clone had the lock folder beside it, so
``lock`` ran in both sign-off runs. This is the 1.1 issue rule without the chunk-skip rule, which landed
afterwards (run r20); no tag was set on it.

What the run gives
------------------

- v1.0's databases: tile synthesis to views 23:12 to 00:24, top synthesis to GDS 00:24 to 02:30, while the
  tile's ECO and its sign-off ran beside them. The commit's flow scripts differ from v1.0's only by the
  shared ``load_libraries`` and ``setting`` procedures, and the ECO'd tile's netlist and layout equal run
  r18's: the start netlist (``6_start.v``) has the same content as r17's, and every stage figure of the
  patch, the route, the Vt stage and the final stage equals r18's.
- Tile ECO: 917 cells added, 1,277 removed, 137 register inputs rewired, 4 registers added, 1,093 cells new
  or changed after repair, 8,434 nets routed again with 0 violations; setup -20.4 ps after the route, +5.2 ps
  after 41 Vt swaps, hold +34.7 ps (SS) and +10.9 ps (FF); 37,538 cells, 4,712.62 um2; register file
  377.04 um2, read +582.0 ps, write +6.2 ps (flow's reports).
- ``signoff run signoff/cgra_tile_eco.toml`` (make's ``signoff-tile-eco``, -j 4): SIGNOFF PASS, 29 checks
  (lock included), 01:23 to 01:58. Figures as r18: setup +5.191 ps, hold +10.865 ps, power 8.4149 mW,
  ``bench_sparse_latency_cycles`` 4, ``bench_sparse_cycle_ratio`` 0.9769.
- Own checks on the ECO'd files (make's ``eco-own-checks`` and ``eco-views-check``): scan shift passes at
  both levels (tile 8 chains, 3,931 flops; top 32 chains, 66,616 flops), the hand-off views of both levels
  read back within 2.0 ps, and the views' fault case fails as it must. Flat timing passes in every mode
  (setup +4.4 ps at SS, hold +5.6 ps at FF; register-file write slack +8.8 to +10.8 ps over the 16 copies,
  read +597.0 ps), and so do the targets (tile 37,538 cells, SLVT 1.0%; top SLVT 1.9%). These equal r18's.
  Each fault case failed with the check's own verdict: the cut scan chain, the tile wires at twenty times
  their resistance (FLAT TIMING FAIL, 32 faults), the tile with half its logic in SLVT (TARGETS FAIL), and
  the views without a pin and with the fast model replaced by the slow one.
- Top: ``signoff run signoff/cgra_top_eco.toml`` (make's ``signoff-top-eco``, -j 8), 03:23 to 04:37: SIGNOFF
  PASS, 31 checks (lock included; frozen 9 of 9, drc 3 of 3 in 4,423 s on 387 windows, gatesim, record).
  Figures as r18: setup +3.682 ps, hold +11.901 ps, power 143.28 mW, ``bench_dense_macs_per_cycle`` 64.
- ``make signoff`` ended at 04:37 with exit 0, 5 h 25 min after it started.

What went wrong
---------------

- The last step of ``make signoff`` ran the top's sign-off and the own checks under one ``-j 3`` jobserver.
  The own checks' flat timing runs took the slots, and the top's sign-off waited for them from about 02:45
  to 03:23. A run of the same configuration started by hand at 03:09 into a folder of its own was killed by
  the kernel for memory (8.6 GB resident) beside the make's runs; it gave no verdict and none of its output is
  used. Commit afb0376 gives the top's sign-off a make of its own.
- This is a clean build of the state before the chunk-skip rule, which landed afterwards (run r20), so it is
  not the release record of 1.1 and carries no tag.
