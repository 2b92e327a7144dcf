# LVT cells swapped for their SLVT twins, four in ten of the cells, on a copy of a database
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr total
  }
  if {[$master getType] eq "CORE" && [regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
    lappend cells [list $inst $stem]
  }
}

set wanted [expr {int(0.4 * $total)}]
set swapped 0
foreach entry $cells {
  lassign $entry inst stem
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
  if {$swapped >= $wanted} {
    break
  }
}
puts "swapped $swapped cells to SLVT"
if {$swapped < $wanted} {
  exit 1
}

write_db $::env(CASE_OUT)
