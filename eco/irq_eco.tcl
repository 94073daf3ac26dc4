# ============================================================================
# irq_eco.tcl : frame interrupt ECO on a routed metal ECO database
# ============================================================================

set stage_input start
source flow/setup.tcl
source flow/checks.tcl
set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports
source $::env(IRQ_ECO_CONES)

proc is_filler {inst} { string match sg13g2_fill_* [[$inst getMaster] getName] }
proc is_diode  {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# Names in the database escape their brackets.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
# New nets take names of letters, digits and underscores only, since the
# extraction's SPEF writer does not escape a backslash.
proc plain_name {name} { regsub -all {[^A-Za-z0-9_]+} $name _ }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "no cell $name in the database" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet $name] }
    if {$net eq "NULL"} { error "no net $name in the database" }
    return $net
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc um_of {value} { format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc place_text {inst} {
    lassign [$inst getLocation] x y
    return "([um_of $x], [um_of $y])"
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
read_extracted start
set start_places [cell_places]
set start_hold   [worst_slack -min]
set start_setup  [worst_slack -max]

# Every clk net keeps its pins, every clock cell its master and place.
proc clock_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_clocks {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set start_clocks [$net getName] [clock_pins $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
    }
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "irq_eco: [dict size $start_clocks] clock nets and [llength $clock_cells] clock cells held"

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Interrupt pin
# ----------------------------------------------------------------------------
# The bus pins on the south edge give the layer, size and pitch. irq takes
# the next place east of them, toward the bus interface.
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk hclk}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [[$block getDieArea] yMin]} {
                lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName] \
                                   [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
            }
        }
    }
}
set south [lsort -integer -index 0 $south]
set gaps {}
foreach this [lrange $south 1 end] previous [lrange $south 0 end-1] {
    dict incr gaps [expr {[lindex $this 0] - [lindex $previous 0]}]
}
set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0]
lassign [lindex $south end] last_x pin_layer pin_width pin_height
set pin_x [expr {$last_x + $pitch}]

set irq_net [odb::dbNet_create $block irq]
$irq_net setSigType SIGNAL
set irq_pin [odb::dbBTerm_create $irq_net irq]
$irq_pin setIoType OUTPUT
$irq_pin setSigType SIGNAL
place_pin -pin_name irq -layer $pin_layer -location [list [um_of $pin_x] [um_of [expr {$pin_height / 2}]]] \
    -pin_size [list [um_of $pin_width] [um_of $pin_height]] -force_to_die_boundary
puts "irq_eco: irq on $pin_layer at x = [um_of $pin_x] um, [um_of $pitch] um east of the last bus pin"

# Constraints, once irq exists
set ::clock_tree_built 1
set ::ccl_scan_en_free 1
foreach sdc [list $::env(IRQ_ECO_SDC) constraints/ccl_irq_func.sdc] {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages]} {
        error "constraints: warnings while reading $sdc"
    }
}

# ----------------------------------------------------------------------------
# Cells and nets of the cones
# ----------------------------------------------------------------------------
set added_cones {}
set added_flops {}
set added_port  {}
set eco_nets    {}
set touched_nets {}

proc eco_net {name} {
    global eco_nets
    if {![dict exists $eco_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
        dict set eco_nets $name $net
    }
    dict get $eco_nets $name
}

# An input port is read after its port buffer, as the layout's own logic
# reads it.
proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign [split $reference :] kind name
    set name [string range $reference [string length $kind:] end]
    switch $kind {
        cone { return [eco_net $name] }
        net { return [find_net $name] }
        register {
            set pin [string range $name [string last / $name]+1 end]
            set inst [find_inst [string range $name 0 [string last / $name]-1]]
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [eco_net "irq_eco_[plain_name [$inst getName]]_q"]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set buffers [lmap iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[is_diode $inst]} continue
                set inst
            }]
            if {[llength $buffers] == 1 && [is_buffer [lindex $buffers 0]]} {
                return [[[lindex $buffers 0] findITerm X] getNet]
            }
            return $net
        }
        default { error "cones: reference $reference is not taken" }
    }
}

