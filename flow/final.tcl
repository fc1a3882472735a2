source flow/common.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires above them.
# The placer fills each gap with the threshold flavour of its neighbours, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
puts "final: $fillers fillers"

# NET NAMES
# The clock tree's own buffers share their names with their output nets, which Verilog does not allow in one
# module, so such a net takes a suffix before the netlist is written. So does an internal net that kept a port
# bit's name after repair buffered the port: written as axi_wstrb[12], it would join the port in the netlist.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  set port_clash [expr {$port ne "NULL" && [$port getNet] ne $net}]
  if {[$block findInst $name] eq "NULL" && !$port_clash} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    error "final: cannot rename net $name, $new_name exists"
  }
  $net rename $new_name
  incr renamed
}
puts "final: $renamed nets renamed apart from their instances"

# SUPPLIES
global_connect
require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $out_dir/grid_$net.rpt
}

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "final: written $out_dir/$top.odb and $top.def"
