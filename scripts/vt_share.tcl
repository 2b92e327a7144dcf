# SLVT share of the standard cells, from the master name suffix. Macros, taps, fill and decap are not counted.
set limit 32.0
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {[catch {read_db $database} message]} {
  puts "vt share: FAIL (cannot read the database '$database': $message)"
  exit 1
}

set flavours {L LVT SL SLVT R RVT SRAM SRAM}
set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] && [dict exists $flavours $suffix]} {
    dict incr counts [dict get $flavours $suffix]
  } else {
    lappend unknown $name
  }
}

set total [tcl::mathop::+ {*}[dict values $counts] [llength $unknown]]
dict for {flavour count} $counts {
  puts [format "%-5s %6d cells %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
if {[llength $unknown]} {
  puts "other [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
}

set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
if {$total == 0 || [llength $unknown] || $share > $limit} {
  puts [format "vt share: FAIL (SLVT %.1f%% of %d cells, limit %.0f%%)" $share $total $limit]
  exit 1
}
puts [format "vt share: PASS (SLVT %.1f%% of %d cells, limit %.0f%%)" $share $total $limit]
