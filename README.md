# Downstream-CGRA

Downstream-CGRA is the sparse-capable INT8 coarse-grained array of an edge-inference and sensor-hub SoC: a
4x4 array of identical compute tiles and a control strip along its south edge, hardened on ASAP7 at 900 MHz
at the SS corner (0.63 V, 100 C). Each tile runs a modulo schedule of up to 16 slots on a flop register file,
a 32-bit ALU and four INT8 multiply-accumulate lanes, fed for sparse operands by a bitmap intersection and
gather pipeline. The strip fetches data and configuration over four 64-bit read streams, writes partial sums
over one 128-bit port, and exchanges start, done and error with the SoC on a 200 MHz event clock. The tile,
`cgra_tile`, is hardened once and placed 16 times in `cgra_top`.

![Floorplan of the top: 16 tiles, the channels, the strip's units and the clock trunk](runs/cgra_top_plan.png)

Release 1.0 is run r16: a clean checkout of commit 8c9c7cf, built by one `make signoff` into an empty
`build/`, gives SIGNOFF PASS for `cgra_tile` (27 checks) and for `cgra_top` (29 checks), and every own
check passes. `signoff run --release` gives SIGNOFF PASS at both levels on
the same build. Its record is `runs/r16-release.rst`; its figures equal those of run r15. One requirement is
not met: the sparse latency bound holds only for short pairs, and stands in `signoff/pending` (see Known
weaknesses). The tag v1.0 is on 8c9c7cf, the commit that was built and signed off; this record landed after it.

`signoff` is the project's sign-off tool and is required to judge the design; the other tools are listed
under Tools.

## RTL freeze

The RTL is frozen at commit 8d8c49f. Since then one RTL change went in, with its reason from run r10's equiv,
rtl and crossings reports: the top wires the tiles' scan chains (8a8f65d). Every other later commit changes the
flow, the constraints, the benches or the documents only, and the outlines below never grow.

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `cgra_tile` | 94.176 x 93.960 | 91.584 x 91.800 | 8,848.8 |
| `cgra_top` | 420.336 x 441.720 | 411.696 x 433.080 | 185,671 |

## Targets and measured results

| Target | Goal | Measured | Commit, run | Status |
|---|---|---|---|---|
| Tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clean clone); `--release` SIGNOFF PASS | 8c9c7cf, r16 | closed |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS | 8c9c7cf, r16 | closed |
| Tile setup and hold (5% OCV, 35 ps setup and 10 ps hold uncertainty) | 0 ps at SS; hold at SS, TT and FF | setup +5.8 ps, hold +12.1 ps | 8c9c7cf, r16 | closed |
| Top setup and hold, tiles from their views | 0 ps at SS; hold at SS, TT and FF | setup +3.7 ps, hold +11.9 ps | 8c9c7cf, r16 | closed |
| Top routing, LVS (traced), DRC | no violation | routing and LVS pass; DRC passes (the deck on 387 of 1,935 windows) | 8c9c7cf, r16 | closed |
| Top static IR drop | at most 2% a rail | VDD 0.69% (4.85 mV), VSS 0.89% (6.22 mV) | 8c9c7cf, r16 | closed |
| Tile static IR drop | at most 1% | 0.30% (2.09 mV) | 8c9c7cf, r16 | closed |
| Top electrical | slew at most 320 ps, Liberty's limits | 0 pins over | 8c9c7cf, r16 | closed |
| Top crossings | every crossing listed and built to its scheme | all listed, no unlisted crossing | 8c9c7cf, r16 | closed |
| Top equivalence, RTL comparison | netlist equals synthesis and RTL | pass (6 of 6 each) | 8c9c7cf, r16 | closed |
| Gate-level simulation | every run on both netlists | tile pass; top 24 of 24 | 8c9c7cf, r16 | closed |
| Power at the workload (TT) | reported | tile 8.996 mW; top 152.57 mW, the tiles counted at their own run's 8.996 mW | 8c9c7cf, r16 | reported |
| Clock insertion, every register (flat, views) | reported | clk 491.0 to 581.2 ps at SS over 66,535 registers (mean 536.8), 275.5 to 352.6 ps at FF; ev_clk 100.4 to 106.5 ps at SS | 8c9c7cf, r16 | reported |
| Flat timing (own check) | 0 ps setup at SS, 0 ps hold | setup +4.4 ps (SS), hold +3.8 ps (FF), every mode; 0 untimed registers; register file in every copy read +600.1 ps, write +36.5 to +38.4 ps | 8c9c7cf, r16 | closed |
| Scan shift (own check) | every chain flushed | tile 8 chains, 3,927 flops; top 32 chains, 66,552 flops | 8c9c7cf, r16 | closed |
| Hand-off views read back (own check) | models within 2 ps of the routed levels | pass at both levels, SS, TT and FF (top model within 0.56 ps in setup) | 8c9c7cf, r16 | closed |
| Dense rate | at least 64 MACs a cycle | 64.00 | 8c9c7cf, r16 top bench `test=workload` | closed |
| Sparse rate | `sparse_cycle_ratio` at most 1.0 | 0.9758 | 8c9c7cf, r16 tile bench `test=sparse_rate` | closed |
| Sparse latency, input registers to multipliers | at most 4 cycles | 4 for pairs of up to 16 value bytes; up to 6 (9 at the ports) for longer pairs | 8c9c7cf, r16 tile bench `test=sparse_latency`, seed 8 | open: not met for pairs over 16 bytes; `signoff/pending` row `requirements:sparse_latency` |
| Mutants | 85% of 30 and 70% of 20 at each level | tile 29 of 30, 20 of 20; top 29 of 30, 20 of 20 | 8c9c7cf, r16 | closed; survivors listed |
| Coverage | 90% of lines and branches at each level | tile 100%, 100%; top 100% of lines and branches | 8c9c7cf, r16 | closed |
| Tile cells (plan 26,000) | set `RF_ENTRIES` from the first synthesis | 34,701 synthesized at `RF_ENTRIES` 8 (37,443 at 16), 37,827 final | ff0b484 r01 (16 entries), 8c9c7cf r16 | `RF_ENTRIES` = 8 |
| Top cells of its own (plan 14,000) | estimate | 16,339 synthesized, 22,481 final | 8c9c7cf, r16 | 17% over at synthesis |
| Whole array (plan about 430,000) | estimate | 571,555 synthesized, 627,713 final | 8c9c7cf, r16 | 33% over at synthesis |
| SLVT share | at most 28% at each level | tile 0.6%, top 1.9% | 8c9c7cf, r16 | closed |
| CI | `.ci/run` passes with an empty HOME | 9 passed, 0 failed (about 24 min) | 23e5e62, fresh clone; later commits change only `eco/` and documents, which CI does not read | closed |

