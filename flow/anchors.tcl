# ============================================================================
# anchors.tcl : registers placed by query beside their pins
# ============================================================================
# Global placement puts a register where its loads pull it. Two groups are
# held beside their pins instead, and fixed before the spare clusters and
# the second placement pass, which then work around them:
#
# - the reset synchronizer's two flops, beside rst_n on the south edge, so
#   that the asynchronous wire stays short and the synchronized reset leaves
#   from one known place (placement had put them in the north-east corner,
#   2 mm from the pin);
# - the range input's capture registers, beside the range pins on the west
#   edge, so that the metal ECO's gates between rng_data and capture_return
#   sit on a short path (the input budget at 125 MHz leaves revision B 4.0
#   ns inside the block);
# - on the square, the label port registers under the label pins on the
#   north edge, whose output budget is as tight;
# - on the 1024-word derivative, the label port registers beside the label
#   pins on the east edge, and the AHB-Lite registers above the bus pins,
#   which placement had left 0.7 to 0.9 mm east of them.
#
# check_floorplan.py holds both places.

# Flops of the block whose names match a pattern, by name (the tie cell of
# a flop's constant input carries the flop's name too)
proc flops_matching {pattern} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]
            && [string match sg13g2_*df* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
    }
    lmap name [lsort -dictionary $names] { $block findInst $name }
}

# Centre of a port's pin, in database units
proc port_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "anchors: no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The row that holds a y, with its origin and orient
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "anchors: no row at y = $y"
}

# Packs cells side by side from (x, y), the lower left corner, row by row
# upward, each row at most width wide, on the site grid and in the orient of
# its row, every step-th row. Every cell is fixed (FIRM), so legalization
# leaves it there.
proc pack_cells {insts x y width {step 1}} {
    set block [ord::get_db_block]
    set row   [row_at $y]
    set site_width [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    lassign [$row getOrigin] row_x row_y
    set x0 [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set cell_x $x0
    set cell_y $row_y
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$cell_x + $cell_width > $x0 + $width && $cell_x > $x0} {
            set cell_x $x0
            incr cell_y [expr {$step * $height}]
        }
        $inst setOrient [[row_at $cell_y] getOrient]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        incr cell_x $cell_width
    }
}

proc anchor_registers {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]

    # Reset synchronizer, in the lowest row east of rst_n
    set flops [flops_matching u_reset_sync.stage*]
    if {[llength $flops] != 2} { error "anchors: expected two reset synchronizer flops, found [llength $flops]" }
    lassign [port_centre rst_n] pin_x pin_y
    pack_cells $flops $pin_x [$core yMin] [um 40.0]
    puts "anchors: reset synchronizer at ([format %.2f [expr {$pin_x / 1000.0}]], [format %.2f [expr {[$core yMin] / 1000.0}]]), beside rst_n"

    # Range capture registers, west edge, centred on the range pins
    set captures [flops_matching u_range_input.capture_*]
    if {[llength $captures] != 20} { error "anchors: expected 20 range capture registers, found [llength $captures]" }
    set low  [lindex [port_centre rng_valid] 1]
    set high [lindex [port_centre {rng_data[31]}] 1]
    set centre [expr {($low + $high) / 2}]
    set x [expr {[$core xMin] + [um 4.0]}]
    pack_cells $captures $x [expr {$centre - [um 8.0]}] [um 60.0]
    puts "anchors: [llength $captures] range capture registers at the west edge, centred on the range pins"

    # Label port registers, north edge, centred under the label pins
    if {$::label_side eq "north"} {
        set ports [concat [flops_matching u_pass_two.lbl_*] [flops_matching u_pass_two.frame_sent*]]
        if {[llength $ports] != 21} { error "anchors: expected 21 label port registers, found [llength $ports]" }
        set west [lindex [port_centre lbl_ready] 0]
        set east [lindex [port_centre lbl_valid] 0]
        set width [um 120.0]
        set area 0
        foreach flop $ports { incr area [[$flop getMaster] getWidth] }
        set rows [expr {int(ceil(double($area) / $width)) + 1}]
        set height [[[row_at [$core yMin]] getSite] getHeight]
        pack_cells $ports [expr {($west + $east) / 2 - $width / 2}] [expr {[$core yMax] - $rows * $height}] $width
        puts "anchors: [llength $ports] label port registers at the north edge, under the label pins"
    } elseif {$::anchor_label_registers} {
        set ports [concat [flops_matching u_pass_two.lbl_*] [flops_matching u_pass_two.frame_sent*]]
        if {[llength $ports] != 21} { error "anchors: expected 21 label port registers, found [llength $ports]" }
        set low  [lindex [port_centre lbl_ready] 1]
        set high [lindex [port_centre lbl_valid] 1]
        set width [um 60.0]
        set area 0
        foreach flop $ports { incr area [[$flop getMaster] getWidth] }
        set rows [expr {int(ceil(double($area) / $width)) + 1}]
        set height [[[row_at [$core yMin]] getSite] getHeight]
        pack_cells $ports [expr {[$core xMax] - $width}] [expr {($low + $high) / 2 - $rows * $height / 2}] $width
        puts "anchors: [llength $ports] label port registers at the east edge, beside the label pins"
    }

    # Bus registers of the hclk side above the bus pins, on every second
    # row so that their logic fits between them, and clear of the pins'
    # wires below them
    if {[llength $::bus_anchor_patterns]} {
        set flops {}
        foreach pattern $::bus_anchor_patterns {
            set found [flops_matching $pattern]
            if {![llength $found]} { error "anchors: no bus register matches $pattern" }
            lappend flops {*}$found
        }
        set west [lindex [port_centre hsel] 0]
        set east [lindex [port_centre {hrdata[31]}] 0]
        set height [[[row_at [$core yMin]] getSite] getHeight]
        pack_cells $flops $west [expr {[$core yMin] + 8 * $height}] [expr {$east - $west}] 2
        puts "anchors: [llength $flops] bus registers above the bus pins"
    }
}

