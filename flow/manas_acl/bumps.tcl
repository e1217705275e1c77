source [file dirname [file normalize [info script]]]/../lib/kit.tcl
source $flow_dir/manas_acl/setup.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# M9 straps of one supply net, as {x0 y0 x1 y1} in dbu
proc straps {net_name} {
  global bump_layer
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $bump_layer} {
        lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $found
}

# Each supply has a flip-chip bump on every point of a square grid, the two grids offset by half a
# pitch both ways. A bump feeds every strap of its net whose centre lies under its pad, at points
# along the strap, every source step across the pad.
set pitch [dbu $bump_pitch]
set half_pad [expr {[dbu $bump_pad] / 2}]
set step [dbu $bump_source_step]
set lines {}
set counts {}
foreach {net offset} [list VDD 0 VSS [expr {$pitch / 2}]] {
  set net_straps [straps $net]
  if {[llength $net_straps] == 0} {
    error "$net has no straps on $bump_layer"
  }
  set points {}
  set bumps 0
  for {set y [expr {[$die yMin] + $pitch / 4 + $offset}]} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
    for {set x [expr {[$die xMin] + $pitch / 4 + $offset}]} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
      set under {}
      foreach strap $net_straps {
        lassign $strap x0 y0 x1 y1
        if {$y0 > $y - $half_pad || $y1 < $y + $half_pad} {
          continue
        }
        if {abs(($x0 + $x1) / 2 - $x) <= $half_pad} {
          lappend under $strap
        }
      }
      if {[llength $under] == 0} {
        continue
      }
      foreach strap $under {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        for {set at [expr {$y - $half_pad + $step / 2}]} {$at < $y + $half_pad} {incr at $step} {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer [microns $centre] [microns $at]]
        }
      }
      incr bumps
    }
  }
  lappend lines "$net = \[\n  [join $points ",\n  "],\n\]"
  lappend counts "$net $bumps bumps, [llength $points] points"
}

set file [open $::env(SOURCES) w]
puts $file "\[power.sources\]"
puts $file [join $lines "\n"]
close $file
puts "bumps: [join $counts {; }], $bump_pitch um grid, $bump_pad um pads, written to $::env(SOURCES)"
