source /opt/signoff/sdc.tcl

set ports {0 1 2 3 4 5 6 7}

# core_clk, through u_core_clock_mux to the top's registers and every partition's core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive clocks, 1 GHz +300 ppm, straight from the south pins to the partitions
set rx_clocks {}
foreach port $ports {
  foreach group {a b} {
    set clock p${port}_rx_${group}_clk
    create_clock -name $clock -period 999.7 [get_ports $clock]
    lappend rx_clocks $clock
  }
}
set_clock_uncertainty -setup 29.991 [get_clocks $rx_clocks]
set_clock_uncertainty -hold 8 [get_clocks $rx_clocks]

# apb_clk, through u_apb_clock_mux
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# func: scan_mode low selects core_clk and apb_clk at the root muxes, in the partitions the
# receive clocks, and releases the reset synchronizers
set_case_analysis 0 [get_ports scan_mode]
# func: scan_en low selects D at every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# func: scan_in is read only through SI, which scan_en low deselects at every scan flop of the
# top and the partitions; outside test the pins are held low
set_case_analysis 0 [get_ports scan_in]

# func: all eighteen clocks come from independent sources. -allow_paths keeps every crossing
# timed, so the bounds below apply and a crossing without one fails at the period.
set_clock_groups -asynchronous -allow_paths -name functional \
  -group core_clk -group apb_clk {*}[concat {*}[lmap clock $rx_clocks {list -group $clock}]]

# func: each partition drives the zero part of the control field and the upper bits of the flit
# kind, tx_data[219:210] and tx_data[239:234], from tie cells, which its timing model leaves out.
# tx_data[209:208] carry the link session from registers and are timed.
set constant_tx_bits {}
foreach port $ports {
  foreach bit {210 211 212 213 214 215 216 217 218 219 234 235 236 237 238 239} {
    lappend constant_tx_bits "u_port$port/tx_data\[$bit\]"
  }
}
set_case_analysis 0 [get_pins $constant_tx_bits]

# on-chip variation; the memories have a typical view only and take 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memory_cells [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partition's timing model sets no slew limit on its pins, so the kit's 320 ps is set for
# the whole design. Without it, repair left 4 ns edges on the return bus at far partitions.
set_max_transition 320 [current_design]

# receive groups, against the clock edge at the pin
foreach port $ports {
  foreach group {a b} {
    set inputs [get_ports [list p${port}_rx_${group}_data p${port}_rx_${group}_valid p${port}_rx_${group}_start]]
    set_input_delay -clock p${port}_rx_${group}_clk -max 450 $inputs
    set_input_delay -clock p${port}_rx_${group}_clk -min 100 $inputs
  }
}

# transmit ports
set core [at_mean_arrival core_clk]
foreach port $ports {
  set outputs [get_ports [list p${port}_tx_valid p${port}_tx_data]]
  set_output_delay {*}$core -max 500 $outputs
  set_output_delay {*}$core -min 0 $outputs
  set_input_delay {*}$core -max 500 [get_ports p${port}_tx_ready]
  set_input_delay {*}$core -min 0 [get_ports p${port}_tx_ready]
}

# fabric ports
set fabric_inputs [get_ports {fab_req_ready fab_ack_ready fab_rsp_valid fab_rsp_tag fab_rsp_status
  fab_rsp_data fab_rsp_last fab_done_valid fab_done_tag fab_sync_ack}]
set fabric_outputs [get_ports {fab_req_valid fab_req_hdr fab_req_tag fab_req_data fab_req_last
  fab_ack_valid fab_ack_tag fab_rsp_ready fab_sync_req}]
set_input_delay {*}$core -max 625 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 625 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# apb ports
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan outputs, which nothing samples outside shift, each on its own chain's clock with half
# that clock's period, as at the partition's own pins: 625 ps on core_clk, 499.85 ps on a
# receive clock, 5 ns on apb_clk
foreach port $ports {
  set base [expr {4 * $port}]
  set chains [list [list $core $base 625] [list $core [expr {$base + 1}] 625] \
    [list "-clock p${port}_rx_a_clk" [expr {$base + 2}] 499.85] \
    [list "-clock p${port}_rx_b_clk" [expr {$base + 3}] 499.85]]
  foreach chain $chains {
    lassign $chain clock bit budget
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$bit\]"]
  }
}
set_output_delay {*}$core -max 625 [get_ports {scan_out[32] scan_out[33]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[32] scan_out[33]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[34]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[34]}]

# func: core_rst_n reaches the first stage of its synchronizer in each domain within one period
# of the capturing clock, and each partition's core_rst_n pin within one core period
set partition_core_resets [get_pins [lmap port $ports {string cat u_port$port/core_rst_n}]]
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1_reg/D]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_to_apb.stage1_reg/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to $partition_core_resets
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.stage1_reg/D u_core_reset_to_apb.stage1_reg/D}]
set_false_path -hold -from [get_ports core_rst_n] -to $partition_core_resets

# func: apb_rst_n reaches the first stage of its synchronizer within one apb period
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_pins u_apb_reset_sync.stage1_reg/D]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_pins u_apb_reset_sync.stage1_reg/D]

# func: each receive reset reaches its partition's pin within one receive period; the
# partition synchronizes it
foreach port $ports {
  foreach group {a b} {
    set reset_port [get_ports p${port}_rx_${group}_rst_n]
    set reset_pin [get_pins u_port$port/rx_${group}_rst_n]
    set_max_delay 999.7 -ignore_clock_latency -from $reset_port -to $reset_pin
    set_false_path -hold -from $reset_port -to $reset_pin
  }
}

# func: apb to core handshake. The request toggles into its synchronizer, and the
# configuration and read index it carries are held from before the request until the
# acknowledge returns, so each reaches the core side within one core period. The index and
# the read flag are copied into core registers, which alone select the response.
set apb_to_core [get_pins {u_apb_regs.u_request_sync.stage1_reg/D u_apb_regs.port_enable[*]_reg/D
  u_apb_regs.index_core[*]_reg/D u_apb_regs.read_core_reg/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core

# func: core to apb handshake. The acknowledge toggles into its synchronizer, and the read
# response it carries is held until the next request, so each reaches the apb side within
# one core period.
set core_to_apb [get_pins {u_apb_regs.u_acknowledge_sync.stage1_reg/D u_apb_regs.prdata[*]_reg/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_apb
set_false_path -hold -from [get_clocks core_clk] -to $core_to_apb
