# Scan insertion on the database

# Masters of the plain flops and their scan twins
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Flops that read another flop of the same synchronizer are its later stages
proc synchronizer_first_stages {block paths} {
    set first {}
    foreach path $paths {
        set members {}
        foreach inst [$block getInsts] {
            if {[string first "$path." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
                lappend members $inst
            }
        }
        foreach inst $members {
            set reached 0
            set frontier [list [[$inst findITerm D] getNet]]
            for {set level 0} {$level < 4 && !$reached} {incr level} {
                set next {}
                foreach net $frontier {
                    if {$net eq "NULL"} continue
                    foreach iterm [$net getITerms] {
                        if {![$iterm isOutputSignal]} continue
                        set driver [$iterm getInst]
                        if {$driver in $members && $driver ne $inst} {
                            set reached 1
                        } elseif {![[$driver getMaster] isSequential]} {
                            foreach input [$driver getITerms] {
                                if {[$input isInputSignal]} {
                                    lappend next [$input getNet]
                                }
                            }
                        }
                    }
                }
                set frontier $next
            }
            if {!$reached} {
                lappend first [$inst getName]
            }
        }
    }
    return $first
}

# Replace each plain flop by its scan twin, with the scan enable on SE
proc swap_scan_flops {synchronizers} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set skipped [synchronizer_first_stages $block $synchronizers]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [$inst getName] in $skipped} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops, left [llength $skipped] synchronizer first stages plain"
    return $skipped
}

# Hold each clock gate open in shift. Synthesis ties the test enable of the
# gates that it infers low, which would stop the clock of their flops in shift.
proc connect_gate_test_enables {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set connected 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        set net [$test getNet]
        if {$net eq $enable} continue
        set tied 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} continue
        $test disconnect
        $test connect $enable
        incr connected
    }
    puts "scan: connected the test enable of $connected clock gates to scan_en"
}

# Clock domain of each net on the clock paths, through clock gates and buffers
proc clock_domains {block clocks} {
    set domain {}
    set frontier {}
    foreach clock $clocks {
        set net [[$block findBTerm $clock] getNet]
        dict set domain [$net getName] $clock
        lappend frontier $net
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set clock [dict get $domain [$net getName]]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(ICG|BUF|CKINV|INV)} $master]} continue
                if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set out [$output getNet]
                        if {![dict exists $domain [$out getName]]} {
                            dict set domain [$out getName] $clock
                            lappend next $out
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $domain
}

# Order flops along serpentine strips, west to east and back, so that each chain starts and ends at the west edge
proc serpentine {flops strips} {
    set by_y [lsort -real -index 2 $flops]
    set per_strip [expr {int(ceil(double([llength $by_y]) / $strips))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $by_y [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {$strip % 2} {
            set part [lsort -real -decreasing -index 1 $part]
        } else {
            set part [lsort -real -index 1 $part]
        }
        lappend order {*}$part
    }
    return $order
}

# Connect the scan flops of each chain by location and tie the chain ends to the scan ports
proc stitch_scan_chains {core_chains apb_chain} {
    set block [ord::get_db_block]
    set domain [clock_domains $block {clk pclk}]
    set groups [dict create clk {} pclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![dict exists $domain [$clock_net getName]]} {
            error "scan: [$inst getName] has no clock from a clock port"
        }
        lassign [$inst getLocation] x y
        dict lappend groups [dict get $domain [$clock_net getName]] [list $inst $x $y]
    }

    # Split the core flops into bands of equal count from south to north
    set chains {}
    set core [lsort -real -index 2 [dict get $groups clk]]
    set per_chain [expr {int(ceil(double([llength $core]) / [llength $core_chains]))}]
    for {set chain 0} {$chain < [llength $core_chains]} {incr chain} {
        set band [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        lappend chains [lindex $core_chains $chain] [serpentine $band 8]
    }
    lappend chains $apb_chain [serpentine [dict get $groups pclk] 2]

    foreach {index flops} $chains {
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $flops {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # Drive the scan output from the last flop, dropping the constant that stood there
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $port connect $previous
        puts "scan: chain $index has [llength $flops] flops"
    }
}
