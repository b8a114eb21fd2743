# Replaces plain flops by their scan twins, keeping instance names, nets and Vt. SE goes to the scan
# enable net and SI to the flop's own output until the chains are stitched by location after placement.
# Masters differ in pins, so each flop is rebuilt rather than swapped in place.
proc swap_scan_flops {pairs enable_port exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([^_]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base flavor]} {
      continue
    }
    if {![dict exists $pairs $base]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set scan_master [$db findMaster [dict get $pairs $base]_$flavor]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      error "no scan twin for $master_name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
      [$flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
  }
  return $swapped
}

proc scan_flop_share {} {
  set scan 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {[string match ICG* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      continue
    }
    incr flops
    if {[string match SDF* $name]} {
      incr scan
    }
  }
  return [list $scan $flops]
}
