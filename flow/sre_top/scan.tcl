# top chains: the scan ports above the partitions' own, the last one on pclk and the others on clk

# every DFFHQNx1..3 becomes the SDFH of its size and flavour, but for the registers that shift must never move
proc top_scan_swap {enable_port keep_patterns} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[regexp $pattern $name]} { set keep 1; break }
    }
    if {$keep} { incr kept; continue }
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
  puts "top_scan_swap: $swapped flops swapped, $kept kept out of the chains"
}

# the clock port that reaches a flop, through clock buffers, inverters and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre_of {inst axis} {
  set box [$inst getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

proc sorted_by {axis order insts} {
  set keyed [lmap inst $insts { list [centre_of $inst $axis] [$inst getName] $inst }]
  lmap item [lsort $order -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chains of equal length by location, each a column that runs up its west half and down its east half. A chain
# never ends on a synchronizer's first stage, which is moved one place up the chain.
proc top_scan_stitch {first_port clk_chains first_stage} {
  set block [ord::get_db_block]
  set domains {clk {} pclk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {![dict exists $domains $port]} { error "top_scan_stitch: [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
  }

  set chains {}
  set flops [sorted_by x -increasing [dict get $domains clk]]
  set start 0
  for {set c 0} {$c < $clk_chains} {incr c} {
    set length [expr {[llength $flops] / $clk_chains + ($c < [llength $flops] % $clk_chains ? 1 : 0)}]
    set column [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    lappend chains [concat [sorted_by y -increasing [lrange $column 0 [expr {$half - 1}]]] \
      [sorted_by y -decreasing [lrange $column $half end]]]
  }
  lappend chains [sorted_by y -decreasing [dict get $domains pclk]]

  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    if {[string match $first_stage [[lindex $chain end] getName]] && [llength $chain] > 1} {
      set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    set port [expr {$first_port + $c}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [net_of $inst QN]
    }

    # the RTL ties the scan output low; the tie cell goes once nothing else reads its net
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set readers [llength [lmap iterm [$old getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
      if {$readers == 0} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
      }
    }
    puts "top_scan_stitch: scan_in\[$port\] chain of [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}
