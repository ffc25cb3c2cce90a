yosys -import
source flow/common/platform.tcl
source flow/$::env(FLOW_DESIGN)/settings.tcl
set build $::env(FLOW_BUILD)

set libraries [liberty_files SS $synth_vts]
set dont_use {}
foreach cell [dont_use_cells] {
  lappend dont_use -dont_use $cell
}

# cells and rtl
foreach file $libraries {
  read_liberty -lib $file
}
read_slang -D SYNTHESIS --keep-hierarchy --top $design --threads $::env(FLOW_THREADS) --ignore-assertions {*}$::env(FLOW_RTL)
# register initial values are not kept
setattr -unset init
hierarchy -check -top $design

# Equal registers, such as the top bits of a Gray pointer and its binary count, are kept
# apart until mapping, so that each keeps its name and its own path to a synchronizer.
yosys proc
setattr -set keep 1 {t:$*dff*}

# generic synthesis, kept hierarchical until the flops are named
synth -top $design -nofsm -run coarse:fine
synth -top $design -nofsm -noabc -run fine:check
opt_clean -purge

# flop names follow the rtl registers of their own module
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
setattr -unset keep {t:$_*DFF*}
opt_dff
opt_clean -purge

# clock gates on register banks with one enable
# SE is tied low here and moved to scan_en when the scan flops go in.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# flops, then logic for the period
dfflibmap -liberty [lindex [liberty_files SS [lindex $synth_vts 0]] end] {*}$dont_use
opt
set liberty_args {}
foreach file $libraries {
  lappend liberty_args -liberty $file
}
# mapping for delay: SOP balancing twice, then buffering and sizing
abc -D $clock_period -script flow/common/abc_delay.script {*}$liberty_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
set vt [vt_tag [lindex $synth_vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y

# reports and netlist
tee -o $build/synth_check.txt check -mapped -assert
tee -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
