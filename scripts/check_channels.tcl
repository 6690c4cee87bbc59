# Widest top-level region between the partitions

source [file join [file dirname [info script]] check_common.tcl]

set block [open_database [setting CHECK_ODB]]
lassign [rect_of [$block getCoreArea]] core_xl core_yl core_xh core_yh

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [rect_of [$inst getBBox]]
  }
}
if {[llength $macros] == 0} {
  cannot_run "the database holds no partition"
}

# A region's width is the side of the largest empty square that fits in it,
# so a T-junction of two 12 um channels still reads 12 um. Such a square can
# be pushed left and down until it meets the core edge or a macro, so its
# lower left corner has a core or macro edge for each coordinate.
set left [list $core_xl]
set bottom [list $core_yl]
foreach macro $macros {
  lassign $macro xl yl xh yh
  lappend left $xh
  lappend bottom $yh
}

set widest 0.0
set where {}
foreach x $left {
  foreach y $bottom {
    set side [expr {min($core_xh - $x, $core_yh - $y)}]
    foreach macro $macros {
      lassign $macro xl yl xh yh
      if {$xh > $x && $yh > $y} {
        set side [expr {min($side, max($xl - $x, $yl - $y))}]
      }
    }
    if {$side > $widest} {
      set widest $side
      set where [list $x $y]
    }
  }
}

result channels/civet_aie/width [expr {$widest <= 12.0}] \
  [format "widest top region %.2f um at (%.2f, %.2f) (at most 12)" $widest {*}$where]

finish
