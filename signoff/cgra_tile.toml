include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile.json"

[files]
synth = "build/cgra_tile/1_synth.v"
odb = "build/cgra_tile/7_final.odb"
gds = "build/cgra_tile/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cgra_tile.sdc"]

# PORT BUDGETS
# Each side of a link or control wire takes 40% of the period and the channel 20%.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.6666]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched on the database after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no test-mode logic; the port keeps the top's scan wiring uniform and the top uses test_mode for its reset bypass"

[[goal]]
figure = "bench_sparse_latency_cycles"
max = 4
