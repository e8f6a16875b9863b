# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

# Clock source of a flip-flop, traced back through buffers and clock gates
proc clock_root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  error "no clock port found for [$inst getName]"
}

# Net on an instance pin, created when the pin is still open
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flip-flops by clock source
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root_of $inst] $inst
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# SCAN_CHAINS holds one entry per clock source, such as clk_core:0-3, giving
# the scan_in and scan_out bits that its chains use.
set test_mode [[$block findBTerm test_mode] getNet]
set and_gate  [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set core      [$block getCoreArea]

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root bits
  lassign [split $bits -] first last
  set chains [expr {$last - $first + 1}]
  if {![dict exists $domains $root]} {
    error "no scan flip-flops on clock $root"
  }
  set flops [dict get $domains $root]
  dict unset domains $root

  # Serpentine through horizontal bands about as tall as the flip-flop pitch
  set band [expr {max(0.27, sqrt([$core dx] * double([$core dy]) / [llength $flops]) / $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $dbu / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -command {apply {{a b} {
      set d [expr {[lindex $a 0] - [lindex $b 0]}]
      expr {$d ? $d : [lindex $a 1] - [lindex $b 1]}
    }}} $keyed] {
    lappend order [lindex $item 2]
  }

  set length [expr {int(ceil([llength $order] / double($chains)))}]
  # The chain count is fixed by the port list, so a chain over the limit is
  # stitched and reported; the scan check fails on it.
  if {$length > 1000} {
    puts "scan_stitch: warning, chains on $root hold $length flip-flops, over the limit of 1000"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit     [expr {$first + $chain}]
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain never ends on a synchroniser's first stage, whose output would
    # then be sampled by the tester.
    if {[llength $members] > 1 && [string match */stage1* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The chain output is gated by test_mode. The buffer that held the port
    # low goes, and the port gets a net of its own.
    set output [$block findBTerm "scan_out\[$bit\]"]
    set old    [$output getNet]
    $output disconnect
    set port_name "scan_out\[$bit\]"
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    } else {
      set port_name "scan_out_$bit"
    }
    set port_net [odb::dbNet_create $block $port_name]
    $output connect $port_net
    set gate [odb::dbInst_create $block $and_gate "scan_out_gate_$bit"]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $port_net
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan_stitch: chain $bit on $root holds [llength $members] flip-flops"
  }
}

if {[dict size $domains]} {
  error "scan flip-flops left without a chain on [dict keys $domains]"
}
