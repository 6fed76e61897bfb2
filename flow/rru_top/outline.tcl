# Top outline from the bank's abstract: four banks a row, two rows around the spine

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bank [$db findMaster rru_bank]
if {$bank eq "NULL"} {
  error "outline: no LEF for rru_bank is loaded (ADDITIONAL_LEFS)"
}
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Die
# East-west: four banks, three channels and an edge on each side. North-south: two banks, the
# spine and an edge on each side. The die is rounded up to whole sites and rows.
set width [expr {4 * $bank_width + 3 * $::env(BANK_CHANNEL) + 2 * $::env(DIE_EDGE_X)}]
set height [expr {2 * $bank_height + $::env(SPINE_HEIGHT) + 2 * $::env(DIE_EDGE_Y)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]

# Core
# Rows fill the die, channels and edges included, except one row at the south and north edges.
# A rail on the die edge itself would lose its vias and float.
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $width [expr {$height - $row_height}]]

puts [format "Outline: bank %.3f x %.3f um, die %.3f x %.3f um (ratio %.2f)" \
  $bank_width $bank_height $width $height [expr {$width / $height}]]
