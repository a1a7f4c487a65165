set read_lefs 1
source flow/libraries.tcl
read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core in whole sites and rows is the design's setting, fixed at its RTL freeze so that the routed
# cells and the macros fill 52% of it and the die is 1.6:1 wide. The core sits inside a margin of 52 sites
# and 7 rows, so that the cells' pins fall on the routing tracks.
set site_width 0.48
set row_height 3.78
set margin_x [expr {52 * $site_width}]
set margin_y [expr {7 * $row_height}]
set core_width [expr {$env(CORE_SITES) * $site_width}]
set core_height [expr {$env(CORE_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

puts [format "core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1)" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, which the kit's default pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# MACROS
# Two columns flush with the west and east core edges, banks numbered bottom up, west first. In each pair
# the lower macro is mirrored so that both face the channel between them with their pins.
set channel 130.0
set back_gap 20.0
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pair_height [expr {2 * $macro_height + $channel}]
set bank_count [llength $macros]
set west_count [expr {min(4, $bank_count)}]
set east_count [expr {min(4, $bank_count - $west_count)}]

set column_height [expr {2 * $pair_height + $back_gap}]
if {$core_height < $column_height + 200.0} {
    error "core height [format %.1f $core_height] um leaves no north strip above the macro columns"
}

proc bank_location {slot} {
    global core_ly macro_height channel pair_height back_gap
    set pair [expr {$slot / 2}]
    set y [expr {$core_ly + $pair * ($pair_height + $back_gap)}]
    if {$slot % 2} {
        return [list [expr {$y + $macro_height + $channel}] R0]
    }
    return [list $y MX]
}

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        error "macro $name carries no bank index"
    }
    if {$bank < $west_count} {
        set x $core_lx
        lassign [bank_location $bank] y orient
    } elseif {$bank < $west_count + $east_count} {
        set x [expr {$core_ux - $macro_width}]
        lassign [bank_location [expr {$bank - $west_count}]] y orient
    } else {
        # A fifth pair stands at the south of the spine, at ten banks.
        set x [expr {($core_lx + $core_ux - $macro_width) / 2}]
        lassign [bank_location [expr {$bank - $west_count - $east_count}]] y orient
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d %s at (%.2f, %.2f) %s" $bank $name $x $y $orient]
}

# ROWS AROUND THE MACROS
# Rows stop 5 um short of every macro, so the router reaches the pins along the channel edges. The two
# rows left in each gap between pair backs are kept for the core clock trunk. The vertical halo is given
# as 4 um because a 5 um halo also cuts those two rows, while the channel rows come out the same.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y [expr {$halo - 1.0}]

# PINS
# Lanes enter north, each clock amid its 21 data bits. Stream ports leave east and the other inputs enter
# west, both in the north strip above the macro columns.
set north_layer Metal4
set side_layer Metal3
set lane_pitch 4.8
set side_pitch 8.4

proc place_row {ports layer x0 y0 dx dy} {
    set index 0
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -force_to_die_boundary \
            -location [list [expr {$x0 + $index * $dx}] [expr {$y0 + $index * $dy}]]
        incr index
    }
}

foreach {lane centre} [list a [expr {$die_width / 4}] b [expr {3 * $die_width / 4}]] {
    set ports {}
    for {set bit 0} {$bit < 21} {incr bit} {
        if {$bit == 10} { lappend ports lane_${lane}_clk }
        lappend ports "lane_${lane}_data\[$bit\]"
    }
    set x0 [expr {round(($centre - 11 * $lane_pitch) / $site_width) * $site_width}]
    place_row $ports $north_layer $x0 $die_height $lane_pitch 0
}

set strip_ly [expr {$core_ly + $column_height}]
set strip_centre [expr {($strip_ly + $die_height) / 2}]

set stream_ports {readout_busy m_axis_tready m_axis_tuser m_axis_tlast m_axis_tvalid}
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend stream_ports "m_axis_tdata\[$bit\]" }
set y0 [expr {$strip_centre - [llength $stream_ports] * $side_pitch / 2}]
place_row $stream_ports $side_layer $die_width $y0 0 $side_pitch

set west_ports {core_rst_n lane_a_rst_n lane_b_rst_n ring_clk ring_rst_n ring_in ring_shift ring_capture
                ring_update ring_out scan_en test_mode}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
for {set chain 0} {$chain < $chain_count} {incr chain} { lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
set west_pitch [expr {min($side_pitch, floor(($core_uy - $strip_ly) / ([llength $west_ports] + 1) / 0.42) * 0.42)}]
set y0 [expr {$strip_centre - [llength $west_ports] * $west_pitch / 2}]
place_row $west_ports $side_layer 0 $y0 0 $west_pitch

set gap_ly [expr {$core_ly + $pair_height}]
place_pin -pin_name core_clk -layer $side_layer -force_to_die_boundary \
    -location [list 0 [expr {$gap_ly + $back_gap / 2}]]

write_db $env(FLOW_DIR)/2_floorplan.odb
