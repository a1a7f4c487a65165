source flow/one_corner.tcl
set parasitics [load_parasitics]
puts "parasitics: $parasitics"

# ABSTRACT AND NETLISTS
write_abstract_lef $env(VIEW_DIR)/$env(DESIGN_TOP).lef
write_verilog $env(VIEW_DIR)/$env(DESIGN_TOP).v
write_verilog -include_pwr_gnd $env(VIEW_DIR)/$env(DESIGN_TOP)_pg.v
