source /opt/signoff/sdc.tcl

set ports {0 1 2 3 4 5 6 7}

# scan_clk, through both root clock muxes to every register of the top and to every
# partition's core_clk and scan_clk pins
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift: scan_mode high selects scan_clk at every clock mux and holds every reset synchronizer
# inactive
set_case_analysis 1 [get_ports scan_mode]
# shift: scan_en high selects SI at every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# shift: the functional clocks are stopped by the tester and deselected at every clock mux
set stopped_clocks [concat core_clk apb_clk {*}[lmap port $ports {list p${port}_rx_a_clk p${port}_rx_b_clk}]]
set_case_analysis 0 [get_ports $stopped_clocks]

# shift: each partition drives the zero part of the control field and the upper bits of the flit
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

# every other pin is driven and strobed by the tester at half the shift period
set scan [at_mean_arrival scan_clk]
set held [concat scan_clk scan_mode scan_en $stopped_clocks]
set inputs [lmap input [all_inputs] {expr {[get_full_name $input] in $held ? [continue] : $input}}]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
