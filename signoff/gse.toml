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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["part_data[0]", "part_data[1]", "part_data[2]", "part_data[3]", "part_data[4]",
         "part_data[16]", "part_data[17]", "part_data[18]", "part_data[19]", "part_data[20]",
         "part_data[32]", "part_data[33]", "part_data[34]", "part_data[35]", "part_data[36]"]
reason = "a position is unsigned 4.12 and the phase is its top 7 fraction bits, so the 5 lowest bits of x, y and z are not used"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on NONSEQ or SEQ (htrans 2'b10, 2'b11), which htrans[1] alone tells apart from IDLE and BUSY"

# SPARE CELLS
# The spare clusters' outputs are open and drive no net, so the structure check finds
# no constant output among them (0 findings on a placed database with the clusters),
# and no [[allow]] is listed for them.

# CROSSINGS
# Registers go by their names in the final netlist. Synthesis names a flop after the
# net it drives, and where that net is a port of a unit the top-level name wins:
# u_ahb.fabric_reset_q is fabric_reset_q, u_ahb.req_q is ahb_req, u_ctrl.ack_q is
# ahb_ack, u_ahb.write_q, addr_q and wdata_q are ahb_req_write, ahb_req_addr and
# ahb_req_wdata, u_ctrl.ack_error_q and ack_rdata_q are ahb_ack_error and ahb_ack_rdata.
# ahb_hresetn itself is an input timed on hclk, so it is no crossing; its register is.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip-wide core reset, asynchronous to clk, synchronized by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_reset_q"]
modes = ["func"]
reason = "fabric reset: ahb_hresetn registered on hclk (u_ahb.fabric_reset_q), synchronized into clk by u_fabric_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift test_mode bypasses the reset synchronizers, and the tester drives the reset as a timed input"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_req", "ahb_ack"]
reason = "request and acknowledge levels of the AHB handshake (u_ahb.req_q, u_ctrl.ack_q), each through a gse_sync"

[[crossing]]
scheme = "qualified"
from = ["ahb_req_write", "ahb_req_addr", "ahb_req_wdata", "ahb_ack_error", "ahb_ack_rdata"]
reason = "request and response words (u_ahb.write_q, addr_q, wdata_q, u_ctrl.ack_error_q, ack_rdata_q), held while the handshake level is high and taken only after it has passed its gse_sync"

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

[[fault]]
patch = "tests/cases/faults/sent_on_load.patch"
fails = "bench"