Every figure marked r16 comes from one `make signoff` of a clean checkout of 8c9c7cf into an empty
`build/` (record `runs/r16-release.rst`); commits after 8c9c7cf change only documents, run records, the
picture script, which no stage or check reads, and a project row in `signoff/pending`, which no check
judges. The tile's sign-off counts 27 checks there, against 28 in the repository, because `lock` has no lock folder to compare beside a clean clone; `signoff lock` in the
repository passes. Runs are recorded in `runs/` (table in `runs/index.rst`);
`runs/signoff.csv` holds the figures that sign-off's `record` check compares.

## Release 1.1 (in progress)

Release 1.1 changes the tile's sparse issue rule as a functional ECO on v1.0's routed tile, so that a pair's
first gathered operands reach the multipliers within four cycles (specification, Sparse). v1.0 stays
buildable as it is (`make top`, `make signoff-1.0`). `make signoff` builds v1.0, applies the ECO
(`make eco-tile`, `make eco-top`) and signs off the ECO configurations `signoff/cgra_tile_eco.toml` and
`signoff/cgra_top_eco.toml`, then runs the own checks on the ECO'd netlists and views (`eco/checks.mk`).
The ECO applies `eco/sparse_issue.patch` (the 1.1 issue rule) and then `eco/sparse_skip.patch` (the
chunk-skip rule, design review DR-28) to a copy of the tree. No v1.1 tag exists yet: the tag goes on the
commit of the first clean `make signoff` that passes at both levels with the chunk-skip rule.

Two runs stand behind the figures below. Run r20 (record `runs/r20-chunk-skip.rst`) is the chunk-skip state
on working runs: the tile's ECO and its sign-off, and the function checks of both levels. Its top has not
been signed off with the new tile. Run r19 (record `runs/r19-clean-1.1.rst`) is a clean `make signoff` of
0b40384, the state before the chunk-skip rule: SIGNOFF PASS at both levels (tile 29 checks, top 31) and every
own check passes, in 5 h 25 min, with figures equal to run r18's.

![Routed tile after the ECO with the chunk-skip rule (run r20), new and changed cells in red](runs/cgra_tile_eco_r20.png)

