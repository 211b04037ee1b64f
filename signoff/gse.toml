include = ["signoff/gse.limits.toml", "signoff/gse_power.toml"]
design = "design.json"

[files]
synth = "build/gse/1_synth.v"
odb = "build/gse/6_final.odb"
gds = "build/gse/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_shift.sdc"]

# SCAN PORTS
# In shift they are timed against the tester. In the functional mode they keep a stream
# budget, since the first and last flop of each chain are functional flops too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# FUNCTIONAL PORTS IN SHIFT
# They keep their functional budgets, so that capture through them stays timed.

[[timing.port]]
name = ["part_*", "force_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["halo_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["bcast_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into eight chains after synthesis, by location"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip-wide core reset, asynchronous to clk, synchronized by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_fabric_reset_sync.meta_q"]
modes = ["func"]
reason = "fabric reset, released with hclk, synchronized into clk by u_fabric_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ahb_hresetn"]
modes = ["shift"]
reason = "in shift test_mode bypasses the reset synchronizers, and the tester drives both resets as timed inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q", "u_ctrl.ack_q"]
reason = "request and acknowledge levels of the AHB handshake, each through a gse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.write_q", "u_ahb.addr_q", "u_ahb.wdata_q", "u_ctrl.ack_error_q", "u_ctrl.ack_rdata_q"]
reason = "request and response words, held while the handshake level is high and taken only after it has passed its gse_sync"

# FAULTS
# Each patch puts back a fault that the design handles, and the bench must catch it.
[[fault]]
patch = "tests/cases/faults/clear_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/halo_gated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ahb_payload_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ahb_wdata_follow.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ahb_wdata_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/rx_drop_after_last.patch"
fails = "bench"
