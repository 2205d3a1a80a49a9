# ============================================================================
# clock_trunk.tcl
# Balanced core_clk trunk to the partitions
# ============================================================================

# Sourced by clock_tree.tcl at a level that holds hardened blocks. The
# blocks' clock pins come off the net before the tree builder runs, and the
# trunk is built once the tree of the level's own registers stands.

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc trunk_centre {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_buffer {name x y input_net} {
    global trunk_master trunk_count
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] $name]
    set net  [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr trunk_count
    return $net
}

# Buffers along the straight or L-shaped path from (x0, y0) to (x1, y1),
# vertical leg first, at most step apart. The last one sits at the end.
proc trunk_path {name x0 y0 x1 y1 input_net} {
    global trunk_step dbu
    set vertical   [expr {abs($y1 - $y0)}]
    set horizontal [expr {abs($x1 - $x0)}]
    set length     [expr {$vertical + $horizontal}]
    set stages     [expr {max(1, int(ceil($length / ($trunk_step * $dbu))))}]
    set net $input_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        if {$along <= $vertical} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
            set y $y1
        }
        set net [trunk_buffer ${name}_$stage $x $y $net]
    }
    return $net
}

# Slow-corner clock arrival at each pin (ps), from one timing update
proc trunk_arrivals {pins} {
    set times {}
    sta::worst_slack_cmd max
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set time ""
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
            if {[dict exists $corners slow]} { set time [expr {[dict get $corners slow] * 1e12}] }
        }
        if {$time eq ""} { error "clock_trunk: no clock arrival at [get_full_name $pin]" }
        lappend times $time
    }
    return $times
}

