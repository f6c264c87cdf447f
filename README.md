# Downstream-CGRA

Downstream-CGRA is the sparse-capable INT8 coarse-grained array of an edge-inference and sensor-hub SoC: a
4x4 array of identical compute tiles and a control strip along its south edge, hardened on ASAP7 at 900 MHz
at the SS corner (0.63 V, 100 C). Each tile runs a modulo schedule of up to 16 slots on a flop register file,
a 32-bit ALU and four INT8 multiply-accumulate lanes, fed for sparse operands by a bitmap intersection and
gather pipeline. The strip fetches data and configuration over four 64-bit read streams, writes partial sums
over one 128-bit port, and exchanges start, done and error with the SoC on a 200 MHz event clock. The tile,
`cgra_tile`, is hardened once and placed 16 times in `cgra_top`.

![Floorplan of the top: 16 tiles, the channels, the strip's units and the clock trunk](runs/cgra_top_plan.png)

Both levels pass the whole `signoff` in run r15: SIGNOFF PASS for `cgra_tile` (28 checks) and for `cgra_top`
(29 checks), with `signoff/pending` empty, and every own check passes. One requirement is not met: the sparse
latency bound holds only for short pairs (see Known weaknesses). The figures below come from run r15, built at
commit c676b81; its record is `runs/r14-r15-top-eco.rst`. Both levels were built by `make` from committed
files, but not from an empty `build/`: the tile's stages are those of run r12, which an empty-folder rebuild
in r14 reproduced byte for byte, and the top's route stage was kept from run r14 (see the record). A full
`make signoff` from a clean checkout was not run in this release. `signoff run --release` passes for
`cgra_tile` (SIGNOFF PASS, 28 checks) and was not run for `cgra_top`, so no v1.0 tag is set yet.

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
| Tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 8d33ef5, r15 sign-off of the r12 tile build | closed |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | c676b81, r15 | closed |
| Tile setup and hold (5% OCV, 35 ps setup and 10 ps hold uncertainty) | 0 ps at SS; hold at SS, TT and FF | setup +5.8 ps, hold +12.1 ps | 8d33ef5, r15 | closed |
| Top setup and hold, tiles from their views | 0 ps at SS; hold at SS, TT and FF | setup +3.7 ps, hold +11.9 ps | c676b81, r15 | closed |
| Top routing, LVS (traced), DRC | no violation | routing and LVS pass; DRC passes (the deck on 387 of 1,935 windows) | c676b81, r15 | closed |
| Top static IR drop | at most 2% a rail | VDD 0.69% (4.85 mV), VSS 0.89% (6.22 mV) | c676b81, r15 | closed |
| Tile static IR drop | at most 1% | 0.30% | 8a8f65d, r12 | closed |
| Top electrical | slew at most 320 ps, Liberty's limits | 0 pins over | c676b81, r15 | closed |
| Top crossings | every crossing listed and built to its scheme | all listed, no unlisted crossing | c676b81, r15 | closed |
| Top equivalence, RTL comparison | netlist equals synthesis and RTL | pass (6 of 6 each) | c676b81, r15 | closed |
| Gate-level simulation | every run on both netlists | tile pass; top 24 of 24 | 8d33ef5 (tile), c676b81 (top), r15 | closed |
| Power at the workload (TT) | reported | tile 8.996 mW; top 152.57 mW, the tiles counted at their own run's 8.996 mW | 8d33ef5 (tile), c676b81 (top), r15 | reported |
| Clock insertion, every register (flat, views) | reported | clk 491.0 to 581.2 ps at SS over 66,535 registers (mean 536.8), 275.5 to 352.6 ps at FF; ev_clk 100.4 to 106.5 ps at SS | c676b81, r15 | reported |
| Flat timing (own check) | 0 ps setup at SS, 0 ps hold | setup +4.4 ps (SS), hold +3.8 ps (FF), every mode; 0 untimed registers; register file in every copy read +600.1 ps, write +36.5 to +38.4 ps | c676b81, r15 | closed |
| Scan shift (own check) | every chain flushed | tile 8 chains, 3,927 flops; top 32 chains, 66,552 flops | c676b81, r15 | closed |
| Hand-off views read back (own check) | models within 2 ps of the routed levels | pass at both levels, SS, TT and FF | c676b81, r15 | closed |
| Dense rate | at least 64 MACs a cycle | 64.00 | c676b81, r15 top bench `test=workload` | closed |
| Sparse rate | `sparse_cycle_ratio` at most 1.0 | 0.9758 | 8d33ef5, r15 tile bench `test=sparse_rate` | closed |
| Sparse latency, input registers to multipliers | at most 4 cycles | 4 for pairs of up to 16 value bytes; up to 6 (9 at the ports) for longer pairs | 8d33ef5, r15 tile bench `test=sparse_latency`, seed 8 | open: not met for pairs over 16 bytes; `signoff/pending` row `requirements:sparse_latency` |
| Mutants | 85% of 30 and 70% of 20 at each level | tile 29 of 30, 20 of 20; top 29 of 30, 20 of 20 | 8d33ef5 (tile), c676b81 (top), r15 | closed; survivors listed |
| Coverage | 90% of lines and branches at each level | tile 100%, 100%; top 924 of 924 lines, 438 of 438 branches | 8d33ef5 (tile), c676b81 (top), r15 | closed |
| Tile cells (plan 26,000) | set `RF_ENTRIES` from the first synthesis | 34,701 synthesized at `RF_ENTRIES` 8 (37,443 at 16), 37,827 final | ff0b484 r01, 8a8f65d r12 | `RF_ENTRIES` = 8 |
| Top cells of its own (plan 14,000) | estimate | 16,339 synthesized, 22,481 final | c676b81, r15 | 17% over at synthesis |
| Whole array (plan about 430,000) | estimate | 571,555 synthesized, 627,713 final | 8a8f65d r12, c676b81 r15 | 33% over at synthesis |
| SLVT share | at most 28% at each level | tile 0.6%, top 1.9% | 8a8f65d r12, c676b81 r15 | closed |
| CI | `.ci/run` passes with an empty HOME | 9 passed, 0 failed | c676b81, fresh clone | closed |

The tile's sign-off of r15 ran at 8d33ef5 on the tile build of r12 (8a8f65d), which a rebuild at 8d33ef5
reproduced; the top's ran at c676b81. Runs are recorded in `runs/` (table in `runs/index.rst`);
`runs/signoff.csv` holds the figures that sign-off's `record` check compares.

## Known weaknesses

- The sparse latency bound of 4 cycles holds only for pairs of at most 16 value bytes (see the specification).
- Mutant survivors: `tile_sparse_compress.sv` line 62 in the tile bench, and mutant 7 (line 56, `present[22]` stuck
  at 1 in tile (3,0)) in the top bench; their equivalence proofs did not decide.
- Bench findings left in the RTL: a second tile error is not reported while `stat_error` is set; errors that
  arrive about 12 clk cycles after an event reset are lost; the decision at `loop_sequencer.sv` line 161 is
  redundant with the abort path.
- The top's ECO routes every signal net again in a session of its own (about 20 minutes), because the
  incremental route stopped on DRT-1231 and then left violations at untouched cells.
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

In r15 every own check passed on the final netlists: scan shift at both levels, flat timing in every mode at
SS and FF (setup +4.4 ps, hold +3.8 ps, no untimed register, the scratchpad budgets counted from the 758
registers on the `sp_*` paths), the target check (SLVT 0.6% in the tile and 1.9% in the top, the tile's
starting netlist at 51.9%), and the view readback at both levels.
