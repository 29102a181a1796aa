# Registers above the channel between the rows
# No register stands in the north row's band: the channels between its macros, the north gap and
# the area east of the row lie furthest from the clock pin, and a tap there joined the channel's
# regions and set the tree's insertion (compact-03). Global placement still puts the registers that
# drive a north-row macro's side pins there, so after global placement each one moves down into
# the channel between the rows, before the scan chains are ordered, and reaches its pins by wire.
# The legalizer takes it from there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_height [expr {([$core yMin] + [$core yMax]) / 2}]
set limit [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $middle_height} {
    set limit [expr {min($limit, [[$inst getBBox] yMin] - [[$inst getHalo] yMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set target [expr {$limit - 2 * $row_height}]
set moved_out 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 >= $limit} {
    $inst setLocation [$box xMin] $target
    incr moved_out
  }
}
utl::info FLW 950 "$moved_out registers moved from the north row's band into the channel below it."
