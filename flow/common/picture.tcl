source flow/common/procs.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $build_dir/$stage.boxes w]

proc put_box {out kind box} {
  global dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# BOXES BY KIND
put_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
    set kind flop
  } elseif {[string match sg13g2_*gcp* $master]} {
    set kind gate
  } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  put_box $out $kind [$inst getBBox]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {Metal5 TopMetal1}} {
        put_box $out [[$sbox getTechLayer] getName] $sbox
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] eq "SIGNAL"} {
        put_box $out pin $box
      }
    }
  }
}
close $out
