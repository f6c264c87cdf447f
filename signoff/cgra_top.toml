include = ["signoff/cgra_top.limits.toml", "signoff/cgra_top_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/cgra_top/1_synth.v"
odb = "build/cgra_top/7_final.odb"
gds = "build/cgra_top/7_final.gds"

# HARDENED TILE
[[macro]]
name = "cgra_tile"
lef = "build/cgra_tile/cgra_tile.lef"
gds = "build/cgra_tile/7_final.gds"
lib = { slow = "build/cgra_tile/cgra_tile_ss.lib", typical = "build/cgra_tile/cgra_tile_tt.lib", fast = "build/cgra_tile/cgra_tile_ff.lib" }
report = "build/signoff/cgra_tile/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cgra_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cgra_top.sdc"]

# SHIFT-MODE PORT BUDGETS
# The specification's budgets bind in func and capture. Shift mode keeps the same delays on the slow scan
# clocks, so that no port is left without a budget while scan runs.
[[timing.port]]
name = "sp_*"
modes = ["shift"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "event_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The tester moves scan_en and test_mode against the scan clock, with the scan inputs' 3 ns.
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# SCAN PORTS OUTSIDE SHIFT
# In func and capture the scan pins reach only scan inputs, and the SDC cuts their setup there. Each
# side keeps a fifth of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ev_rst_n"]
modes = ["capture"]
reason = "in capture mode test_mode bypasses the reset synchronizers and the tester holds each reset pin steady around the capture pulse"

[[crossing]]
scheme = "other"
from = ["test_mode"]
modes = ["shift"]
reason = "in shift mode test_mode is left free so that its setup is timed at the scan clock, which drives clk and ev_clk alike; the tester holds it steady while the chains shift, and it reaches the event side only at the reset synchronizer's bypass"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "in func and capture scan_in reaches only the tiles' scan inputs and scan flops' SI, none of which is taken while scan_en is low, so the SDC cuts its setup there; make scan-enable checks that ground on the final netlists of both levels"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ev_rst_n"]
modes = ["func"]
reason = "each reset pin is released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_sync.done_ack", "u_event_sync.done_request", "u_event_sync.error_ack", "u_event_sync.error_request", "u_event_sync.start_ack", "u_event_sync.start_request"]
reason = "request and acknowledge levels of the start, done and error handshakes, each through cgra_sync in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.released_n", "u_reset_event.released_n"]
reason = "each domain's released reset enters the other domain only through a reset synchronizer, so either side holds its end of the handshakes in reset"

[[crossing]]
scheme = "qualified"
from = ["u_event_sync.done_flag"]
reason = "the done-with-error bit is written with done_request and held until its acknowledge; the event side reads it only while the synchronized done request is high"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_ev_clk"]
reason = "lockup latch of chain 0, open while clk is low, between the core-clock flops and the event-clock flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched on the database after synthesis"
