include = "signoff/cgra_tile.limits.toml"
name = "cgra_tile_eco"
design = "build/eco/designs/cgra_tile.json"

[files]
synth = "build/eco/cgra_tile/1_synth.v"
odb = "build/eco/cgra_tile/7_final.odb"
gds = "build/eco/cgra_tile/7_final.gds"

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

# RELEASE 1.1 ECO
# The start is v1.0's routed tile before fill. The patch changes the gather unit's issue rule and job end,
# so its cells are new, removed or resized and its registers rewired. The pins, their order, the outline
# and the clock tree are kept; the new registers are clocked from existing leaf nets.
[frozen]
start = "build/cgra_tile/6_eco.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["tail_open*", "u_sparse.u_gather.grab*", "u_sparse.pend_skip*", "u_sparse.u_gather.rest_idle*"]
reason = "registers added by the release 1.1 issue rule (the signed whole-pair count's sign bit and the registered take size) and by its chunk-skip rule (the block stage's skip flag and the idle flag of the later-chunk count), clocked from existing leaf nets"

[[goal]]
figure = "bench_sparse_latency_cycles"
max = 4
