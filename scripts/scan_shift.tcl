source flow/setup.tcl
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/final/$design.v"}]
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/checks/scan"}]
set noc_chains [expr {[info exists ::env(NOC_CHAINS)] ? $::env(NOC_CHAINS) : {10 11}}]

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs(SS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![info exists cell_kinds($name)]} {
        set lib_cell [get_lib_cells -quiet */$name]
        if {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
            set cell_kinds($name) scan_flop
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set cell_kinds($name) clock_gate
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            set cell_kinds($name) buffer
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
            set cell_kinds($name) inverter
        } elseif {[string match DFF* $name] || [string match SDF* $name]} {
            set cell_kinds($name) flop
        } else {
            set cell_kinds($name) other
        }
    }
    return $cell_kinds($name)
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Scan inputs and scan-out ports that a net reaches through buffers and inverters, each with the number of
# inversions on the way. Other loads are functional and are left alone.
proc scan_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "scan_flop" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {$kind eq "buffer"} {
                lappend queue [list [output_net $inst] $inversions]
            } elseif {$kind eq "inverter"} {
                lappend queue [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
    global clock_roots
    set start $net
    set path {}
    while {1} {
        if {$net eq "NULL"} {
            set root unconnected
            break
        }
        if {[info exists clock_roots([$net getName])]} {
            set root $clock_roots([$net getName])
            break
        }
        lappend path [$net getName]
        set root ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set root undriven
            break
        }
        switch [cell_kind [$driver getMaster]] {
            buffer - inverter {
                set net [input_net $driver A]
            }
            clock_gate {
                set net [input_net $driver CLK]
            }
            default {
                set root [$driver getName]
                break
            }
        }
    }
    foreach name $path {
        set clock_roots($name) $root
    }
    return $root
}

# chains from the scan-in ports
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_ports $index
    }
}
set scan_ports [lsort -integer $scan_ports]
set chain_count [llength $scan_ports]
if {$chain_count == 0 || [lindex $scan_ports end] != $chain_count - 1} {
    fail "scan_in ports are not numbered 0 to [expr {$chain_count - 1}]: $scan_ports"
}
array set chained {}
set lengths {}
set inversions {}
set clocks {}
puts [format "%-6s %-9s %7s %10s  %s" chain clock flops inversions "first and last flop"]
foreach chain $scan_ports {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set chain_inversions 0
    set chain_clocks {}
    set end ""
    while {1} {
        set successors [scan_successors $net]
        set from [expr {[llength $flops] ? "flop [[lindex $flops end] getName]" : "scan_in\[$chain\]"}]
        if {[llength $successors] != 1} {
            fail "chain $chain: $from feeds [llength $successors] scan inputs or scan outputs, not one"
            break
        }
        lassign [lindex $successors 0] kind object path_inversions
        incr chain_inversions $path_inversions
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[info exists chained([$object getName])]} {
            fail "chain $chain: flop [$object getName] is already on chain $chained([$object getName])"
            break
        }
        set chained([$object getName]) $chain
        lappend flops $object
        dict set chain_clocks [clock_root [input_net $object CLK]] 1
        # each scan flop has only an inverting output
        incr chain_inversions
        set net [input_net $object QN]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end"
    }
    if {![llength $flops]} {
        fail "chain $chain holds no flop"
    }
    set expected_clock [expr {$chain in $noc_chains ? "clk_noc" : "clk_core"}]
    if {[dict keys $chain_clocks] ne [list $expected_clock]} {
        fail "chain $chain is clocked by [dict keys $chain_clocks], not by $expected_clock alone"
    }
    lappend lengths [llength $flops]
    lappend inversions [expr {$chain_inversions % 2}]
    lappend clocks $expected_clock
    puts [format "%-6d %-9s %7d %10d  %s" $chain [join [dict keys $chain_clocks] ,] [llength $flops] $chain_inversions \
        [expr {[llength $flops] ? "[[lindex $flops 0] getName] [[lindex $flops end] getName]" : "-"}]]
}

# full scan: no flop outside the chains
set unchained {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] in {scan_flop flop} && ![info exists chained([$inst getName])]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    fail "[llength $unchained] flops lie on no chain, among them [lrange $unchained 0 4]"
}

if {$failures} {
    puts "scan_shift: $failures failed"
    exit 1
}

# chain table for the shift bench
file mkdir $scan_dir
set include [open $scan_dir/chains.svh w]
puts $include "// written by scripts/scan_shift.tcl from $netlist"
puts $include "localparam int CHAIN_COUNT = $chain_count;"
puts $include "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
foreach {function values} [list chain_length $lengths chain_inverts $inversions chain_on_noc [lmap clock $clocks {expr {$clock eq "clk_noc"}}]] {
    puts $include "function automatic int ${function}(input int chain);"
    puts $include "  case (chain)"
    foreach chain $scan_ports value $values {
        puts $include "    $chain: return $value;"
    }
    puts $include "    default: return 0;"
    puts $include "  endcase"
    puts $include "endfunction"
}
close $include
puts "scan_shift: $chain_count chains traced, [llength [array names chained]] flops, table in $scan_dir/chains.svh"