| Target | Goal | Measured | Commit, run | Status |
|---|---|---|---|---|
| Tile sign-off, ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 28 checks (frozen pins, pin order, outline and clock tree; equiv, rtl, gatesim 24 of 24, bench 15 of 15, mutants; setup +5.133 ps, hold +10.101 ps, power 8.538 mW at TT); record written with `--record` | 3fb12be scripts, r20 (working run) | closed on a working run |
| Top sign-off, ECO configuration | SIGNOFF PASS | with the chunk-skip tile: not run. Function checks only (lock, design, bench 16 of 16, mutants, coverage): pass. Without it (1.1 rule alone): SIGNOFF PASS, 31 checks, setup +3.682 ps, hold +11.901 ps, power 143.28 mW, from the clean `make signoff` | r20 (function checks); 0b40384, r19 | open for the chunk-skip state |
| Tile setup and hold | 0 ps at SS; hold at SS, TT and FF | setup +5.1 ps, hold +32.6 ps (SS) and +10.1 ps (FF) in the final stage; sign-off setup +5.133 ps, hold +10.101 ps | 3fb12be scripts, r20 | closed on a working run |
| ECO size | reported | 932 register inputs rewired, 6 registers added, 7,246 cells added, 6,004 removed, 8,540 new or changed after repair; every signal net routed again (40,009), 0 violations | r20 (patch and route stage reports) | reported |
| Register file per tile | reported | 377.13 um2, read +589.8 ps, write +30.9 ps (flow's extracted timing, one tile alone; not yet read in the top) | r20 (final stage report) | reported |
| Sparse latency | at most 4 cycles where the values are present | 4 for every pair whose first match lies in its first 16 stream bytes, any length, both modes, and in wide mode for pairs whose first match lies in chunk 2 or 3 with their rounds waiting; seeds 1 to 40: 4 in every run over 5,326 pairs held to 4. Late values: 2 cycles from the value (column only, at most four matches) | r20 tile bench `test=sparse_latency`, seed 8 (RTL in `--only bench`; RTL and both netlists in the tile sign-off); seeds 1 to 40 local | closed at the tile (goal `bench_sparse_latency_cycles` at most 4 passes on RTL and both netlists in the r20 sign-off); the `signoff/pending` row is gone |
| Sparse rate | `sparse_cycle_ratio` at most 1.0 | 0.9748 | r20 tile bench `test=sparse_rate` | closed |
| Mutants (ECO configurations) | 85% of 30 and 70% of 20 at each level | pass at both levels; survivors `tile_sparse_compress.sv` line 62 and `tile_context.sv` line 385 (tile), line 56 (top) | r20 function checks | closed; survivors listed, shown equivalent by our own proofs for r18's tree |
| Own checks on the ECO'd netlists and views | as for 1.0 | chunk-skip state: not run. 1.1 rule alone: all pass, each fault case fails as it must: scan shift (tile 8 chains, 3,931 flops; top 32 chains, 66,616 flops); flat timing every mode, setup +4.4 ps (SS), hold +5.6 ps (FF), register-file write slack +8.8 to +10.8 ps in every copy; targets (tile SLVT 1.0%, top 1.9%); views of both levels read back within 2.0 ps | r19 (`make signoff`'s own checks) | open for the chunk-skip state |
| Four-state reset (xcheck) on the patched tree | no unknown control output after reset | pass, 400 cycles; fails without reset, as it must | r20 | closed |
| CI | `.ci/run` passes with an empty HOME, near 20 min | 10 passed, 0 failed, 16 min 36 s (04:38:48 to 04:55:24) from a fresh clone with an empty HOME | 31209e4, fresh clone; later commits change only this README row and a comment in `eco/tile_patch.tcl`, which CI does not run | closed |

## Known weaknesses

- The chunk-skip state is signed off at the tile only (run r20). The top has not been signed off with the new
  tile's views and layout, the own checks (scan shift, flat timing, targets, view readback) have not run on
  it, and no clean `make signoff` of it exists. The register-file write slack and the top's paths into the
  tile are therefore not yet known for it.
- The tile's ECO now routes every signal net again, not only what it changed: the chunk-skip patch is too
  large for the incremental route, which crashed, and its cells overflowed the global route until they were
  spread (design review DR-36). The cause of the crash is not known.
