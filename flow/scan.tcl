# SCAN SWAP
# OpenROAD's scan_replace fails on ASAP7, so each DFFHQNx1 is rebuilt as the SDFHx1 of its own Vt
# with the same name and nets. SE goes to scan_en; SI stays open until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "no scan_en net in [$block getName]" }
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> tag]} continue
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$tag]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan swap: $swapped flops to SDFHx1"
    return $swapped
}

# CHAINS
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# Follow each chain from its scan_in port through SI and QN, through hardened blocks from their
# scan_in[j] to scan_out[j], through lockup latches and through the buffers that repair adds, to a
# scan_out port. Returns {scan_in_port {flop ...} scan_out_port {block ...}} for each chain.
proc next_scan_stage {net depth} {
    foreach out [$net getBTerms] {
        if {[$out getIoType] eq "OUTPUT" && [string match scan_out* [$out getName]]} { return [list port [$out getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return [list flop $inst QN] }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} { return [list block $inst "scan_out\[$bit\]"] }
        if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} { return [list latch $inst Q] }
    }
    if {$depth >= 64} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[cell_class [[$inst getMaster] getName]] ne "buffer" && ![string match INV* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set found [next_scan_stage [$output getNet] [expr {$depth + 1}]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}

proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        set flops {}
        set blocks {}
        set end ""
        set seen {}
        while {$net ne "NULL"} {
            set found [next_scan_stage $net 0]
            if {![llength $found]} break
            lassign $found kind inst output
            if {$kind eq "port"} { set end $inst; break }
            if {[dict exists $seen [$inst getName]/$output]} { error "scan loop at [$inst getName]" }
            dict set seen [$inst getName]/$output 1
            if {$kind eq "flop"} { lappend flops $inst }
            if {$kind eq "block"} { lappend blocks [$inst getName] }
            set net [[$inst findITerm $output] getNet]
        }
        lappend chains [list [$bterm getName] $flops $end $blocks]
    }
    return $chains
}

# STITCHING
# Flops are cut into one band of equal count for each chain, ordered by height so that chain k
# lies near its scan_in and scan_out pins, and each band is walked west to east in columns that
# alternate in direction.

# SYNCHRONIZERS
# Every cgra_sync first stage goes into its chain directly ahead of its own second stage, so that it
# drives nothing but that stage. Synthesis lists the wrapper's instance paths.
proc sync_stages {} {
    set channel [open $::build_dir/1_synth_sync.txt]
    set paths [split [string trim [read $channel]] \n]
    close $channel
    set flops [scan_flops]

    # First stages by name; synthesis may name a second stage after the wire that it drives, so
    # each second stage is found by its D input instead.
    set firsts {}
    foreach path $paths {
        set found 0
        foreach inst $flops {
            if {[string first $path.stage1 [$inst getName]] == 0} { dict set firsts $inst 0; incr found }
        }
        if {!$found} { error "synchronizer $path has no first-stage flop" }
    }
    set pairs {}
    foreach inst $flops {
        if {[dict exists $firsts $inst]} continue
        set root [driver_root [[$inst findITerm D] getNet] {}]
        if {$root eq "" || ![dict exists $firsts $root]} continue
        dict lappend pairs $inst $root
        dict incr firsts $root
    }
    dict for {first count} $firsts {
        if {$count != 1} { error "synchronizer stage [$first getName] drives $count flops, not one second stage" }
    }
    dict for {second stages} $pairs {
        if {[llength $stages] != 1} { error "flop [$second getName] follows [llength $stages] synchronizer stages" }
    }
    return $pairs
}

proc first_stages {pairs} {
    set firsts {}
    dict for {second stages} $pairs { lappend firsts {*}$stages }
    return $firsts
}

proc insert_first_stages {chain pairs} {
    set result {}
    foreach inst $chain {
        if {[dict exists $pairs $inst]} { lappend result {*}[dict get $pairs $inst] }
        lappend result $inst
    }
    return $result
}

# The register or port behind a net, through buffers and inverters.
proc driver_root {net through} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[cell_class $master] eq "flop"} { return $driver }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master] && [lsearch -glob $through $master] < 0} { return "" }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
        }
    }
    return ""
}

# The clock port behind a register's clock pin, through the tree and clock gates.
proc clock_root {iterm} {
    return [driver_root [$iterm getNet] {ICG*}]
}

