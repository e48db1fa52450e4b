# Database objects in a fixed order
#
# A plain lsort of database objects orders them by their handles' text, which
# holds a memory address, so the order changed from one build to the next,
# and with it the top's register groups and its placement. by_name gives
# each object once, in the order of its name.

proc by_name {objects} {
  return [lmap pair [lsort -unique -index 0 [lmap object $objects {list [$object getName] $object}]] {lindex $pair 1}]
}