- In v1.0 the sparse latency bound of 4 cycles holds only for pairs of at most 16 value bytes; by v1.0's own rule
  a longer pair takes up to 11 cycles in column-only mode and 8 in wide mode (specification, Sparse). The 1.1
  issue rule alone (run r19) still misses it in wide mode when the first match lies in chunk 2 or 3 with its
  rounds already waiting (5 and 6 cycles); the chunk-skip rule meets it there (DR-28, run r20).
- Mutant survivors: `tile_sparse_compress.sv` line 62 in the tile bench, and mutant 7 (line 56, `present[22]` stuck
  at 1 in tile (3,0)) in the top bench; their equivalence proofs did not decide.
- Bench findings left in the RTL: errors that arrive about 12 clk cycles after an event reset are lost; the
  decision at `loop_sequencer.sv` line 161 is redundant with the abort path.
- The top's ECO routes every signal net again in a session of its own (38 minutes at 8 threads in r16),
  not only what it changed (`signoff/pending` row `flow:eco_incremental_route`). Routed incrementally it stopped on DRT-1231 at an untouched scan-enable pin in
  r12 to r14 and left violations at untouched cells. A third attempt in r16, outside the flow, routed the
  changed nets and every net within 2 um of a changed cell clean, once a second session had freed that pin's
  net; it is not in the flow yet (record r16).
- The top's `6_eco` stage prints a stale setup WNS of -1521 ps; the saved database reads +5.0 ps and
  sign-off +3.682 ps (design review DR-27).
- The tile's Liberty views carry no derates, so the top reads hold at the tile pins optimistic by up to 34 ps at
  SS when sign-off's drivers and derates are applied to both (`make views-check`); flat timing covers those paths.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the strip and top (`rtl/top`), and the clock-gate and synchronizer wrappers (`rtl/common`) |
| `model/` | Bit-exact reference models of the tile and the top |
| `tb/` | Self-checking testbenches of both levels, and the four-state reset check |
| `constraints/` | SDC of each level, with the mode chosen by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the project's own checks |
| `signoff/` | Sign-off configurations, the locked limits, the generated bump list and the pending list |
| `tests/` | CI driver and the own checks' benches and cases |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, layout pictures |

## Tools

The flow needs the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, `jq`, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, used where it lies. `build/` holds every result and is not committed.

## Use

```
make tile            # cgra_tile to GDS and its LEF and Liberty views
make top             # cgra_top to GDS
make signoff         # both levels from a clean checkout, then signoff at each level and the own checks
bash tests/ci.sh     # the test command: what CI runs on every landing
```

Stages are `synth floorplan pdn place cts route eco final gds` and `block-views` (tile), each saving its database
under `build/LEVEL/` and redone only when the content of its inputs changes. `THREADS` sets the thread count
(4 by default); results repeat exactly at a fixed count. `make power-sources` regenerates the top's bump list,
`signoff/cgra_top_power.toml`, from its power grid.

`tests/ci.sh` runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state
reset check in Icarus and its failing case, the tile flow through placement with the floorplan and scan check
and its fault case, and `signoff run --early` on the placed tile and on the synthesized top. It ends with a
line `ci: N passed, M failed`.

## Own checks

`signoff` does not trace scan chains, time the hierarchy flat, or count SLVT, so the project has short checks
of its own, each with a case on which it must fail:

| Target | What it checks | Fault case |
|---|---|---|
| `make check-floorplan` | utilization, pin sides, chain count and length | `check-floorplan-fault` |
| `make scan-shift` | a pattern flushed through every chain of each level's final netlist | `scan-shift-fault` |
| `make flat-timing` | both levels' final netlists with each tile copy's parasitics, every mode at SS and FF, paths across tile pins, clock arrival at every register, each copy's register file | `flat-timing-fault` |
| `make check-targets` | SLVT share, utilization, the tile's starting utilization, the top's clock from flat timing | `check-targets-fault` |
| `make xcheck` | no control output unknown after reset (four-state) | `XCHECK_ARGS=+skip_reset` |
| `make views-check` | each hand-off view read back in its tool, and each level's Liberty model against its routed timing at the ports | `views-check-fault` |

In r16 every own check passed on the final netlists: scan shift at both levels, flat timing in every mode at
SS and FF (setup +4.4 ps, hold +3.8 ps, no untimed register, the scratchpad budgets counted from the 758
registers on the `sp_*` paths), the target check (SLVT 0.6% in the tile and 1.9% in the top), the
four-state reset check (`make xcheck`), and the view readback at both levels (`HANDOFF VIEWS PASS`, tolerance 2.0 ps).
