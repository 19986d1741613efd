# SLVT share of one level's cells

set measure slvt
source scripts/measure/level.tcl

# Count logic cells by threshold flavor
# Taps, fill and decap carry no transistor that switches, and macros (the SRAMs, or the
# engines at the top) are counted at their own level, so none of them enters the share.
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    fail "[$inst getName] is a [$master getName], of no known flavor"
    continue
  }
  dict incr counts $flavor
  incr cells
}
if {$cells == 0} {
  fail "no logic cells in $odb_file"
  finish
}

# Report the shares
foreach {flavor name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavor]
  say [format "%-5s %7d cells  %5.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}
say [format "total %7d cells (taps, fill and macros aside)" $cells]

# Hold SLVT to 32% of the cells
set limit 32.0
set share [expr {100.0 * [dict get $counts SL] / $cells}]
say [format "limit: SLVT at most %.0f%% of the cells" $limit]
if {$share > $limit} {
  fail [format "SLVT share %.1f%%, over %.0f%%" $share $limit]
} else {
  say [format "pass: SLVT share %.1f%%" $share]
}

finish
