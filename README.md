# Downstream-CGRA

Downstream-CGRA is the sparse-capable INT8 coarse-grained array of an edge-inference and sensor-hub SoC: a
4x4 array of identical compute tiles and a control strip along its south edge, hardened on ASAP7 at 900 MHz
at the SS corner (0.63 V, 100 C). Each tile runs a modulo schedule of up to 16 slots on a flop register file,
a 32-bit ALU and four INT8 multiply-accumulate lanes, fed for sparse operands by a bitmap intersection and
gather pipeline. The strip fetches data and configuration over four 64-bit read streams, writes partial sums
over one 128-bit port, and exchanges start, done and error with the SoC on a 200 MHz event clock. The tile,
`cgra_tile`, is hardened once and placed 16 times in `cgra_top`.

![Floorplan of the top: 16 tiles, the channels, the strip's units and the clock trunk](runs/cgra_top_plan.png)

Release 1.1 is run r24: a clean clone of 1ef2b29 with an empty `build/`, built and signed off by one
`make signoff` (record `runs/r24-release-1.1.rst`). Both levels give SIGNOFF PASS, and every own check
and fault case passes but the target check, which fails on the tile's starting utilization (53.5% against
52%; `signoff/pending` row `tile_start_utilization`), so the command ends with an error. The tag v1.1 is on
1ef2b29. Release 1.0 is signed off too (run r16, tag v1.0 on 8c9c7cf; see the end of Targets and measured
results).

![Routed tile of release 1.1 (run r24)](runs/cgra_tile_r24.png)
![Routed top of release 1.1 (run r24)](runs/cgra_top_r24.png)

`signoff` is the project's sign-off tool and is required to judge the design; the other tools are listed
under Tools.

## Release 1.1

Release 1.1 changes the tile's sparse issue rule, so that a pair's first gathered operands reach the
multipliers within four cycles (specification, Sparse; design review DR-28), and corrects four faults seen at
the ports (DR-37 to DR-40): a configuration beat right behind `ARM` now waits for the next job, no descriptor
beat after a bad top register address acts, every tile error in a job reaches `event_error`, and a stop
flushes the tiles' links, so that an aborted job leaves no word for the next one. `scan_en` and `test_mode`
are timed in shift mode at both levels, and their setup arcs are in the Liberty views (integration note,
Modes and scan). Outside shift the chains carry no data, so the top's SDC cuts their setup in func and
capture mode; `make scan-enable` checks the ground of that cut. Both levels are laid out anew from the tree,
in the outlines of RTL freeze.

Runs r17 to r20 built an earlier state of 1.1 as a functional ECO on v1.0's routed tile. Their scripts and
patches (`eco/`) and sign-off configurations (`signoff/cgra_tile_eco.toml`, `signoff/cgra_top_eco.toml`)
stay in the tree, outside the build and CI, and run at commit 9a9e2c0.

## RTL freeze

The RTL was frozen at commit 8d8c49f for v1.0, with one later change from run r10's equiv, rtl and crossings
reports: the top wires the tiles' scan chains (8a8f65d). Release 1.1 changes the RTL in two commits: the
sparse rules, which the ECO patches had carried (05ee2d7), and the four corrections (c60a978). The outlines
below are those of RTL freeze and do not grow.

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `cgra_tile` | 94.176 x 93.960 | 91.584 x 91.800 | 8,848.8 |
| `cgra_top` | 420.336 x 441.720 | 411.696 x 433.080 | 185,671 |

## Targets and measured results

