# ----------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# ----------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_master_of $scan_flop_map

set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
  puts "SCAN FAIL: no scan_en port with a net"
  exit 1
}
set scan_enable_net [$scan_enable_term getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_master_of([[$inst getMaster] getName])]} {
    lappend plain_flops $inst
  }
}

# Swap, keeping name, place and nets
foreach inst $plain_flops {
  set name [$inst getName]
  set scan_master [$db findMaster $scan_master_of([[$inst getMaster] getName])]
  if {$scan_master eq "NULL"} {
    puts "SCAN FAIL: no scan twin $scan_master_of([[$inst getMaster] getName]) in the library"
    exit 1
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set scan_term [$scan_inst findITerm [[$iterm getMTerm] getName]]
    if {$scan_term eq "NULL"} {
      puts "SCAN FAIL: $name pin [[$iterm getMTerm] getName] has no twin"
      exit 1
    }
    $scan_term connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
}

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_flop_map]} {
    incr scan_flop_count
  }
}
puts "SCAN swapped [llength $plain_flops] flops, $scan_flop_count scan flops in the design"
if {$scan_flop_count != [llength $plain_flops] || $scan_flop_count == 0} {
  puts "SCAN FAIL: the design held scan flops before the swap, or none at all"
  exit 1
}