# The revision B ECO left its clock nets dont_touch, which bars every
# connection. The flag is lifted for the edit and put back after it.
proc connect_pin {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set held {}
    foreach object [list $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    dict set touched_nets [$net getName] $net
    return $old
}

# New registers first, since cones read them. They are scan flops with the
# bus reset, which is taken from a bus register's own reset net.
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
foreach {name master pins} $eco_registers {
    if {$master ne "sg13g2_dfrbpq_1"} { error "registers: $name is a $master, not a flop with reset" }
    if {[dict get $pins CLK] ne "port:hclk" || [dict get $pins RESET_B] ne "port:hresetn"} {
        error "registers: $name is not clocked by hclk and reset by hresetn"
    }
    lappend added_flops [odb::dbInst_create $block $scan_flop [db_name $name]]
}

# New cells start beside the changed registers and are legalized there.
set changed_pins [lmap point $eco_changed {
    [find_inst [string range $point 0 [string last / $point]-1]] findITerm D
}]
lassign [centre_of $changed_pins] anchor_x anchor_y

foreach {name master pins} $eco_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    foreach {pin reference} $pins { connect_pin $inst $pin [reference_net $reference] }
    lappend added_cones $inst
}
puts "irq_eco: [llength $added_cones] cone cells"

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
foreach {name master pins} $eco_registers inst $added_flops {
    connect_pin $inst D [reference_net [dict get $pins D]]
}

# Changed registers take their new next state, and keep the old net for
# the sweep.
set replaced {}
foreach {point reference} $eco_sinks {
    if {[string match port:* $point] || $point ni $eco_changed} continue
    set inst [find_inst [string range $point 0 [string last / $point]-1]]
    set pin [string range $point [string last / $point]+1 end]
    lappend replaced [connect_pin $inst $pin [reference_net $reference]]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A new flop joins a leaf below the ungated hclk root: a net reached from
# hclk through buffers only, whose sinks are all registers. Gated leaves
# are never joined, since a flop there would miss writes between frames.
set hclk_net [[$block findBTerm hclk] getNet]
set leaves {}
set traces [dict create [$hclk_net getName] [list hclk]]
set queue [list $hclk_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    set others 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [[$inst findITerm X] getNet]
            dict set traces [$next getName] [concat [dict get $traces [$net getName]] [list [$inst getName]]]
            lappend queue $next
        } elseif {[[$inst getMaster] isSequential] && ![string match *_gate.u_gate [$inst getName]]} {
            lappend sinks $iterm
        } else {
            incr others
        }
    }
    if {[llength $sinks] && !$others} { dict set leaves [$net getName] $sinks }
}

