# ======================================================================
# scan_swap.tcl
# Flip-flops to their scan twins on the shift enable
# ======================================================================

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH share QN, so each flip-flop keeps its name, drive and
# threshold. SI stays open until the chains are stitched by location.
set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFLQN|DFFASRHQN|ASYNC_DFFH)} $master]} {
    lappend left [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "Scan swap: $swapped flip-flops to SDFH"
if {[llength $left]} {
  puts "Scan swap: [llength $left] flip-flops without a scan twin stay off the chains"
}
