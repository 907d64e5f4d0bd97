proc block_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [block_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# every DFFHQNx1..3 becomes the SDFH of its size and flavour; both have QN only, so no logic changes
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [$block findBTerm $enable_port]
  set enable_net [$enable getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [block_net $enable_port]
    $enable connect $enable_net
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped to scan flops"
  return $swapped
}

# chains are counted by their input ports, so the RTL's scan port width sets them
proc scan_chain_count {in_prefix} {
  set count 0
  while {[[ord::get_db_block] findBTerm "$in_prefix\[$count\]"] ne "NULL"} { incr count }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc by_axis {axis order flops} {
  set keyed [lmap inst $flops { list [centre $inst $axis] [$inst getName] $inst }]
  return [lmap item [lsort $order -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
}

# chains of equal length, each a column of the placement that runs up its west half and down its east half,
# so that both ends lie at the inner edge; no chain ends on a synchronizer's first stage
proc scan_stitch {count in_prefix out_prefix first_stage} {
  set block [ord::get_db_block]
  set flops [by_axis x -increasing [scan_flops]]
  set total [llength $flops]
  set start 0
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set length [expr {$total / $count + ($c < $total % $count ? 1 : 0)}]
    set column [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set chain [concat [by_axis y -increasing [lrange $column 0 [expr {$half - 1}]]] \
                      [by_axis y -decreasing [lrange $column $half end]]]
    for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
      if {![string match $first_stage [[lindex $chain $last] getName]]} break
    }
    if {$last != $length - 1} {
      set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
    }
    lappend chains $chain
  }

  for {set c 0} {$c < $count} {incr c} {
    set chain [lindex $chains $c]
    set scan_in [$block findBTerm "$in_prefix\[$c\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [block_net "$in_prefix\[$c\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # the RTL ties the scan outputs low: the tie cell goes once nothing else reads it
    set scan_out [$block findBTerm "$out_prefix\[$c\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set readers 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr readers }
      }
      if {$readers == 0} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
      }
    }
    puts "scan_stitch: chain $c has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
  return $chains
}
