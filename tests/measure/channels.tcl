source tests/measure/common.tcl

# gaps between neighbouring partitions that face each other, in um
set limit 12.0
set block [open_block $::env(DATABASE_adu_top)]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {adu_slice adu_queue}} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 5} {
  finish FAIL "[llength $boxes] partitions placed, not 5"
}

set channels {}
set worst 0.0
set faults {}
foreach first $boxes {
  lassign $first name x0 y0 x1 y1
  foreach second $boxes {
    lassign $second other u0 v0 u1 v1
    if {$name eq $other} {
      continue
    }
    if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
      lappend faults "$name overlaps $other"
      continue
    }

    # east neighbour: faces this one across a vertical channel, with nothing in between
    if {$u0 >= $x1 && $v0 < $y1 && $y0 < $v1} {
      set between 0
      foreach third $boxes {
        lassign $third - w0 z0 w1 z1
        if {$w0 >= $x1 && $w1 <= $u0 && $z0 < $y1 && $y0 < $z1} {
          set between 1
        }
      }
      if {!$between} {
        set width [expr {($u0 - $x1) / 1000.0}]
        lappend channels [format "%s-%s %.2f" $name $other $width]
        set worst [expr {max($worst, $width)}]
      }
    }

    # north neighbour
    if {$v0 >= $y1 && $u0 < $x1 && $x0 < $u1} {
      set width [expr {($v0 - $y1) / 1000.0}]
      lappend channels [format "%s-%s %.2f" $name $other $width]
      set worst [expr {max($worst, $width)}]
    }
  }
}
if {[llength $faults]} {
  finish FAIL [join $faults {, }]
}
if {![llength $channels]} {
  finish FAIL "no partitions face each other"
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
finish $verdict [format "widest channel %.2f um (limit %.0f); %s" $worst $limit [join $channels {, }]]
