# partitions along the south edge, each opposite its adapter
foreach name $partitions x $partition_x {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
}

# Memories sit in the band above the fabric field. The register files take the columns next to
# the middle and the banks the columns outside them, so that every pin edge faces the retire and
# issue logic in the middle column: the west half is mirrored (MY) to put its pins on the east.
set center [expr {$field_x + $field_width / 2}]
proc instances_of {master} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [list [$inst getName] $inst] : [continue]}}]
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set banks [instances_of fakeram_256x128]
set files [instances_of fakeregfile_128x64]
if {[llength $banks] % 2 || [llength $files] % 2 || ![llength $banks]} {
  error "macros: [llength $banks] result banks and [llength $files] register files, not two of each per slice"
}
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeregfile_128x64] file_width file_height
set file_gap [expr {$bank_height - 2 * $file_height}]

# each side: columns of two stacked register files, then one column for each bank; first half
# west
set placed 0
foreach side {west east} {
  set bank_half [expr {[llength $banks] / 2}]
  set file_half [expr {[llength $files] / 2}]
  set side_banks [expr {$side eq "west" ? [lrange $banks 0 $bank_half-1] : [lrange $banks $bank_half end]}]
  set side_files [expr {$side eq "west" ? [lrange $files 0 $file_half-1] : [lrange $files $file_half end]}]
  set orientation [expr {$side eq "west" ? "MY" : "R0"}]
  set edge [expr {$side eq "west" ? $center - $logic_column / 2 : $center + $logic_column / 2}]
  set columns {}
  for {set i 0} {$i < [llength $side_files]} {incr i 2} {
    lappend columns [lrange $side_files $i [expr {$i + 1}]]
  }
  foreach bank $side_banks {
    lappend columns [list $bank]
  }
  foreach column $columns {
    set width [expr {[[[lindex $column 0] getMaster] getWidth] / 1000.0}]
    if {$side eq "west"} {
      set x [expr {floor(($edge - $width) / $x_grid + 1e-6) * $x_grid}]
      set edge [expr {$x - $macro_gap}]
    } else {
      set x [snap $edge $x_grid]
      set edge [expr {$x + $width + $macro_gap}]
    }
    set y $memory_y
    foreach inst $column {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      set y [snap [expr {$y + $file_height + $file_gap / 2}] $y_grid]
      incr placed
    }
  }
}
puts "macros: [llength $partitions] partitions and $placed memories placed"

# The fabric field holds the fabric I/O registers, right at their pins. Each register that a
# fab_* port reaches directly, or through one buffer or inverter, joins the field's region.
proc pin_neighbours {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          foreach next [[$other getNet] getITerms] {
            if {[string match SDFH* [[[$next getInst] getMaster] getName]]} {
              lappend found [$next getInst]
            }
          }
        }
      }
    }
  }
  return $found
}
set region [odb::dbRegion_create $block fabric_field]
$region setRegionType INCLUSIVE
set field_top [expr {int(round(($partition_y + $partition_height) * 1000))}]
odb::dbBox_create $region [expr {int(round($field_x * 1000))}] [[$block getCoreArea] yMin] \
  [expr {int(round(($field_x + $field_width) * 1000))}] $field_top
set group [odb::dbGroup_create $region fabric_registers]
set members {}
foreach bterm [$block getBTerms] {
  if {![string match fab_* [$bterm getName]]} {
    continue
  }
  foreach inst [pin_neighbours [$bterm getNet]] {
    if {$inst ni $members} {
      lappend members $inst
      $group addInst $inst
    }
  }
}
puts "macros: [llength $members] fabric registers in the field"
