# Leakage of one level at one corner, as laid out and with LVT in place of every SLVT cell
#
# Run in the layout tool with LEAKAGE_DB (a final database), LEAKAGE_LIBS (one corner's Liberty
# files) and LEAKAGE_CORNER (its name) set. The swap is made in memory only, so the database on disk is left as it was. A corner whose
# libraries cannot all be read, or a cell left without Liberty, stops the script with a MISS,
# since its leakage would silently count as zero.

proc miss {text} {
  puts "MISS  $text"
  exit 1
}

foreach name {LEAKAGE_DB LEAKAGE_LIBS LEAKAGE_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    miss "$name is not set"
  }
}
set corner $::env(LEAKAGE_CORNER)

# Libraries and database
foreach lib $::env(LEAKAGE_LIBS) {
  if {![file readable $lib]} {
    miss "library $lib is missing"
  }
  read_liberty $lib
}
if {![file readable $::env(LEAKAGE_DB)]} {
  miss "database $::env(LEAKAGE_DB) is missing"
}
read_db $::env(LEAKAGE_DB)
set block [ord::get_db_block]
set level [$block getName]

# Cells with a Liberty view: all but taps, fill and other physical-only cells
proc logic_insts {block} {
  set insts {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match {CORE_[WSA]*} $type] && ![string match ENDCAP* $type]} {
      lappend insts $inst
    }
  }
  return $insts
}

set slvt_insts {}
set cells 0
foreach inst [logic_insts $block] {
  set master [$inst getMaster]
  if {[get_lib_cells -quiet [$master getName]] eq ""} {
    miss "$corner: [$inst getName] ([$master getName]) has no Liberty cell"
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    lappend slvt_insts $inst
  }
}
puts [format "info  %s %s: %d cells with Liberty, %d of them SLVT" $level $corner $cells [llength $slvt_insts]]

# Leakage in uW: standard cells (sequential, combinational, clock) and macros
# These libraries give leakage by input state, and no workload is read here, so the states are
# weighted by the default activity. Both sides of the swap are weighted alike.
proc leakage {} {
  set power [sta::design_power [sta::cmd_scene]]
  set cells [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
  set macros [lindex $power 18]
  return [list [expr {1e6 * $cells}] [expr {1e6 * $macros}]]
}

lassign [leakage] slvt_cells_uw slvt_macros_uw
puts [format "info  as laid out:    %10.3f uW in standard cells, %10.3f uW in macros" $slvt_cells_uw $slvt_macros_uw]
if {$slvt_cells_uw <= 0.0} {
  miss "$corner: the standard cells report no leakage"
}

# LVT twins
foreach inst $slvt_insts {
  set name [$inst getName]
  set twin [regsub {_SL$} [[$inst getMaster] getName] {_L}]
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet $twin] eq ""} {
    miss "$corner: $name has no LVT twin $twin"
  }
  replace_cell [sta::find_instance $name] $twin
}
foreach inst [logic_insts $block] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    miss "$corner: [$inst getName] is still SLVT after the swap"
  }
}

lassign [leakage] lvt_cells_uw lvt_macros_uw
puts [format "info  SLVT as LVT:    %10.3f uW in standard cells, %10.3f uW in macros" $lvt_cells_uw $lvt_macros_uw]

set cost [expr {$slvt_cells_uw - $lvt_cells_uw}]
if {[llength $slvt_insts] == 0} {
  puts [format "ok    %s %s: no SLVT cell, SLVT costs %.3f uW" $level $corner $cost]
} else {
  puts [format "ok    %s %s: %d SLVT cells cost %.3f uW of leakage, %.1f%% of the standard cells' %.3f uW" \
    $level $corner [llength $slvt_insts] $cost [expr {100.0 * $cost / $slvt_cells_uw}] $slvt_cells_uw]
}
