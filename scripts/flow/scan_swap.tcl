# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive, keeping its name and nets.
# swapMaster refuses masters with other pins, so every flop is built anew.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [[$block findBTerm scan_en] getNet]
}
if { $scan_enable == "NULL" } {
  utl::error FLW 10 "Scan swap finds no net on port scan_en."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavor] } {
    if { [regexp {^DFF} $master_name] } {
      incr kept
    }
    continue
  }

  # Record connections
  set name [$inst getName]
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 11 "Scan swap finds no SDFHx${drive} for $name."
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]

  # Build the scan flop in its place
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan_inst
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced by SDFH, $kept other flops kept"
