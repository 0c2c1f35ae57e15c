# ==========================================================================
# scan_swap.tcl   Plain flops replaced by their scan twins
# ==========================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 930 "The design has no connected scan_en port."
}
set scan_enable [$scan_enable_port getNet]

# ==========================================================================
# Swap
# ==========================================================================

# The kit's DFFHQN and SDFH differ in pin count, so swapMaster refuses them.
# Each flop is rebuilt under its own name with its D, CLK and QN nets, and
# SE goes to scan_en. SI stays open until the chains are stitched after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${size}_$suffix"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "No scan twin for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# ==========================================================================
# Check
# ==========================================================================

# No sequential cell may stay out of the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 932 "[$inst getName] ($master_name) has no scan twin and would stay out of the chains."
  }
}

utl::info FLW 933 "Swapped $swapped flops for scan flops."