# ----------------------------------------------------------------------------
# Label store capture flops under their pins
# ----------------------------------------------------------------------------
# A bank's read takes 6.8 ns of the 8 ns cycle at slow, so the wire from its
# output pin to its capture flop must be short. Placement spread each bank's
# 60 capture flops along the 784 um pin edge in an order of its own, and
# repair then drove some outputs over 200 um through eight buffers (1.3 ns).
# Each flop now stands in the two rows nearest its macro's pin edge, under
# its own output pin: even pins in the nearer row and odd ones in the next,
# since a flop (16.8 um) is wider than the pin pitch. The gates between pin
# and flop are left to placement.

# Rows that overlap a macro's span, nearest its pin edge first: below it
# for pins facing south, above it for pins facing north
proc rows_by_pin_edge {macro facing count} {
    set box [$macro getBBox]
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$facing eq "south" && [$row_box yMax] <= [$box yMin]} {
            lappend found [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {$facing eq "north" && [$row_box yMin] >= [$box yMax]} {
            lappend found [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
    if {[llength $rows] < $count} {
        error "anchors: [$macro getName] has [llength $rows] full rows by its pin edge, wanted $count"
    }
    lrange $rows 0 [expr {$count - 1}]
}

proc align_capture_flops {} {
    set block [ord::get_db_block]
    set placed 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $::store_master} continue
        set box [$macro getBBox]
        set pins {}
        set pin_y 0
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set cone [capture_cone $net]
            if {![llength $cone]} continue
            lassign [$iterm getAvgXY] found x y
            set pin_y $y
            lappend pins [list $x [lindex $cone end]]
        }
        if {[llength $pins] != 60} {
            error "anchors: [$macro getName] has [llength $pins] captured outputs, wanted 60"
        }
        set facing [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
        set rows [rows_by_pin_edge $macro $facing 2]
        set ends [dict create 0 0 1 0]
        set index 0
        foreach entry [lsort -integer -index 0 $pins] {
            lassign $entry x flop
            set lane [expr {$index % 2}]
            set row [lindex $rows $lane]
            lassign [$row getOrigin] row_x row_y
            set site_width [[$row getSite] getWidth]
            set width [[$flop getMaster] getWidth]
            set cell_x [expr {$x - $width / 2}]
            set cell_x [expr {$row_x + (($cell_x - $row_x) / $site_width) * $site_width}]
            set cell_x [expr {max($cell_x, [dict get $ends $lane])}]
            if {$cell_x + $width > [[$row getBBox] xMax]} {
                error "anchors: no room for [$flop getName] in its row"
            }
            $flop setOrient [$row getOrient]
            $flop setLocation $cell_x $row_y
            $flop setPlacementStatus FIRM
            dict set ends $lane [expr {$cell_x + $width}]
            incr index
            incr placed
        }
    }
    puts "anchors: $placed label store capture flops under their output pins"
}

# ----------------------------------------------------------------------------
# Range capture cones
# ----------------------------------------------------------------------------
# Each range capture register loads under rng_ready through a hold mux and
# an inverter before its D pin. Placement left some of those cells 450 um
# away, towards the rest of the range input, so the metal ECO's last gate
# before capture_return, which it takes from the spare cluster nearest the
# return bit's load, stood far from the range pins. After the second
# placement pass, the cells that feed each capture register's D pin alone
# (two levels at most) are set just east of the register block, and
# legalization puts them in the nearest free sites.
proc d_cone {flop depth} {
    set cone {}
    set net [[$flop findITerm D] getNet]
    for {set level 0} {$level < $depth && $net ne "NULL"} {incr level} {
        if {[$net getBTermCount] > 0 || [$net getITermCount] != 2} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]
            || [string match sg13g2_*df* [[$driver getMaster] getName]]} break
        lappend cone $driver
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        # follow the one input that feeds this cell alone
        set net "NULL"
        foreach input $inputs {
            if {[$input getITermCount] == 2 && [$input getBTermCount] == 0} { set net $input }
        }
    }
    return $cone
}

proc anchor_capture_cones {} {
    set block [ord::get_db_block]
    set moved 0
    foreach flop [flops_matching u_range_input.capture_*] {
        lassign [$flop getLocation] x y
        set cell_x [expr {$x + [um 64.0]}]
        foreach inst [d_cone $flop 2] {
            $inst setLocation $cell_x $y
            $inst setPlacementStatus PLACED
            incr cell_x [[$inst getMaster] getWidth]
            incr moved
        }
    }
    puts "anchors: $moved cells of the range capture cones set beside their registers"
}

# ----------------------------------------------------------------------------
# Large clock gates at their registers
# ----------------------------------------------------------------------------
# Placement leaves a clock gate beside the logic of its enable, which on
# the square put the edge unit's gate 350 um from the middle of its 472
# registers and the label store's 650 um from its 105. The tree below such
# a gate then starts with a long wire, and its registers came 0.4 to 0.6 ns
# later than those of other gates, which the balancing could only match by
# delaying the rest. A gate with at least the given number of registers is
# set at their centroid; repair then takes up its enable path.
proc centre_clock_gates {threshold} {
    set block [ord::get_db_block]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < $threshold} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [$gate getLocation] old_x old_y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
        puts [format "anchors: %s moved %.0f um to the centroid of its %d registers" [$gate getName] \
                  [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}] [llength $xs]]
        incr moved
    }
    puts "anchors: $moved clock gates at their registers"
}
