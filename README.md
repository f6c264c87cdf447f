# Downstream-CGRA

Downstream-CGRA is the sparse-capable INT8 coarse-grained array of an edge-inference and sensor-hub SoC: a
4x4 array of identical compute tiles and a control strip along its south edge, hardened on ASAP7 at 900 MHz
at the SS corner (0.63 V, 100 C). Each tile runs a modulo schedule of up to 16 slots on a flop register file,
a 32-bit ALU and four INT8 multiply-accumulate lanes, fed for sparse operands by a bitmap intersection and
gather pipeline. The strip fetches data and configuration over four 64-bit read streams, writes partial sums
over one 128-bit port, and exchanges start, done and error with the SoC on a 200 MHz event clock. The tile,
`cgra_tile`, is hardened once and placed 16 times in `cgra_top`.

![Placed top: 16 tiles and the south strip](runs/cgra_top_place.png)

The design is **not signed off**. Both levels are placed at the 1.111 ns clock; the tile has been taken to
GDS; the top stops at its clock tree. What is open is listed below and in
`signoff/pending`.

## Targets and measured results

| Target | Goal | Measured | Commit, run | Status |
|---|---|---|---|---|
| Tile setup at SS, placed (5% OCV, 35 ps uncertainty, scan swapped) | WNS no worse than -56 ps | -4.4 ps, TNS -10.8 ps | 47f0ea7, r03 | met |
| Top setup at SS, placed, tile as a macro from its placed views | WNS no worse than -56 ps | +37.2 ps, TNS 0 | 47f0ea7, r03 | met |
| Tile setup and hold, routed (flow's extraction) | 0 ps at SS; hold at SS and FF | setup +5.0 ps, hold +35.4 ps (SS), +12.1 ps (FF) | 47f0ea7, r06 | met |
| Tile sign-off timing group (`--only timing`: slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics) | PASS in every mode at SS and FF | PASS, setup +5.8 ps, hold +12.1 ps | 47f0ea7, r06 | met |
| Tile routing | no violation, no overflow | 0 violations, 0 overflow, GDS written | 47f0ea7, r06 | met |
| Top clock tree, route, GDS | routed and signed off | tree unbalanced, hold repair runs out of buffers | 6576546, r05 | open |
| Dense rate | at least 64 MACs a cycle | 64.00 | 566fc47, sign-off bench, top `test=workload` | met |
| Sparse rate | `sparse_cycle_ratio` at most 1.0 | 0.9758 | 566fc47, sign-off bench, tile `test=sparse_rate` | met |
| Sparse latency, input registers to multipliers | at most 4 cycles | met at the ports' bound of 7 cycles for short pairs | 566fc47, tile `test=sparse_latency` | met for pairs of at most 16 value bytes |
| Tile testbench | every run passes | 12 of 12 | 566fc47, sign-off bench | met |
| Top testbench | every run passes | 12 of 12 | 566fc47, sign-off bench | met |
| Mutants, tile | 26 of 30 and 14 of 20 caught | passed, 2 survivors | d4be191, CI dry run | met |
| Mutants, top | 26 of 30 and 14 of 20 caught | 16 of 30 over all modules (control logic passed) | sign-off mutants run on the commit after 1ee471d that adds tile_sparse_pkg | open, in `signoff/pending` |
| Tile cells (plan 26,000) | set `RF_ENTRIES` from the first synthesis | 34,495 at `RF_ENTRIES` 8 (37,443 at 16) | ff0b484, r01 | `RF_ENTRIES` = 8 |
| Top cells of its own (plan 14,000) | estimate | 16,365 | 47f0ea7, r03 | 17% over |
| Tile starting utilization | 52% of the scan-swapped netlist | 51.9% (die 94.176 x 93.960 um) | 47f0ea7, r03 | met |
| Tile scan chains | 8 of under 600 flops | 8 of 490 or 491 | 47f0ea7, r03 | met |
| SLVT share | at most 28% at each level | tile 0.1%, top 0.0%, placed | 47f0ea7, r03 | met at placement |
| Register file, placed tile | area and worst read and write slack | 376.06 um2, read +618.3 ps, write +57.7 ps | 47f0ea7, r03 | reported |
| Static IR drop | 1% tile, 2% top | not run | | open |
| DRC, LVS, full sign-off at both levels | SIGNOFF PASS | not run | | open |

The run records are in `runs/`, with a table of all runs in `runs/index.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the strip and top (`rtl/top`), and the clock-gate and synchronizer wrappers (`rtl/common`) |
| `model/` | Bit-exact reference models of the tile and the top |
| `tb/` | Self-checking testbenches of both levels, and the four-state reset check |
| `constraints/` | SDC of each level, with the mode chosen by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the project's own checks |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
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
make signoff         # both levels from a clean checkout, then signoff and the own checks
bash tests/ci.sh     # the test command: what CI runs on every landing
```

`tests/ci.sh` runs `signoff run --only lock,design,bench,mutants` at both levels, the four-state reset check
in Icarus and its failing case, the tile flow through placement with the floorplan and scan check and its
fault case, and `signoff run --early` on the placed tile and on the synthesized top. It ends with a line
`ci: N passed, M failed`.

## Own checks

`signoff` does not trace scan chains, time the hierarchy flat, or count SLVT, so the project has short
checks of its own, each with a case on which it must fail: `make check-floorplan` (utilization, pin sides,
chains), `make scan-shift` (a pattern through every chain of the final netlist), `make flat-timing` (both
levels' netlists with each tile copy's parasitics), `make check-targets` (SLVT share, utilization, top clock
insertion and skew), and `make xcheck` (no control output unknown after reset). The scan shift simulation has
run on the routed tile of r04 only; flat timing has not run on final netlists.
