# Hold repair on the extracted routes
#
# Hold was repaired on placement and global-route estimates, which give short nets more
# capacitance than extraction finds, so a short path can come out several ps under its margin
# once routed. The routed block is extracted here, and endpoints under the margin get hold cells
# as a small change: the nets of new and moved cells lose their wires and are routed again.

source $::env(REPAIR_TCL)
set block [ord::get_db_block]
set margin $::env(ROUTE_HOLD_MARGIN)

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc placements {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

read_extraction $::env(RESULTS_DIR)/5_2_route_hold.spef
report_repair "detailed route"

if {[worst_slack -min -corner fast] < $margin || [worst_slack -min -corner slow] < $margin} {
  set before [placements $block]
  global_route -start_incremental
  # By default the repair also pads ends that meet the margin narrowly. ROUTE_HOLD_MISSED_ONLY
  # limits it to the ends that miss, so that a small miss stays a small change.
  if {[info exists ::env(ROUTE_HOLD_MISSED_ONLY)] && $::env(ROUTE_HOLD_MISSED_ONLY)} {
    repair_hold $margin -hold_missed_only
  } else {
    repair_hold $margin
  }
  detailed_placement

  # Nets of new, resized and moved cells
  set after [placements $block]
  set touched {}
  dict for {name placement} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $placement} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Hold repair on the routes: [expr {[dict size $after] - [dict size $before]}] cells added,\
    [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt -verbose 1

  read_extraction $::env(RESULTS_DIR)/5_2_route_hold.spef
  report_repair "detailed route after hold repair"
}
