source flow/one_corner.tcl
set parasitics [load_parasitics]
puts "parasitics: $parasitics"

# ABSTRACT AND NETLISTS
write_abstract_lef $env(VIEW_DIR)/vaduz_hist.lef
write_verilog $env(VIEW_DIR)/vaduz_hist.v
write_verilog -include_pwr_gnd $env(VIEW_DIR)/vaduz_hist_pg.v