set fanout_limit 8
set slew_headroom 0.20
set free {}
foreach {name sinks} $leaves {
    set room [expr {$fanout_limit - [llength $sinks]}]
    if {$room <= 0} continue
    set slew 0.0
    foreach iterm $sinks {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    dict set free $name [list $room $slew]
}
set free_places 0
dict for {name entry} $free { incr free_places [lindex $entry 0] }
puts "irq_eco: [dict size $leaves] ungated hclk leaves, [dict size $free] with room, $free_places free places"
if {$free_places < [llength $added_flops]} {
    error "clock: $free_places free places on the ungated hclk leaves for [llength $added_flops] flops"
}

# Leaves nearest the changed registers take the new flops, two at most on
# one leaf, and only where the sinks' slew leaves headroom under the
# 0.25 ns clock limit. Each flop stands among its leaf's sinks.
set choices {}
dict for {name entry} $free {
    lassign $entry room slew
    if {$slew > $slew_headroom} continue
    lassign [centre_of [dict get $leaves $name]] x y
    lappend choices [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $name [expr {min($room, 2)}] $slew $x $y]
}
set choices [lsort -integer -index 0 $choices]
set joined {}
set handle [open $reports/irq_eco_leaves.txt w]
puts $handle [format "%-36s %5s %9s %-40s %s" leaf sinks slew_ns flop trace]
foreach inst $added_flops {
    set choice [lindex $choices 0]
    if {$choice eq ""} { error "clock: no ungated hclk leaf with room and slew headroom for [$inst getName]" }
    lassign $choice distance name room slew x y
    set net [$block findNet $name]
    set sinks [llength [dict get $leaves $name]]
    if {[dict exists $joined $name]} { incr sinks [llength [dict get $joined $name]] }
    connect_pin $inst CLK $net
    dict lappend joined $name $inst
    $inst setLocation [expr {$x + [llength [dict get $joined $name]] * [um 2.0]}] $y
    $inst setPlacementStatus PLACED
    puts $handle [format "%-36s %5d %9.3f %-40s %s" $name $sinks $slew [$inst getName] [join [dict get $traces $name] " > "]]
    if {[incr room -1] > 0} {
        lset choices 0 2 $room
    } else {
        set choices [lrange $choices 1 end]
    }
}
close $handle
puts "irq_eco: [llength $added_flops] flops on [dict size $joined] ungated hclk leaves"

# Each new flop takes the nearest net with room under the fanout limit
# among those that already carry the same signal to the bus registers.
proc nearest_with_room {inst nets} {
    lassign [$inst getLocation] x y
    set best {}
    foreach net $nets {
        if {[llength [loads_of $net]] >= $::fanout_limit} continue
        set distance [expr {abs([lindex [centre_of [loads_of $net]] 0] - $x) + abs([lindex [centre_of [loads_of $net]] 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "fanout: no net with room for [$inst getName]" }
    return [lindex $best 1]
}

# The bus reset reaches the bus registers through buffers only.
proc traces_to_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set reset_nets {}
foreach inst [$block getInsts] {
    if {![string match u_bus.u_ahb_regs.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    dict set reset_nets [[$iterm getNet] getName] [$iterm getNet]
}
set reset_nets [lmap net [dict values $reset_nets] { if {[traces_to_port $net hresetn]} { set net } else continue }]
if {![llength $reset_nets]} { error "reset: no bus register net traces to hresetn through buffers" }
foreach inst $added_flops {
    connect_pin $inst RESET_B [nearest_with_room $inst $reset_nets]
}

# ----------------------------------------------------------------------------
# Chain 7
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input, through buffers, to its scan
# output. The new flops go into the hclk chain between the pair of
# neighbours nearest to them that are joined without a buffer.
# Repair turned some scan links into inverter pairs, so the trace passes
# inverters too, twelve cells deep at most.
proc is_inverter {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }
proc next_in_chain {net} {
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list end $bterm] }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
            if {$depth >= 12} continue
            if {[is_buffer $inst]} { lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]] }
            if {[is_inverter $inst]} { lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]] }
        }
    }
    return {}
}

proc trace_chain {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        lassign [next_in_chain $net] kind object
        if {$kind eq "end"} { return $flops }
        if {$kind ne "flop"} { error "scan: chain $chain is cut after [llength $flops] flops" }
        lappend flops $object
        if {[llength $flops] > 10000} { error "scan: chain $chain loops" }
        set net [[$object findITerm Q] getNet]
    }
}

proc report_chains {file} {
    set handle [open $file w]
    for {set chain 0} {$chain < 8} {incr chain} {
        set flops [trace_chain $chain]
        puts $handle "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    }
    close $handle
}
report_chains $reports/chains_start.log

set chain [trace_chain 7]
lassign [centre_of [lmap inst $added_flops { $inst findITerm CLK }]] new_x new_y
set best {}
foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    if {[[$previous findITerm Q] getNet] ne [[$next findITerm SCD] getNet]} continue
    lassign [$previous getLocation] x1 y1
    lassign [$next getLocation] x2 y2
    set distance [expr {abs($x1 - $new_x) + abs($y1 - $new_y) + abs($x2 - $new_x) + abs($y2 - $new_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $previous $next] }
}
lassign $best distance previous next

# Nearest neighbour order from the upstream neighbour
set order {}
set left $added_flops
set here $previous
while {[llength $left]} {
    lassign [$here getLocation] x y
    set nearest [lindex [lsort -integer -index 0 [lmap inst $left {
        lassign [$inst getLocation] ix iy
        list [expr {abs($ix - $x) + abs($iy - $y)}] $inst
    }]] 0 1]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here $nearest
}
set scan_enables {}
foreach inst $chain {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} { dict set scan_enables [$net getName] $net }
}
set source [[$previous findITerm Q] getNet]
foreach inst $order {
    connect_pin $inst SCD $source
    connect_pin $inst SCE [nearest_with_room $inst [dict values $scan_enables]]
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "irq_eco_[plain_name [$inst getName]]_q"]
        $source setSigType SIGNAL
        [$inst findITerm Q] connect $source
        dict set touched_nets [$source getName] $source
    }
}
connect_pin $next SCD $source
puts "irq_eco: chain 7 takes the new flops between [$previous getName] and [$next getName]"

