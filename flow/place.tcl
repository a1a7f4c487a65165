source flow/libraries.tcl
read_db $env(FLOW_DIR)/4_pdn.odb
read_sdc $env(SDC_FUNC)
source $platform/setRC.tcl

# scan_en and test_mode change between the modes, so placement and repair see them free. Their ports then
# get buffers, and shift paths are timed at the functional clocks.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The repair steps size and buffer with plain logic cells only.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_* sg13g2_dfrbpq_*
              sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd*}

# ROUTING CAPACITY
# Placement judges congestion from global routes, so it gets the router's layers and derates. Without them
# it saw room everywhere and packed the window table and the west channel mouths to twice what the router
# can carry.
source flow/route_layers.tcl

# GAPS BETWEEN PAIR BACKS
# The two rows between the backs of two macros are kept for the core clock trunk. Left open, placement and
# repair fill them with tree and fanout buffers whose loads sit in the channels on either side, and each of
# those nets must then cross a macro, where only Metal5 and TopMetal1 are free. The rows are blocked until
# placement ends, and the clock tree stage then has them to itself.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gap_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set gap_blockages {}
foreach lower $macro_boxes {
    lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
    foreach upper $macro_boxes {
        lassign $upper upper_x0 upper_y0 upper_x1 upper_y1
        if {$upper_x0 != $lower_x0 || $upper_y0 <= $lower_y1 || $upper_y0 - $lower_y1 > $gap_limit} continue
        lappend gap_blockages [odb::dbBlockage_create $block $lower_x0 $lower_y1 $lower_x1 $upper_y0]
    }
}
puts "placement blockages in [llength $gap_blockages] gaps between pair backs"

# GLOBAL PLACEMENT
# Cells fill about a quarter of the room beside the macros. A target density well above that keeps each
# unit's logic together.
set density 0.55
global_placement -density $density

source flow/scan_stitch.tcl
source flow/tie_share.tcl
source flow/spares.tcl

global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $density

source flow/fanout_tree.tcl

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}

write_db $env(FLOW_DIR)/5_place.odb
write_def $env(FLOW_DIR)/5_place.def
write_verilog $env(FLOW_DIR)/5_place.v
