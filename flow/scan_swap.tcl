# Each DFFHQNx* becomes the SDFHx* of its drive with the same D, CLK and QN. SE goes to scan_en at once, and SI
# stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$master getName]"
  }
  # swapMaster refuses masters with other pins, so the instance is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  error "scan: registers without a scan twin: [lrange $left 0 9]"
}
puts "scan: $swapped registers swapped to scan flops"