# ----------------------------------------------------------------------------
# Interrupt output
# ----------------------------------------------------------------------------
# irq reaches its pin as hrdata[0] reaches its own: through the same
# buffers, spread along the way from the flop to a port buffer above the
# pin at the height of hrdata[0]'s.
set path {}
set net [[$block findBTerm {hrdata[0]}] getNet]
while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "port: hrdata\[0\] has no driver" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm A] getNet]
}
if {![llength $path]} { error "port: hrdata\[0\] has no port buffer" }
set port_height [expr {[lindex [[lindex $path end] getLocation] 1]}]

set irq_flop {}
foreach {name master pins} $eco_registers {
    if {[string match *.irq\$* $name]} { set irq_flop [find_inst $name] }
}
if {$irq_flop eq ""} { error "port: no irq register among the new flops" }
set source_net [[$irq_flop findITerm Q] getNet]
if {$source_net eq "NULL"} {
    set source_net [eco_net irq_eco_port_net_0]
    connect_pin $irq_flop Q $source_net
}
lassign [$irq_flop getLocation] flop_x flop_y
set legs [expr {abs($flop_x - $pin_x) + abs($flop_y - $port_height)}]
set index 0
foreach model $path {
    incr index
    set name [expr {$index == [llength $path] ? "irq_eco_port_buffer" : "irq_eco_port_repeater_$index"}]
    set inst [odb::dbInst_create $block [$model getMaster] $name]
    set fraction [expr {double($index) / [llength $path]}]
    set along [expr {$fraction * $legs}]
    set horizontal [expr {abs($flop_x - $pin_x)}]
    if {$along <= $horizontal} {
        set x [expr {round($flop_x + ($pin_x < $flop_x ? -1 : 1) * $along)}]
        set y $flop_y
    } else {
        set x $pin_x
        set y [expr {round($flop_y - ($along - $horizontal))}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_pin $inst A $source_net
    set source_net [expr {$index == [llength $path] ? $irq_net : [eco_net irq_eco_port_net_$index]}]
    connect_pin $inst X $source_net
    lappend added_port $inst
}
puts "irq_eco: irq through [llength $added_port] buffers ([join [lmap inst $added_port { [$inst getMaster] getName }] {, }])"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Only cells of the replaced cones that the ECO left without a load go,
# never a spare cell, a diode or a register.
set removed {}
set queue $replaced
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [loads_of $net] { if {[is_diode [$iterm getInst]]} continue; set iterm }]
    if {[llength $loads]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match spare_* [$inst getName]] || [is_diode $inst] || [[$inst getMaster] isSequential]} continue
    if {[llength [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set iterm } else continue }]]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend queue $input
            dict set touched_nets [$input getName] $input
        }
    }
    foreach diode [lmap iterm [loads_of $net] { $iterm getInst }] {
        puts "irq_eco: diode [$diode getName] stays on swept net [$net getName]"
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]]} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "irq_eco: [llength $removed] cells of the replaced cones swept"

# ----------------------------------------------------------------------------
# Placement and routing of a round
# ----------------------------------------------------------------------------
# Only the new cells are legalized, with every other cell locked, and the
# nets on their pins lose their wires and are routed again around the rest.
set start_names [dict keys $start_places]
proc new_cells {} {
    global start_places
    lmap inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst] || [dict exists $start_places [$inst getName]]} continue
        set inst
    }
}

proc finish_round {round} {
    global touched_nets reports
    set block [ord::get_db_block]
    set fresh [new_cells]
    foreach inst $fresh {
        if {[$inst getPlacementStatus] eq "NONE"} { error "placement: [$inst getName] has no place" }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $fresh || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement

    foreach inst $fresh {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched_nets [$net getName] $net }
        }
    }
    foreach net [dict values $touched_nets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "irq_eco: $round, [llength $fresh] new cells, [dict size $touched_nets] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/irq_eco_${round}_congestion.rpt

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_supplies
    detailed_route -output_drc $reports/irq_eco_${round}_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
    set touched_nets {}
}