proc trunk_mean_arrival {pins} {
    set times [trunk_arrivals $pins]
    if {![llength $times]} { error "clock_trunk: no clock arrival at [llength $pins] pins" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Earliest and latest clock tree paths inside a block, from its slow timing
# view (ps)
proc trunk_block_latencies {master_name clock_pin} {
    set views [lsearch -all -inline $::env(MACRO_LIBS_SLOW) */${master_name}_slow.lib]
    if {[llength $views] != 1} { error "clock_trunk: no single slow timing view of $master_name" }
    set file [open [lindex $views 0]]
    set text [read $file]
    close $file
    if {![regexp {pin\s*\(\s*"?} $text]} { error "clock_trunk: cannot read the view of $master_name" }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "clock_trunk: no time unit in the view" }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set times {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
        if {![regexp $pattern $text -> time]} {
            error "clock_trunk: the view of $master_name has no $side clock tree path"
        }
        lappend times [expr {$time * $scale}]
    }
    return $times
}

# Mean insertion delay inside a block (ps)
proc trunk_block_latency {master_name clock_pin} {
    lassign [trunk_block_latencies $master_name $clock_pin] early late
    return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Blocks off the net
# ----------------------------------------------------------------------------

proc trunk_take_off_blocks {} {
    global trunk_blocks block_master block_clock_pin

    set trunk_blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        set pin [$inst findITerm $block_clock_pin]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "clock_trunk: [$inst getName] has no clock" }
        lappend trunk_blocks $inst
        $pin disconnect
    }
    set trunk_blocks [lsort -command {apply {{a b} {expr {[lindex [[$a getBBox] xMin]] - [lindex [[$b getBBox] xMin]]}}}} $trunk_blocks]
    puts "clock_trunk: [llength $trunk_blocks] block clock pins taken off"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From a root buffer at the clock pin the trunk drops to a line a little
# above the blocks' north edge and runs west to the middle of the row. It
# then splits into two equal halves and each half into two equal leaves, so
# every block clock pin sees the same number of stages and the same wire.
# The level's own tree hangs from the middle node behind a delay chain,
# whose length sets the mean arrival of the level's registers to that of
# the blocks' registers.

proc trunk_build {clock_port} {
    global trunk_blocks block_clock_pin trunk_offset trunk_master trunk_delay_master trunk_count dbu
    set block [ord::get_db_block]
    set trunk_count 0

    set port [$block findBTerm $clock_port]
    set port_net [$port getNet]

    # The tree builder's net repair buffers the long wire from the corner pin
    # to its root. Those buffers would sit behind the trunk, so they go.
    set wires {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match wire* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend wires [$inst getName]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    puts "clock_trunk: [llength $wires] wire buffers taken off $clock_port"
    if {[llength $wires]} {
        remove_buffers {*}$wires
    }
    set port_net [$port getNet]

    set tree_loads {}
    foreach iterm [$port_net getITerms] {
        lappend tree_loads $iterm
        $iterm disconnect
    }
    if {![llength $tree_loads]} { error "clock_trunk: $clock_port drives no tree" }

    # block pins, west to east
    set pins {}
    foreach inst $trunk_blocks {
        set iterm [$inst findITerm $block_clock_pin]
        lassign [trunk_centre $iterm] x y
        lappend pins [list $x $y $iterm]
    }
    if {[llength $pins] != 4} { error "clock_trunk: four blocks expected, found [llength $pins]" }
    set line_y [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]] + int($trunk_offset * $dbu)}]
    set left_x  [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
    set right_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]
    set middle_x [expr {($left_x + $right_x) / 2}]

    # root and run to the middle
    lassign [trunk_centre $port] px py
    set root_y [expr {$py - int(2.0 * $dbu)}]
    set net [trunk_buffer clock_trunk_root $px $root_y $port_net]
    set middle [trunk_path clock_trunk_run $px $root_y $middle_x $line_y $net]

    # halves and leaves
    set leaf_nets {}
    foreach {side half_x first second} [list west $left_x 0 1 east $right_x 2 3] {
        set half [trunk_path clock_trunk_$side $middle_x $line_y $half_x $line_y $middle]
        foreach index [list $first $second] {
            lassign [lindex $pins $index] x y iterm
            set leaf [trunk_path clock_trunk_leaf$index $half_x $line_y $x $line_y $half]
            $iterm connect $leaf
            lappend leaf_nets $leaf
        }
    }
    estimate_parasitics -placement

    # own registers behind the delay chain
    set block_pins [lmap pin $pins {sta::find_pin [[[lindex $pin 2] getInst] getName]/$block_clock_pin}]
    set block_arrival [expr {[trunk_mean_arrival $block_pins] + [trunk_block_latency $::block_master $block_clock_pin]}]

    set chain_tail [odb::dbNet_create $block clock_trunk_chain_tail]
    $chain_tail setSigType CLOCK
    foreach iterm $tree_loads {
        $iterm connect $chain_tail
    }
    set tail_driver [trunk_delay_stage $chain_tail $middle_x $line_y 0]
    [$tail_driver findITerm A] connect $middle
    estimate_parasitics -placement

    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_port] {
        if {[string match *_ASAP7_75t_* [get_name [[$pin instance] cell]]]} { lappend registers $pin }
    }
    set own_arrival [trunk_mean_arrival $registers]
    puts [format "clock_trunk: blocks' registers at %.0f ps, own registers at %.0f ps without delay" $block_arrival $own_arrival]

    # add stages while the gap exceeds half a stage, about 15 ps at first
    set stages 1
    set step 15.0
    while {$stages < 40 && $block_arrival - $own_arrival > $step / 2} {
        set input [[$tail_driver findITerm A] getNet]
        [$tail_driver findITerm A] disconnect
        set net [odb::dbNet_create $block clock_trunk_chain_$stages]
        $net setSigType CLOCK
        [$tail_driver findITerm A] connect $net
        set stage [trunk_delay_stage $net $middle_x $line_y $stages]
        [$stage findITerm A] connect $input
        set tail_driver $stage
        incr stages
        estimate_parasitics -placement
        set before $own_arrival
        set own_arrival [trunk_mean_arrival $registers]
        set step [expr {$own_arrival - $before}]
        if {$step <= 0} { error "clock_trunk: a delay stage added no delay" }
    }
    puts [format "clock_trunk: %d trunk buffers, %d delay stages, own registers at %.0f ps against %.0f" \
        $trunk_count $stages $own_arrival $block_arrival]
    foreach pin $block_pins {
        puts [format "clock_trunk: %s at %.0f ps" [get_full_name $pin] [trunk_mean_arrival [list $pin]]]
    }
    return [concat [list $port_net $middle $chain_tail] $leaf_nets]
}

# One delay buffer beside the middle node, driving net. The last one drives
# the wire to the own tree's root and has the trunk's size.
proc trunk_delay_stage {net x y index} {
    global trunk_master trunk_delay_master dbu
    set block  [ord::get_db_block]
    set master [expr {$index == 0 ? $trunk_master : $trunk_delay_master}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_trunk_delay_$index]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x + $index * 1.0 * $dbu)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Balance on routed wires
# ----------------------------------------------------------------------------
# The trunk and the delay chain are sized on estimated wires, and the routed
# trunk is slower. On the extracted wires of the routed level, early block
# pins get delay stages, clock buffers whose registers would pass the
# blocks' latest once moved to their mean are upsized, the chain gets stages
# toward the blocks' mean while its registers stay within the blocks'
# latest, and own register
# groups well ahead of the blocks' latest get stages of their own. Nothing
# is done to the latest arrival, so insertion delay does not grow. Every
# edit is worked out from one timing of the extracted wires, because an
# edited net loses its parasitics and would read early. A second ECO round
# on extracted wires again takes up what remains.

proc trunk_block_pins {} {
    global block_master block_clock_pin
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        lappend pins [sta::find_pin [$inst getName]/$block_clock_pin]
    }
    if {[llength $pins] != 4} { error "clock_trunk: four block clock pins expected, found [llength $pins]" }
    return $pins
}

proc trunk_own_registers {clock_port} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_port] {
        if {[string match *_ASAP7_75t_* [get_name [[$pin instance] cell]]]} { lappend registers $pin }
    }
    return $registers
}

