proc pin_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# receive groups, each clock in the middle of its own data, each reset at the group's west end
set pin_group(rx_a) [concat rx_a_rst_n [pin_bits rx_a_data 0 31] rx_a_valid rx_a_clk rx_a_start [pin_bits rx_a_data 32 63]]
set pin_group(rx_b) [concat rx_b_rst_n [pin_bits rx_b_data 0 31] rx_b_valid rx_b_clk rx_b_start [pin_bits rx_b_data 32 63]]

# transmit group
set pin_group(tx) [concat [pin_bits tx_data 0 127] tx_valid tx_ready [pin_bits tx_data 128 255]]

# ingress and return buses, handshakes toward the middle
set pin_group(ing) [concat [pin_bits ing_data 0 255] [pin_bits ing_hdr 0 63] ing_last ing_valid ing_ready [pin_bits ing_np_hold 0 1]]
set pin_group(core) {core_rst_n core_clk scan_mode}
set pin_group(ret) [concat ret_credit ret_valid ret_last [pin_bits ret_hdr 0 63] [pin_bits ret_data 0 255]]

# status, configuration and scan, where their logic lies
# Receive status leaves on the west edge beside the receive path, and transmit status and
# cfg_port_id on the east edge beside the transmit path. core_rst_n and scan_mode come from
# the top's band, so they flank core_clk. The receive chains start and end on the west edge
# near their domains, and the core chains end on the east edge.
set pin_group(rx_status) [concat sts_rx_error [pin_bits sts_rx_cause 0 2] [pin_bits sts_rx_count 0 15]]
set pin_group(scan) [concat scan_en [pin_bits scan_in 0 3] [pin_bits scan_out 2 3] scan_clk]
set pin_group(tx_status) [concat [pin_bits cfg_port_id 0 2] [pin_bits sts_tx_count 0 15] [pin_bits scan_out 0 1]]

# fabric field of the top, in the fabric stop's order from west to east
set pin_group(fabric) [concat fab_req_valid [pin_bits fab_req_hdr 0 63] [pin_bits fab_req_tag 0 9] \
  [pin_bits fab_req_data 0 255] fab_req_last fab_req_ready fab_ack_valid [pin_bits fab_ack_tag 0 9] fab_ack_ready \
  fab_rsp_valid [pin_bits fab_rsp_tag 0 9] [pin_bits fab_rsp_status 0 3] [pin_bits fab_rsp_data 0 255] fab_rsp_last \
  fab_rsp_ready fab_done_valid [pin_bits fab_done_tag 0 9] fab_sync_req fab_sync_ack]

# groups by edge: south and north run west to east, west and east run north to south
# The top's south edge repeats the south groups of each port in this order, with the prefix pN_.
set pin_edge(south) {rx_a rx_b tx}
set pin_edge(north) {ing core ret}
set pin_edge(west) {rx_status scan}
set pin_edge(east) {tx_status}