proc begin_round {} {
    remove_fillers
    global_route -start_incremental
}

finish_round cones

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired at fast on every path, which takes in each path into the
# sinks of a joined leaf. Only new buffers are added: every cell of the
# start layout keeps its master and place.
read_extracted ccl
write_db $build/irq_eco_cones.odb
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/irq_eco_hold_cones.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/irq_eco_setup_cones.txt
set hold_margin 0.1

# The ECO's own endpoints: every data, scan and reset pin of the joined
# leaves' sinks, of the new and the changed registers and of the chain's
# next flop, and the irq port
proc eco_endpoints {} {
    global joined added_flops eco_changed next
    set insts [concat $added_flops [list $next]]
    foreach point $eco_changed { lappend insts [find_inst [string range $point 0 [string last / $point]-1]] }
    dict for {name flops} $joined {
        foreach iterm [loads_of [[ord::get_db_block] findNet $name]] { lappend insts [$iterm getInst] }
    }
    set pins {}
    foreach inst [lsort -unique $insts] {
        foreach pin {D SCD SCE RESET_B} {
            if {[$inst findITerm $pin] ne "NULL"} { lappend pins [get_pins [$inst getName]/$pin] }
        }
    }
    return $pins
}

proc hold_slack {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# A real miss anywhere is repaired by the repairer, with every start cell
# held. Ends of the ECO under the margin then get a delay cell each, placed
# by the pin, a few rounds at most; the rest of the layout keeps what it
# had at the start.
set hold_cells 0
proc add_hold_cells {} {
    global hold_margin hold_cells build
    set fixed 0
    foreach pin [eco_endpoints] {
        set slack [hold_slack $pin]
        if {$slack >= $hold_margin} continue
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        set cell [expr {$hold_margin - $slack > 0.06 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        set full [get_full_name $pin]
        set inst [find_inst [string range $full 0 [string last / $full]-1]]
        lassign [$inst getLocation] x y
        incr hold_cells
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name irq_eco_hold_$hold_cells \
            -net_name irq_eco_hold_net_$hold_cells -location [list [um_of $x] [um_of $y]]
        puts [format "irq_eco: hold %.3f ns (setup %.3f) at %s, %s added" $slack $setup [get_full_name $pin] $cell]
        incr fixed
    }
    return $fixed
}

set round 0
while {[worst_slack -min] < 0.0 || [llength [lmap pin [eco_endpoints] { if {[hold_slack $pin] < $hold_margin} { set pin } else continue }]]} {
    if {[incr round] > 3} { error "hold: ECO ends still under $hold_margin ns after three rounds" }
    begin_round
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![dict exists $start_places [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend kept $inst
    }
    set before [llength [new_cells]]
    if {[worst_slack -min] < 0.0} {
        repair_timing -hold -hold_margin 0.0 -hold_missed_only -allow_setup_violations -skip_cell_moves
    }
    add_hold_cells
    foreach inst $kept { $inst setDoNotTouch 0 }
    puts "irq_eco: hold round $round added [expr {[llength [new_cells]] - $before}] cells"
    finish_round hold_$round
    read_extracted ccl
}

# Antennas, repaired with diodes beside the gates, three rounds at most
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/irq_eco_antennas_$round.txt]
    if {!$antennas} break
    begin_round
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    finish_round antennas_$round
}
if {$antennas} { error "antennas: $antennas violations after three rounds of repair" }
read_extracted ccl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_chains $reports/chains.log
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $reports/irq_eco_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $reports/irq_eco_hold_$corner.txt
}
report_checks -corner slow -path_delay max -to [get_ports irq] > $reports/irq_eco_irq_port.txt
report_checks -corner fast -path_delay min -to [get_ports irq] >> $reports/irq_eco_irq_port.txt

# Hold into the sinks of every joined leaf
set handle [open $reports/irq_eco_leaf_hold.txt w]
puts $handle [format "%-36s %5s %10s %10s %9s" leaf sinks hold_fast setup_slow slew_ns]
dict for {name insts} $joined {
    set net [$block findNet $name]
    set pins {}
    set slew 0.0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set clock_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $clock_pin slew_max])}]
        foreach pin {D SCD SCE RESET_B} {
            if {[$inst findITerm $pin] ne "NULL"} { lappend pins [get_pins [$inst getName]/$pin] }
        }
    }
    set hold  [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0] slack]
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack]
    puts $handle [format "%-36s %5d %10.3f %10.3f %9.3f" $name [llength [loads_of $net]] $hold $setup $slew]
}
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/irq_eco_electrical.txt
report_wns -digits 3 > $reports/irq_eco_slack.txt
report_tns -digits 3 >> $reports/irq_eco_slack.txt
report_worst_slack -max -digits 3 >> $reports/irq_eco_slack.txt
report_worst_slack -min -digits 3 >> $reports/irq_eco_slack.txt
puts [read_file $reports/irq_eco_slack.txt]

