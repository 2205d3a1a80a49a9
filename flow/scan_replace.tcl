# ============================================================================
# scan_replace.tcl
# Rising-edge flops swapped for scan flops
# ============================================================================

# Sourced into a stage that already holds the block, or run on its own with
# INPUT and OUTPUT
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    read_db $::env(INPUT)
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set scan_clocks      [expr {[info exists ::env(SCAN_CLOCKS)] ? $::env(SCAN_CLOCKS) : {core_clk fabric_clk}}]
set scan_enable_port [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_enable"}]

# ----------------------------------------------------------------------------
# Clock source of a pin
# ----------------------------------------------------------------------------
# Walks back through buffers, inverters and clock gates to a port. Returns the
# port name and the number of inversions modulo 2, or an empty list.

proc clock_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} { return {} }
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
# A port buffer, if one is there already, drives the enable instead of the
# port itself.

set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} { error "scan_replace: no port $scan_enable_port" }
set enable_net [$enable_bterm getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        foreach pin [$buffer getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set enable_net [$pin getNet] }
        }
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with its D, CLK and QN nets, its place and its module.
# SI stays open until the chains are stitched.

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|SDF)} $master_name] && ![string match SDFH* $master_name]} {
            dict lappend kept "no scan twin ($master_name)" [$inst getName]
        }
        continue
    }

    set source [clock_source [$inst findITerm CLK]]
    if {![llength $source]} {
        dict lappend kept "clock not traced" [$inst getName]
        continue
    }
    lassign $source clock inverted
    if {$clock ni $scan_clocks} {
        dict lappend kept "clock $clock" [$inst getName]
        continue
    }
    if {$inverted} {
        dict lappend kept "falling edge of $clock" [$inst getName]
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_replace: no SDFHx${drive}_ASAP7_75t_$vt" }

    set name        [$inst getName]
    set module      [$inst getModule]
    set status      [$inst getPlacementStatus]
    set orientation [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getMTerm] getName] [$pin getNet] }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} { $module addInst $scan_inst }
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orientation
    $scan_inst setLocation $x $y
    if {$status ne "NONE"} { $scan_inst setPlacementStatus $status }
    incr swapped
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "scan_replace: $swapped flops swapped to SDFH, enable on [$enable_net getName]"
dict for {reason names} $kept {
    puts [format "scan_replace: %5d kept, %s (%s%s)" [llength $names] $reason \
        [join [lrange $names 0 2] ", "] [expr {[llength $names] > 3 ? ", ..." : ""}]]
}

if {$standalone} {
    write_db $::env(OUTPUT)
}
