include = "signoff/lubina_rob.limits.toml"
design = "design.json"
patience = 6

# the partition's views and layout; a run against a snapshot names its folders with -D
[vars]
partition_views = "build/rob_port/views"
partition_gds = "build/rob_port/final.gds"

[files]
synth = "build/lubina_rob/synth.v"
odb = "build/lubina_rob/final.odb"
gds = "build/lubina_rob/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lubina_rob/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lubina_rob/shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "rob_port"
lef = "$partition_views/rob_port.lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/rob_port_ss.lib", typical = "$partition_views/rob_port_tt.lib", fast = "$partition_views/rob_port_ff.lib" }

# shift mode budgets on the functional ports
[[timing.port]]
name = ["*_rst_n", "scan_in", "scan_out", "p*_rx_*", "p*_tx_*", "fab_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan outputs in func, each on its own chain's clock with half that clock's period
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 50.0]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by the flow after synthesis"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_reg", "u_apb_regs.acknowledge_reg"]
modes = ["func"]
reason = "request and acknowledge of the APB to core handshake, each a level held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold*", "u_apb_regs.request_read_reg", "u_apb_regs.request_index*", "u_apb_regs.response*"]
modes = ["func"]
reason = "held stable while the request or acknowledge that qualifies them is open"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "p*_rx_a_rst_n", "p*_rx_b_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.rx_a_rst_n", "u_port*.rx_b_rst_n"]
modes = ["func"]
reason = "each partition takes its resets at its pins into two-stage synchronizers of its own, which the partition's sign-off checks as reset crossings"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset enters every domain that needs it through its own two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "fixed in each mode"

# The fabric returns the tag of the request, which the issue stage drives as {port, slot}
# zero-extended to ten bits: at 48 entries per port bit 9 is always 0 and nothing reads it.
[[allow]]
what = "unread_input"
names = ["fab_done_tag[9]", "fab_rsp_tag[9]"]
reason = "bit 9 of a returned tag is 0 at 48 entries per port; the ten bits serve up to 96 entries"

# The interface makes apb_paddr a byte address whose bits 1 and 0 are ignored (APB ports).
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address to word registers, and the interface ignores its bits 1 and 0"