# ----------------------------------------------------------------------------
# Disturbance
# ----------------------------------------------------------------------------
# Cells are counted by class. A clk net or a clock cell that changed stops
# the ECO; the joined hclk leaves gain only the new flops' pins.
set end_places [cell_places]
set classes {}
set resized {}
set displaced {}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        set inst [$block findInst $name]
        if {[string match irq_eco_cone_* $name]} {
            set class cones
        } elseif {[[$inst getMaster] isSequential]} {
            set class flops
        } elseif {[string match irq_eco_port* $name]} {
            set class port
        } elseif {[is_diode $inst]} {
            set class diodes
        } else {
            set class hold
        }
        dict lappend classes $class $name
        continue
    }
    set start [dict get $start_places $name]
    if {[lindex $place 0] ne [lindex $start 0]} { lappend resized $name }
    if {[lrange $place 1 end] ne [lrange $start 1 end]} { lappend displaced $name }
}

set clock_faults {}
set joined_names [dict keys $joined]
dict for {name pins} $start_clocks {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend clock_faults "$name removed"
        continue
    }
    set now [clock_pins $net]
    if {$name in $joined_names} {
        set extra [lmap pin $now { if {$pin in $pins} continue; set pin }]
        set gone  [lmap pin $pins { if {$pin in $now} continue; set pin }]
        if {[llength $gone] || [llength $extra] != [llength [dict get $joined $name]]} {
            lappend clock_faults "$name changed other pins than the new flops'"
        }
    } elseif {$now ne $pins} {
        lappend clock_faults "$name changed its pins"
    }
}
foreach inst $clock_cells {
    set name [$inst getName]
    if {$name in $resized || $name in $displaced} { lappend clock_faults "$name changed" }
}

set added_count 0
dict for {class names} $classes { incr added_count [llength $names] }
set total [expr {$added_count + [llength $resized] + [llength $displaced] + [llength $removed]}]
set handle [open $reports/eco_cells.txt w]
foreach class {cones flops port hold diodes} {
    set names [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
    puts $handle [format "%-10s %5d" "added $class" [llength $names]]
}
puts $handle [format "%-10s %5d" resized [llength $resized]]
puts $handle [format "%-10s %5d" moved   [llength $displaced]]
puts $handle [format "%-10s %5d" removed [llength $removed]]
puts $handle [format "%-10s %5d" total   $total]
dict for {class names} $classes {
    foreach name [lsort $names] { puts $handle "added $class $name [[[$block findInst $name] getMaster] getName]" }
}
foreach name [lsort $resized]   { puts $handle "resized $name" }
foreach name [lsort $displaced] { puts $handle "moved $name" }
foreach entry [lsort -index 0 $removed] { puts $handle "removed [join $entry { }]" }
close $handle
puts [read_file $reports/eco_cells.txt]

if {[llength $clock_faults]} {
    error "clock tree: [join [lrange $clock_faults 0 9] {; }]"
}
if {$total > 200} {
    error "disturbance: $total cells touched, over 200"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
check_placement
write_db      $build/ccl.odb
write_def     $build/ccl.def
write_verilog $build/ccl.v

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set layouts [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$macro.lef }
    lappend lefs $lef
    lappend layouts $kit/sg13g2_sram/gds/$macro.gds
}
exec klayout -zz -r scripts/merge_gds.py \
    -rd def=$build/ccl.def -rd gds=$build/ccl.gds -rd top=ccl \
    -rd lefs=[join $lefs] -rd layouts=[join $layouts] \
    -rd lyt=$platform/sg13g2.lyt -rd map=$platform/sg13g2.map >@ stdout 2>@ stderr
