# the fifth flop of chain 0 clocked from rx_a_clk, so that the chain crosses domains
read_db $::env(CASE_IN)
set block [ord::get_db_block]
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
}
set flop [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
for {set i 0} {$i < 4} {incr i} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm rx_a_clk] getNet]
write_db $::env(CASE_OUT)
