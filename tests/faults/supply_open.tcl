# deliberate test bug: the stream's valid flop loses its VDD connection (make check-place-faults)
source flow/libraries.tcl
read_db $env(FLOW_DIR)/5_place.odb

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_stream_out.m_axis_tvalid*} [$inst getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    error "expected one stream valid flop, found [llength $flops]"
}
[[lindex $flops 0] findITerm VDD] disconnect

write_db $env(FAULT_DB)
