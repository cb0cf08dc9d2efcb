# Scan stitching of the top, with a port buffer behind each scan_out gate
#
# The chains are stitched by the common script (flow/common/scan_stitch.tcl). With SCAN_OUT_GATED it ends each
# chain on an AND2 of the last flop and scan_en, whose output is the scan_out port's net. Run 021's sign-off failed
# electrical/port_buffers on scan_out[11]: its gate drove the port directly, with no buffer between (scan_out[10]
# had one only because design repair had split its long net). Each gate here gets a buffer of its own, which then
# drives the port; design repair sizes it after this hook.

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach gate [$block getInsts] {
  if {![regexp {^scan_out_gate_([0-9]+)$} [$gate getName] -> chain]} continue
  set port_net [[$gate findITerm Y] getNet]
  if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1} {
    utl::error FLW 957 "scan: [$gate getName] does not drive exactly one port"
  }
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] disconnect
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "scan: [$gate getName] drives scan_out_buffer_$chain, which drives [[lindex [$port_net getBTerms] 0] getName]"
}
if {[info exists ::env(SCAN_OUT_GATED)] && $::env(SCAN_OUT_GATED) && $port_buffers == 0} {
  utl::error FLW 958 "scan: SCAN_OUT_GATED is set but no scan_out gate was found"
}