# Delay stages in series ahead of the given loads, at the first of them.
# They are built in the database, because the resizer's insert_buffer
# crashes on one load here (dpl::Opendp::pointOffMacro).
proc trunk_pad_stages {name count loads} {
    global trunk_pad_master
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $trunk_pad_master]
    set first  [sta::sta_to_db_pin [lindex $loads 0]]
    set box    [$first getBBox]
    set iterms [lmap load $loads {sta::sta_to_db_pin $load}]
    for {set index 0} {$index < $count} {incr index} {
        set net [[lindex $iterms 0] getNet]
        set inst [odb::dbInst_create $block $master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_clock]
        $output setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        set iterms [list [$inst findITerm A]]
    }
}

proc trunk_report {clock_port label} {
    global block_master block_clock_pin
    set pins [trunk_arrivals [trunk_block_pins]]
    foreach pin [trunk_block_pins] time $pins {
        puts [format "clock_trunk: %s %s at %.1f ps" $label [get_full_name $pin] $time]
    }
    set times [trunk_arrivals [trunk_own_registers $clock_port]]
    lassign [trunk_block_latencies $block_master $block_clock_pin] early late
    puts [format "clock_trunk: %s own registers %.1f to %.1f ps, mean %.1f; blocks' registers %.1f to %.1f ps" $label \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {[tcl::mathfunc::min {*}$pins] + $early}] [expr {[tcl::mathfunc::max {*}$pins] + $late}]]
}

proc trunk_balance {clock_port stage} {
    global block_master block_clock_pin trunk_pad_delay trunk_skew_goal trunk_upsize
    trunk_report $clock_port "$stage, before balance:"

    # one timing of the block pins
    lassign [trunk_block_latencies $block_master $block_clock_pin] early late
    set pins      [trunk_block_pins]
    set pin_times [trunk_arrivals $pins]
    set pin_latest   [tcl::mathfunc::max {*}$pin_times]
    set block_latest [expr {$pin_latest + $late}]
    set block_mean   [expr {$pin_latest + ($early + $late) / 2.0}]

    # The chain should move the own registers' mean to the blocks' mean.
    # Registers that would then come after the blocks' latest get a stronger
    # driver, one size a round. A new size keeps its net and its
    # parasitics, so the registers are timed again after each round.
    set registers [trunk_own_registers $clock_port]
    set upsized {}
    for {set round 0} {$round < 2} {incr round} {
        set times [trunk_arrivals $registers]
        set shift [expr {max(0.0, $block_mean - [tcl::mathop::+ {*}$times] / [llength $times])}]
        set drivers {}
        foreach pin $registers time $times {
            if {$time + $shift <= $block_latest} continue
            set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $trunk_upsize $master]} continue
            dict set drivers [$inst getName] [list $inst [dict get $trunk_upsize $master]]
        }
        if {![dict size $drivers]} break
        dict for {name change} $drivers {
            lassign $change inst next
            $inst swapMaster [[ord::get_db] findMaster $next]
            dict set upsized $name 1
        }
    }
    set times      [trunk_arrivals $registers]
    set own_mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set own_latest [tcl::mathfunc::max {*}$times]

    # The edits below change nets, whose parasitics are then lost, so they
    # all follow from the timing above.

    # block pins up to the latest of them
    set padded 0
    foreach pin $pins time $pin_times {
        set count [expr {int(round(($pin_latest - $time) / $trunk_pad_delay))}]
        if {$count < 1} continue
        trunk_pad_stages clock_trunk_pad_[string map {/ _} [get_full_name $pin]]_$stage $count [list $pin]
        incr padded $count
    }

    # chain stages toward the blocks' mean, within the blocks' latest
    set room  [expr {min($block_latest - $own_latest, $block_mean - $own_mean + $trunk_pad_delay / 2.0)}]
    set chain [expr {max(0, int(floor($room / $trunk_pad_delay)))}]
    if {$chain > 0} {
        trunk_pad_stages clock_trunk_delay_$stage $chain [list [sta::find_pin clock_trunk_delay_0/A]]
    }
    set shift [expr {$chain * $trunk_pad_delay}]

    # own register groups well ahead of the blocks' latest, at most two
    # stages each
    set floor [expr {$block_latest - $trunk_skew_goal}]
    set groups {}
    foreach pin $registers time $times {
        set time [expr {$time + $shift}]
        if {$time >= $floor} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        set count [expr {min(2, int(ceil(($floor - $time) / $trunk_pad_delay)))}]
        if {[dict exists $groups $net]} {
            lassign [dict get $groups $net] loads most
            dict set groups $net [list [concat $loads [list $pin]] [expr {max($most, $count)}]]
        } else {
            dict set groups $net [list [list $pin] $count]
        }
    }
    set index 0
    dict for {net group} $groups {
        lassign $group loads count
        trunk_pad_stages clock_trunk_leaf_pad_${stage}_$index $count $loads
        incr index
    }
    puts [format "clock_trunk: %s, %d pin stages, %d drivers upsized, %d chain stages, %d register groups padded below %.1f ps (of %.1f)" \
        $stage $padded [dict size $upsized] $chain [dict size $groups] $floor $block_latest]
}
