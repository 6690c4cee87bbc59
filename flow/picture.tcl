# Outlines for the placed layout picture: die, macros, cells by their
# first level of hierarchy, and pins
read_db $::env(CIVET_ODB)
set block [ord::get_db_block]
set out [open $::env(CIVET_OUTLINES) w]

proc civet_outline {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

civet_outline $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    civet_outline $out macro [$inst getBBox]
  } elseif {[$master getType] eq "CORE"} {
    set name [$inst getName]
    set group top
    if {[string first / $name] > 0} {
      set group [lindex [split $name /] 0]
    }
    civet_outline $out "cell:$group" [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach box [$bpin getBoxes] {
      civet_outline $out pin $box
    }
  }
}
close $out
