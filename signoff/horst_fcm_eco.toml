include = ["signoff/horst_fcm.limits.toml", "flow/horst_fcm/power_sources.toml"]
design = "eco/horst_fcm_eco.json"
# The main decks take up to half an hour on the whole die.
patience = 4

# the patched RTL's netlist (release 1.3's ECO and the alive view's register), and release 1.3's
# top laid out from it
[files]
synth = "build/horst_fcm/synth/horst_fcm.v"
def = "build/horst_fcm/final/horst_fcm.def"
gds = "build/horst_fcm/final/horst_fcm.gds"

[[macro]]
name = "fcm_partition"
lef = "build/fcm_partition/abstract/fcm_partition.lef"
gds = "build/fcm_partition/final/fcm_partition.gds"
lib = { slow = "build/fcm_partition/abstract/fcm_partition_slow.lib", typical = "build/fcm_partition/abstract/fcm_partition_typ.lib", fast = "build/fcm_partition/abstract/fcm_partition_fast.lib" }

# The kit's extra rules are left out at the top, as a release of over 10,000 cells leaves them out.
# Two of their decks (extra0, and extra4 with the latch-up rules) run flat on one core each and
# had not ended on the whole die after 4 h 50 min at six times the plain time-outs, while the
# other four extra decks found no marker on the second route (run drc-3). The partition keeps
# the extra rules, and the latch-up decks are left to the chip's own run.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/horst_fcm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horst_fcm_shift.sdc"]

# scan ports in functional mode: half a period outside, as the constraints give them, so that
# the chains' end registers stay timed; chain 8 is on pclk
[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.25]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "fcm_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow, which also feeds the partitions' scan inputs that the RTL ties low"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every access is a whole word, so the byte address bits 1:0 are ignored (interface specification, Registers)"

# crossings between clk and pclk, all in the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_address", "u_apb_bridge.access_wdata", "u_apb_bridge.access_write"]
reason = "held in pclk registers that load only while the handshake is idle, and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_rdata_held", "u_apb_bridge.access_error_held"]
reason = "held in clk registers that load only as the acknowledge rises, and read in pclk only after the synchronized acknowledge"

# the APB side's view of the clk reset, a data crossing that enters through the view's reset pins
[[crossing]]
scheme = "other"
from = ["u_clk_reset.stage2"]
reason = "the synchronized clk reset clears the APB side's view of the clk domain (u_apb_bridge.u_alive_sync) at once, and the pclk state machine reads that view as data. The view falls at any moment, so it passes one pclk register (u_apb_bridge.clk_alive) before any reader, and every reader takes the same value at each edge. The split-capture case of reset_clk, compiled with SPLIT_CAPTURE, holds the request at its old value at the first edge after the fall and fails without the register."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asserted asynchronously and released through the pclk reset synchronizers"

# power over the power-virus window of the workload run
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
