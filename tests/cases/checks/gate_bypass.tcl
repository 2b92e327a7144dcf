# the engine gate bypassed, its loads moved to the clock at its input, on a copy of a database
read_db $::env(CASE_IN)
set block [ord::get_db_block]

set gate NULL
foreach inst [$block getInsts] {
  if {[string match *u_gate_engine* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  puts "no engine gate"
  exit 1
}

set clock [[$gate findITerm CLK] getNet]
set gated [[$gate findITerm GCLK] getNet]
foreach iterm [$gated getITerms] {
  if {$iterm ne [$gate findITerm GCLK]} {
    $iterm disconnect
    $iterm connect $clock
  }
}

write_db $::env(CASE_OUT)