proc detach_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old eq "NULL"} return
    $bterm disconnect
    if {[llength [$old getBTerms]]} return
    # Remove the tie or buffer that drove only this port.
    set sinks 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr sinks }
    }
    if {$sinks} return
    foreach driver $drivers {
        if {[cell_class [[$driver getMaster] getName]] in {tie buffer}} {
            set input "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
            if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                odb::dbNet_destroy $input
            }
        }
    }
    odb::dbNet_destroy $old
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set pairs [sync_stages]
    set firsts [first_stages $pairs]
    set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[$bterm getIoType] eq "INPUT" && [string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    set count [llength $inputs]
    set flops {}
    foreach inst [scan_flops] {
        if {$inst in $firsts} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set column [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
    set lengths {}
    for {set k 0} {$k < $count} {incr k} {
        set band [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set ordered {}
        foreach flop $band {
            set strip [expr {[lindex $flop 1] / $column}]
            set height [expr {$strip % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
            lappend ordered [list [lindex $flop 0] $strip $height]
        }
        set chain [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $flop 0 }]
        set chain [insert_first_stages $chain $pairs]

        set index [string range [lindex $inputs $k] [string length scan_in] end]
        set net [port_net [lindex $inputs $k]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $inputs $k]]
            [$block findBTerm [lindex $inputs $k]] connect $net
        }
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }
        set output scan_out$index
        detach_port $output
        [$block findBTerm $output] connect $net
        lappend lengths [llength $chain]
    }
    puts "scan stitch: $count chains of [join $lengths {, }] flops"
    return $lengths
}

# TOP CHAINS
# The RTL runs chain 8r+j from its west pin through chain j of tiles (r,0) to (r,3). The flow puts a
# share of the strip's flops between tile (r,3) and scan_out[8r+j], walked east to west so that the
# chain ends near its pin. The event-clock flops end chain 0 behind a lockup latch that is open
# while clk is low.
proc tile_position {inst} {
    set position {}
    foreach strap {tile_row tile_col} {
        set value 0
        for {set bit 1} {$bit >= 0} {incr bit -1} {
            set net [[$inst findITerm "$strap\[$bit\]"] getNet]
            set level ""
            foreach iterm [$net getITerms] {
                switch -glob -- [[[$iterm getInst] getMaster] getName] {
                    TIEHI* { set level 1 }
                    TIELO* { set level 0 }
                }
            }
            if {$level eq ""} { error "[$inst getName] $strap\[$bit\] is not tied" }
            set value [expr {2 * $value + $level}]
        }
        lappend position $value
    }
    return $position
}

proc serpentine {flops} {
    set column [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set ordered {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {$x / $column}]
        lappend ordered [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
    }
    return [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $flop 0 }]
}

proc chain_through {net insts} {
    set block [ord::get_db_block]
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    return $net
}

proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set pairs [sync_stages]
    set firsts [first_stages $pairs]
    set core_flops {}
    set event_flops {}
    foreach inst [scan_flops] {
        if {$inst in $firsts} continue
        if {[clock_root [$inst findITerm CLK]] eq "port:ev_clk"} { lappend event_flops $inst } else { lappend core_flops $inst }
    }
    set core_flops [lmap flop [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 0] }]] { lindex $flop 0 }]
    set event_flops [insert_first_stages [serpentine $event_flops] $pairs]
    set total [llength $core_flops]
    set lengths {}
    set placed 0
    for {set chain 0} {$chain < 32} {incr chain} {
        set share [lreverse [serpentine [lrange $core_flops [expr {$chain * $total / 32}] [expr {($chain + 1) * $total / 32 - 1}]]]]
        set share [insert_first_stages $share $pairs]
        set port [$block findBTerm "scan_out\[$chain\]"]
        set net [$port getNet]
        if {$net eq "NULL"} { error "scan_out\[$chain\] is not driven by the tiles' chain" }
        $port disconnect
        # The tiles' end of the chain keeps no port's name: a reader of the netlist takes a net named
        # scan_out[N] for the port, and in run r13 the crossing check so read chain 0's clk-domain
        # tile output as the ev_clk port.
        if {[$net getName] eq [$port getName] && ![$net rename "scan_tiles_out_$chain"]} {
            error "chain $chain: net [$net getName] cannot be renamed"
        }
        set net [chain_through $net $share]
        set length [llength $share]
        if {$chain == 0 && [llength $event_flops]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_ev_clk]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [port_net clk]
            set net [odb::dbNet_create $block scan_lockup_ev_clk_q]
            [$latch findITerm Q] connect $net
            # The latch stands at the first event-clock flop; detailed placement legalizes it.
            $latch setLocation {*}[[lindex $event_flops 0] getLocation]
            $latch setPlacementStatus PLACED
            set net [chain_through $net $event_flops]
            incr length [llength $event_flops]
        }
        $port connect $net
        incr placed $length
        lappend lengths $length
    }
    set expected [llength [scan_flops]]
    if {$placed != $expected} { error "scan stitch placed $placed of the top's $expected flops" }
    puts "scan stitch: 32 chains through the tiles, with [join $lengths {, }] of the top's own flops"
}