| Target | Goal | Measured | Commit, run | Status |
|---|---|---|---|---|
| Tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record 16 of 16 | 1ef2b29, r24 `make signoff` | closed |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record 19 of 19 | 1ef2b29, r24 `make signoff` | closed |
| Tile setup and hold (5% OCV) | 0 ps at SS; hold at SS, TT and FF | setup +20.712 ps, hold +12.954 ps | 1ef2b29, r24 tile sign-off | closed |
| Top setup and hold, tiles from their views | 0 ps at SS; hold at SS, TT and FF | setup +5.221 ps, hold +10.909 ps | 1ef2b29, r24 top sign-off | closed |
| Tile electrical | slew at most 320 ps | 0 pins over, after the ECO buffered a 90-pin net that read 426 ps (r22) | 1ef2b29, r24 tile sign-off | closed |
| Tile static IR drop | at most 1% | 0.23% | 1ef2b29, r24 tile sign-off | closed |
| Top static IR drop | at most 2% | 0.91% (6.38 mV) on the worse rail | 1ef2b29, r24 top sign-off | closed |
| Routing, DRC, LVS | no violation | pass at both levels | 1ef2b29, r24 sign-off of each level | closed |
| Power at the workload (TT) | reported | tile 9.224 mW; top 156.34 mW | 1ef2b29, r24 sign-off of each level | reported |
| Flat timing (own check) | 0 ps setup at SS, 0 ps hold | setup +5.2 ps in func and capture at SS; hold +10.3 ps (FF); shift met; 0 untimed registers; register-file write slack +22.0 ps and up in every copy | 1ef2b29, r24 `make signoff` (checks) | closed |
| Scan shift (own check) | every chain flushed | tile 8 chains, 3,934 flops; top 32 chains, 66,664 flops | 1ef2b29, r24 `make signoff` (checks) | closed |
| Scan enable (own check) | every scan enable 0 in func and capture, scan_in reaching only scan inputs | SCAN ENABLE PASS at both levels in func and capture (tile 3,934 and top 3,720 scan flops, 8 and 32 `scan_in` ports) | 1ef2b29, r24 `make signoff` (checks) | closed |
| Hand-off views read back (own check) | within 2 ps of the routed levels | HANDOFF VIEWS PASS at both levels, SS, TT and FF, tolerance 2.0 ps | 1ef2b29, r24 `make signoff` (checks) | closed |
| Target check (own check) | SLVT at most 28%, tile starting utilization 52% | TARGETS FAIL on the tile start alone: 53.5% of the core; SLVT tile 1.5%, top 3.6% | 1ef2b29, r24 `make signoff` (checks) | open: `signoff/pending` row `tile_start_utilization` |
| Tile starting utilization | 52% | 53.5% of the core of RTL freeze (floorplan stage) | 1ef2b29, r24 | open |
| Sparse latency, input registers to multipliers | at most 4 cycles | 4 (`bench_sparse_latency_cycles`, tile bench on RTL and both netlists in sign-off) | 1ef2b29, r24 tile sign-off | closed |
| Sparse rate | `sparse_cycle_ratio` at most 1.0 | 0.9748 | 1ef2b29, r24 tile sign-off | closed |
| Dense rate | at least 64 MACs a cycle | 64 (`bench_dense_macs_per_cycle`, top bench) | 1ef2b29, r24 top sign-off (bench) | closed |
| Mutants | 85% of 30 and 70% of 20 at each level | tile 29 of 30, 19 of 20; top 29 of 30, 20 of 20 (survivors under Known weaknesses) | 1ef2b29, r24 sign-off of each level | closed |
| Coverage | 90% of lines and branches at each level | tile 100%, 100%; top 99.6% of lines, 98.7% of branches | 1ef2b29, r24 sign-off of each level | closed |
| Tile cells (plan 26,000) | set `RF_ENTRIES` from the first synthesis | 35,947 synthesized at `RF_ENTRIES` 8, 39,932 final | 1ef2b29, r24 (synthesis and final stage) | `RF_ENTRIES` = 8 |
| Top cells of its own (plan 14,000) | estimate | 23,406 final | 1ef2b29, r24 (final stage) | over the plan |
| SLVT share | at most 28% at each level | tile 1.5%, top 3.6% (flow's final stage) | 1ef2b29, r24 (final stages) | closed |
| CI | `.ci/run` passes with an empty HOME, near 20 min | 9 passed, 0 failed, 9 min 28 s from a fresh clone with an empty HOME | 838cc5c, fresh clone; later commits change only the README | closed |

Runs are recorded in `runs/` (table in `runs/index.rst`); `runs/signoff.csv` holds the figures that
sign-off's `record` check compares.

Release 1.0 is run r16: a clean checkout of commit 8c9c7cf, built by one `make signoff`, gave SIGNOFF PASS
for `cgra_tile` (27 checks) and `cgra_top` (29 checks) and passed every own check; `signoff run --release`
passed at both levels on the same build (record `runs/r16-release.rst`). The tag v1.0 is on 8c9c7cf. In
v1.0 the sparse latency bound held only for pairs of up to 16 value bytes.

## Known weaknesses

- Release 1.1's tile logic starts at 53.5% of the tile's core, against the requirement's 52%: the die area
  limit of 8,848.8 um2 holds the outline of RTL freeze, and 52% would need 9,094.2 um2 (run r21;
  `signoff/pending` row `tile_start_utilization`). The target check fails on it.
- The router's incremental mode fails with an edge-usage underflow (GRT-0228, usage 65535) at the first move
  of repair_timing on global routes, on release 1.1's netlists at both levels (run r21). The tile is first
  repaired on placement wires with a 45 ps margin and routed again in full, after which its incremental
  repair runs through; the top's route runs in attempts, the first with buffer removal left out of the
  repairs (`flow/route_cgra_top.tcl`). Which sequence of moves sets off the underflow is not known.
- The route stage reads the SDC on placement wires, so its repairs count the scratchpad budgets from
  reference registers picked on estimated clock arrivals. The ECO and Vt stages read the extracted wires
  first, as sign-off does (run r23), and repair what the route stage leaves; the final stage reports in the
  same order. The SDC's variables are global wherever it is sourced, so a script that sources it must not
  keep names the SDC sets (flat timing lost its list of tile copies that way in run r23).
- The top's scan cut in func and capture mode rests on `make scan-enable`. Sign-off takes the matching
  `scan_in` crossing (scheme `other`) on its reason alone and does not verify it.
- In the flow's unnamed mode `scan_en` and `test_mode` take their setup over nine core cycles, and their
  paths into event-clock flops a nine-cycle bound. Both rest on the tester changing the pins only against the
  10 ns scan clock, which nothing in the project proves or asserts; sign-off times the pins in shift mode at
  the scan clock.
- The top model has no wide value mode, so the link flush at a stop is tested in wide mode at the tile only
  (tile bench `link_flush_wide`). Of the three flush tests only the one with words flowing catches a word
  loaded after the stop, and a pair cut by the stop in wide mode is not tested. A write to `MODE` right behind
  `ARM` is not tested.
- That every tile error in a job reaches `event_error` rests on the first beat of a job's streams reaching a
  tile after the rise of its `ctrl_start` has cleared `stat_error`, about four cycles apart by count of
  register stages; the top bench tests the bad beat first in its stream at read latency 1, and nothing proves
  the ordering.
- Mutant survivors: `tile_sparse_compress.sv` line 62 and `tile_context.sv` line 385 in the tile bench, and
  `tile_sparse_compress.sv` line 56 (`present[22]` stuck at 1 in tile (3,0)) in the top bench; their
  equivalence proofs did not decide.
- Bench findings left in the RTL: errors that arrive about 12 clk cycles after an event reset are lost; the
  decision at `loop_sequencer.sv` line 161 is redundant with the abort path.
- The top's timing ECO routes every signal net again in a session of its own, not only what it changed
  (`signoff/pending` row `flow:eco_incremental_route`; record r16). Since r22 the tile's ECO does the same
  when a slew or capacitance miss starts it.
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
| `make scan-enable` | in func and capture, every scan enable of both levels' final netlists is the constant 0, the scan flop's next state then ignores SI, and each `scan_in` port reaches only scan inputs: the ground on which the top's SDC cuts the chains' setup outside shift | `scan-enable-fault` |
| `make flat-timing` | both levels' final netlists with each tile copy's parasitics, every mode at SS and FF, paths across tile pins, clock arrival at every register, each copy's register file | `flat-timing-fault` |
| `make check-targets` | SLVT share, utilization, the tile's starting utilization, the top's clock from flat timing | `check-targets-fault` |
| `make xcheck` | no control output unknown after reset (four-state) | `XCHECK_ARGS=+skip_reset` |
| `make views-check` | each hand-off view read back in its tool, and each level's Liberty model against its routed timing at the ports | `views-check-fault` |

In r16 (release 1.0) every own check passed on the final netlists: scan shift at both levels, flat timing in every mode at
SS and FF (setup +4.4 ps, hold +3.8 ps, no untimed register, the scratchpad budgets counted from the 758
registers on the `sp_*` paths), the target check (SLVT 0.6% in the tile and 1.9% in the top), the
four-state reset check (`make xcheck`), and the view readback at both levels (`HANDOFF VIEWS PASS`, tolerance 2.0 ps).
