source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final/$design.odb"}]
read_db $database
set block [ord::get_db_block]

# standard cells by threshold voltage, without taps, fill and decap
set counts [dict create LVT 0 RVT 0 SLVT 0]
set unknown {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} continue
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        incr physical
        continue
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_L$} {dict incr counts LVT}
        {_ASAP7_75t_R$} {dict incr counts RVT}
        {_ASAP7_75t_SL$} {dict incr counts SLVT}
        default {lappend unknown [$master getName]}
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

puts [format "%-6s %8s %8s" vt cells share]
dict for {vt count} $counts {
    puts [format "%-6s %8d %7.2f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "%-6s %8d" total $total]
puts "note  $physical taps, fill and decap cells left out"

set failures 0
if {[llength $unknown]} {
    puts "FAIL  [llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]"
    incr failures
}
if {$total == 0} {
    puts "FAIL  no standard cells in $database"
    incr failures
}
set slvt_share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0}]
if {$slvt_share > $slvt_cap_pct} {
    puts "FAIL  SLVT share [format %.2f $slvt_share]% is above the specification's $slvt_cap_pct%"
    incr failures
}
if {$failures} {
    exit 1
}
puts "pass  SLVT share [format %.2f $slvt_share]% is within the specification's $slvt_cap_pct%"
