# Scan flop swap

# ORFS sources this hook inside a procedure, so the block and the counts stay local
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Keep the instances that stay off the chains (the top's synchronizers and divider)
set keep_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set keep_patterns $::env(SCAN_EXCLUDE)
}

# Check that every clock gate takes its test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [[$inst findITerm SE] getNet]
  if {$test_enable eq "NULL" || [$test_enable getName] ne [$scan_enable getName]} {
    utl::error FLW 901 "scan: clock gate [$inst getName] has its SE off scan_en"
  }
  incr gates
}
puts "scan: $gates clock gates take SE from scan_en"

# Swap each DFFHQN for the SDFH of its drive and threshold. dbInst::swapMaster needs equal pins, so the flop is
# destroyed and made again under its own name, with SE on scan_en and SI left for the stitching after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[lsearch -glob -inline $keep_patterns $name] ne "" || [string match ICG* $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive threshold]} {
    utl::error FLW 902 "scan: $name is a $master, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops to SDFH, kept $kept sequential cells off the chains"
