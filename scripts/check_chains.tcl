# The chain check of the floorplan script, which sources it; run alone it reads CHECK_ODB, as on the
# tree and final stages, where the chains are stitched again.
if {![info exists failures]} {
  source [file join [file dirname [info script]] .. flow lib common.tcl]
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set failures {}
  set checked 0
  proc fail {item detail} {
    lappend ::failures "$item: $detail"
  }
  set alone 1
}

# scan chains from each scan_in to its scan_out, through buffers only
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $term eq "SI"} {
        lappend found [list flop $inst [$inst getName]]
      } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master] && $term eq "D" && [[$inst findITerm Q] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Q] getNet]
      } elseif {$master in $::partitions && [regexp {^scan_in\[(\d+)\]$} $term -> index]} {
        set through [[$inst findITerm "scan_out\[$index\]"] getNet]
        if {$through ne "NULL"} {
          lappend nets $through
        }
      }
    }
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port $port [$port getName]]
      }
    }
  }
  return $found
}

# a copy with chain 0's first flop fed from chain 1's input, which must fail
if {[info exists alone] && [info exists ::env(BREAK)]} {
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  set next [scan_loads $net]
  set first [expr {[llength $next] == 1 && [lindex $next 0 0] eq "flop" ? [lindex $next 0 1] : ""}]
  if {$first eq ""} {
    puts "FAIL check_chains $block_name: the broken copy found no flop on chain 0"
    exit 1
  }
  set si [$first findITerm SI]
  $si disconnect
  $si connect [[$block findBTerm "scan_in\[1\]"] getNet]
  puts "broken copy: [$first getName] fed from scan_in\[1\]"
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail scan "[$inst getName] is not a scan flop"
  }
  if {[string match SDFH* $master]} {
    incr flops
  }
}
set visited {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last "its input"
  set length 0
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $next] != 1} {
      fail scan "chain $chain has [llength $next] successors after $last"
      break
    }
    lassign [lindex $next 0] kind object name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail scan "chain $chain ends at $name"
      }
      if {[string match $sync_first_stage $last]} {
        fail scan "chain $chain ends on the synchronizer stage $last"
      }
      break
    }
    if {[dict exists $visited $name]} {
      fail scan "$name is on two chains or a loop"
      break
    }
    dict set visited $name $chain
    set last $name
    incr length
    set net [[$object findITerm QN] getNet]
  }
  puts "check: chain $chain holds $length flops"
}
if {[dict size $visited] != $flops} {
  fail scan "[dict size $visited] of $flops scan flops are on chains"
}
incr checked

if {[info exists alone]} {
  foreach failure $failures {
    puts "FAIL check_chains $block_name: $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "PASS check_chains $block_name: [dict size $visited] flops in $scan_chains chains on [file tail $::env(CHECK_ODB)]"
}
