source flow/common/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source flow/common/constraints.tcl
source $::env(LEVEL_SETTINGS)

proc snap {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}

# DIE
# Two rows of four partitions with channels of at most $channel, and the strip above them. The array
# steps on the M5 track and site grid (0.432 um) across and on the M6 track grid (0.064 um) up, so
# the partitions' pins and supply straps fall on the top's tracks.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster pfc_antenna]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set pitch_x [expr {0.432 * floor(($partition_width + $channel) / 0.432)}]
set pitch_y [expr {0.064 * floor(($partition_height + $channel) / 0.064)}]
set array_width [expr {3 * $pitch_x + $partition_width}]
set array_height [expr {$pitch_y + $partition_height}]
set die_height [snap [expr {$core_margin + $array_height + $strip_height}] 0.27]
set die_width [snap [expr {max($die_aspect * $die_height, $array_width + 2 * $core_margin)}] 0.054]

# The die is fixed at the RTL freeze. A partition whose outline has changed since then derives another
# die here, and stops the floorplan rather than moving the top's outline.
if {abs($die_width - [lindex $die_area 2]) > 0.001 || abs($die_height - [lindex $die_area 3]) > 0.001} {
    error [format "the partition's LEF gives a %.3f x %.3f um die, and the frozen outline is %.3f x %.3f um" \
        $die_width $die_height [lindex $die_area 2] [lindex $die_area 3]]
}
initialize_floorplan -site asap7sc7p5t -die_area $die_area \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partition pitch %.3f x %.3f um" $die_width $die_height $pitch_x $pitch_y]

# PARTITIONS
# Column c holds antenna 2c in the south row and antenna 2c+1 in the north row, all unrotated.
set array_x [expr {0.432 * round(($die_width - $array_width) / 2 / 0.432)}]
set array_y [snap $core_margin 0.064]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pfc_antenna"} continue
    regexp {(\d+)$} [$inst getName] -> antenna
    set x [expr {$array_x + ($antenna / 2) * $pitch_x}]
    set y [expr {$array_y + ($antenna % 2) * $pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
set strip_y [expr {$array_y + $array_height}]

# CHANNELS
# The channels between and beside the partitions are kept for repeaters, port buffers and clock
# buffers. Soft blockages keep global placement out of them, while repair, the tree and legalization
# may still use them.
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set channel_floor $core_margin
set array_right [expr {$array_x + $array_width}]
set channels [list [list $core_left $channel_floor $array_x $strip_y] \
    [list $array_right $channel_floor $core_right $strip_y] \
    [list $array_x [expr {$array_y + $partition_height}] $array_right [expr {$array_y + $pitch_y}]]]
for {set column 1} {$column < 4} {incr column} {
    set west [expr {$array_x + $column * $pitch_x}]
    lappend channels [list [expr {$west - $pitch_x + $partition_width}] $channel_floor $west $strip_y]
}
foreach box $channels {
    create_blockage -region $box -soft
}

# KEEP-OUT
# The chip's process and thermal monitor sits in the north-east corner: no cells, and no wiring
# below M6.
set keepout_box [list [expr {$die_width - [lindex $keepout 0]}] [expr {$die_height - [lindex $keepout 1]}] $die_width $die_height]
create_blockage -region $keepout_box
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout_box { ord::microns_to_dbu $value }]
}

# STRIP MACROS
# All sit against the north core edge, at the places that the level's settings give.
set core_top [expr {$die_height - $core_margin}]
dict for {name place} $strip_macros {
    lassign $place share orient
    set inst [$block findInst $name]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {0.432 * round($share * $die_width / 0.432)}]
    set y [expr {0.048 * floor(($core_top - $height) / 0.048)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# PIN ACCESS
# Some signal pins of the banks end 0.024 um short of one of the bank's own supply rails on M4. A via
# from M5 onto such a pin lands with M4 reaching 0.061 um east, over the rail, and the router left
# that short on the one-lane top. A V4 obstruction over each of these pins leaves them the approach
# along M4 from outside the bank.
proc master_to_die {inst rect} {
    lassign $rect x0 y0 x1 y1
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
}
set via_reach [ord::microns_to_dbu 0.061]
set cut_layer [[ord::get_db_tech] findLayer V4]
dict for {name place} $strip_macros {
    set inst [$block findInst $name]
    set rails {}
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend rails $rect
                } else {
                    lappend pins $rect
                }
            }
        }
    }
    set guarded 0
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        foreach rail $rails {
            lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
            if {$rail_y0 < $y1 && $y0 < $rail_y1 && $rail_x1 > $x1 && $rail_x0 - $x1 < $via_reach} {
                odb::dbObstruction_create $block $cut_layer {*}[master_to_die $inst $pin]
                incr guarded
                break
            }
        }
    }
    puts "pin access: $guarded pins of $name kept from vias"
}

# ROWS AND TAPS
# Rows that reach into the keep-out end at its west side, so that no tap or filler lands there.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
set keepout_x [ord::microns_to_dbu [lindex $keepout_box 0]]
set keepout_y [ord::microns_to_dbu [lindex $keepout_box 1]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keepout_x || [$box yMax] <= $keepout_y} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set sites [expr {($keepout_x - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# SCAN FLOPS
source flow/common/scan_swap.tcl

# POWER GRID
source flow/yass_pfc/pdn.tcl

# PINS
# The FFT pins of antenna 2c take the west half of column c and those of antenna 2c+1 the east half,
# so they run west to east in antenna order under their partitions. On the north edge the mac_clk
# group stands over the MAC-side logic, between lane 0 and the adder tree, core_clk enters at the
# centre, and the scan pins of each partition's chain stand over its column.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
for {set antenna 0} {$antenna < 8} {incr antenna} {
    set west [expr {$array_x + ($antenna / 2) * $pitch_x + ($antenna % 2) * $partition_width / 2}]
    set east [expr {$west + $partition_width / 2}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $west $east] -pin_names [get_ports fft${antenna}_*]
}
proc north_span {shares} {
    lassign $shares west east
    format "top:%.3f-%.3f" [expr {max($::core_margin, $west * $::die_width)}] [expr {$east * $::die_width}]
}
set_io_pin_constraint -region [north_span $mac_pin_span] -pin_names [get_ports $pins_mac]
for {set column 0} {$column < 4} {incr column} {
    set west [expr {$array_x + $column * $pitch_x}]
    set east [expr {min($west + $partition_width, [lindex $keepout_box 0] - $core_margin)}]
    set ports {}
    foreach chain [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -region [format "top:%.3f-%.3f" $west $east] -pin_names [get_ports $ports]
}
set_io_pin_constraint -region [north_span $core_pin_span] -pin_names [get_ports $pins_core]
set_io_pin_constraint -region [north_span $clock_pin_span] -pin_names [get_ports core_clk]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# PORT BUFFERS
buffer_ports
global_connect

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
report_design_area
