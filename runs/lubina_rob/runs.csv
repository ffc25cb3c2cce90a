run,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,area_um2,cells,result
floorplan_m7_rails,floorplan,,,,,,,,PDN-0179: VSS rails under M6 straps not connected
global_place_timing_driven,global_place,,,,,,,,stopped after 30 min in virtual repair (memories' Liberty units read first)
place_5um_channels,place,-1193.9,-1296663.0,,0.10,,,,DPL-0036: 308 repeaters in channels without rows (slack from repair_timing before legalization)
place_inclusive_field,place,-1643.5,-1872790.4,,0.10,,,,DPL-0036: 333 cells outside the field's members inside the inclusive field region (slack from repair_timing before legalization)
place_suggested_field,detailed_place_probe,,,,0.10,,,,DPL-0036: 154 cells outside the field's members inside the suggested field region
place_field_guide,place,-1946.7,-3046566.0,11.8,0.10 (global route probe: 251318),,12387.1,79279,placed and legal; setup misses the -62 ps target in the retire and arbiter logic
place_pipelined_48,place,-331.4,-135233.5,-92.8,0.10,,11227.9,72165,placed and legal; return bus to the far partitions left at a 4 ns slew (no slew limit on the partition pins)
