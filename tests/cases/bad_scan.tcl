# Placed database with broken scan chains

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set chain_count 6

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk back from a scan input through buffers to the flop, latch or pad that shifts into it
proc scan_source {iterm} {
  while {1} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* -
      sg13g2_inv_* -
      sg13g2_dlygate* {
        set iterm [$inst findITerm A]
      }
      sg13g2_dllrq_* {
        set iterm [$inst findITerm D]
      }
      default {
        return $inst
      }
    }
  }
}

# Scan input that a flop shifts into, through buffers
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq_* [[$inst getMaster] getName]]) || ($pin eq "c2p" && [string match u_pad_scan_out_* [$inst getName]])} {
      return $iterm
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
      set found [scan_next [output_net $inst]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Pick the first synchronizer first stage by name, and its chain
set first_stage {}
foreach inst [$block getInsts] {
  if {[regexp {(^|[/.])meta(\$|_reg|$)} [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend first_stage [$inst getName]
  }
}
set moved [$block findInst [lindex [lsort $first_stage] 0]]
set source [scan_source [$moved findITerm SCD]]
while {![[$source getMaster] isPad]} {
  set source [scan_source [$source findITerm SCD]]
}
regexp {(\d+)$} [$source getName] -> home
set target [expr {($home + 1) % $chain_count}]
set cut [expr {($home + 2) % $chain_count}]
set crossed [expr {($home + 3) % $chain_count}]
set portless [expr {($home + 4) % $chain_count}]

# Take the first stage out of its chain and put it at the end of another
set before [[$moved findITerm SCD] getNet]
reconnect [scan_next [output_net $moved]] $before
set out_pin [[$block findInst u_pad_scan_out_$target] findITerm c2p]
reconnect [$moved findITerm SCD] [$out_pin getNet]
reconnect $out_pin [output_net $moved]
puts "\[test\] moved [$moved getName] from chain $home to the end of chain $target"

# Open a chain 400 flops before its output
set flop [scan_source [[$block findInst u_pad_scan_out_$cut] findITerm c2p]]
for {set count 1} {$count < 400} {incr count} {
  set flop [scan_source [$flop findITerm SCD]]
}
[$flop findITerm SCD] disconnect
puts "\[test\] opened chain $cut at the scan input of [$flop getName]"

# Cross two chains' outputs, then remove the second one's input port
set first [[$block findInst u_pad_scan_out_$crossed] findITerm c2p]
set second [[$block findInst u_pad_scan_out_$portless] findITerm c2p]
set first_net [$first getNet]
reconnect $first [$second getNet]
reconnect $second $first_net
puts "\[test\] crossed the outputs of chains $crossed and $portless"
odb::dbBTerm_destroy [$block findBTerm "scan_in\[$portless\]"]
puts "\[test\] removed port scan_in\[$portless\]"

write_db $::env(BAD_ODB)
