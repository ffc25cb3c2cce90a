include = "signoff/rob_port.limits.toml"
design = "designs/rob_port.json"
patience = 4

[files]
synth = "build/rob_port/synth.v"
odb = "build/rob_port/final.odb"
gds = "build/rob_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_port/shift.sdc"]

# partition port budgets
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ing_*", "ret_*", "cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 0.49985]

# the receive chains' outputs: half the receive period at the top's port, plus the top's share
# and this partition's mean receive clock arrival (func.sdc)
[[timing.port]]
name = ["scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 0.847]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by the flow after synthesis"

# structure
[[allow]]
what = "constant_output"
names = ["tx_data[210]", "tx_data[211]", "tx_data[212]", "tx_data[213]", "tx_data[214]", "tx_data[215]", "tx_data[216]", "tx_data[217]", "tx_data[218]", "tx_data[219]", "tx_data[234]", "tx_data[235]", "tx_data[236]", "tx_data[237]", "tx_data[238]", "tx_data[239]"]
reason = "bits 219 to 210 of the control field and the upper six bits of the kind are zero in every transmit flit, whose kinds are 0x01 to 0x03 (bits 209 and 208 carry the link session)"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_a.write_gray[*]_reg", "u_buffer_b.write_gray[*]_reg", "u_buffer_a.read_gray[*]_reg", "u_buffer_b.read_gray[*]_reg"]
modes = ["func"]
reason = "Gray pointers of the elastic buffers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_a.overflow_reg", "u_buffer_b.overflow_reg"]
modes = ["func"]
reason = "sticky overflow flag, a level held until the group's receive reset or a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_a.entries*", "u_buffer_b.entries*"]
modes = ["func"]
reason = "buffer entries are read only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_a_rst_n", "rx_b_rst_n"]
modes = ["func"]
reason = "each reset enters every domain that needs it through its own two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_mode", "cfg_port_id"]
reason = "scan_mode is fixed in each mode and cfg_port_id is tied at the top"
