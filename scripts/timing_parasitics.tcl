# parasitics, read before the SDC so that its arrival queries see them, and again after it, because those queries
# keep each net's reduced model and a later set_load would not reach it
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
proc read_parasitics {file} {
  set header [open $file]
  set divider /
  while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $header
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}
set extracted ""
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop "cannot read $spef"
  }
  set parasitics "from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  set spef $extracted
  set parasitics "extracted from the routing"
} else {
  source $platform/setRC.tcl
  set parasitics "estimated from placement"
}
proc load_parasitics {} {
  if {$::spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_parasitics $::spef
  }
}
load_parasitics
