#!/usr/bin/env tclsh

proc read_rows {path} {
  set stream [open $path]
  gets $stream header
  set keys [split $header ,]
  set rows {}
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    set row {}
    foreach key $keys value [split $line ,] { dict set row $key $value }
    lappend rows $row
  }
  close $stream
  return $rows
}

lassign $argv bumps_path straps_path output_path mode
if {$output_path eq ""} {
  puts stderr "usage: power_sources.tcl BUMPS_CSV STRAPS_CSV OUTPUT_TOML \[--check\]"
  exit 2
}

# Each bump feeds the M9 straps of its own net inside the 20 um square under it, every 5 um along each strap
set half_square 10.0
set step 5.0
set points {VDD {} VSS {}}
set bumps [read_rows $bumps_path]
set straps [read_rows $straps_path]
if {![llength $bumps] || ![llength $straps]} {
  puts stderr "power_sources: no bumps or no straps"
  exit 1
}

foreach bump $bumps {
  set net [dict get $bump net]
  set bump_x [dict get $bump x]
  set bump_y [dict get $bump y]
  set found 0
  foreach strap $straps {
    if {[dict get $strap net] ne $net} continue
    set x [expr {([dict get $strap x_min] + [dict get $strap x_max]) / 2}]
    if {abs($x - $bump_x) > $half_square} continue
    for {set y [expr {$bump_y - $half_square}]} {$y <= $bump_y + $half_square + 1e-6} {set y [expr {$y + $step}]} {
      if {$y < [dict get $strap y_min] || $y > [dict get $strap y_max]} continue
      dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
      incr found
    }
  }
  if {!$found} {
    puts stderr "power_sources: bump [dict get $bump name] ($net at $bump_x, $bump_y) has no $net strap under it"
    exit 1
  }
}

set text "\[power\]\n"
foreach net {VDD VSS} {
  append text "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]\n"
}

if {$mode eq "--check"} {
  set stream [open $output_path]
  set committed [read $stream]
  close $stream
  if {$committed ne $text} {
    puts stderr "power_sources: $output_path is not the one that this grid gives; run make power-sources"
    exit 1
  }
  puts "power_sources: $output_path matches the grid"
} else {
  set stream [open $output_path w]
  puts -nonewline $stream $text
  close $stream
  puts "power_sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points written to $output_path"
}
