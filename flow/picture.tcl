set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $env(PICTURE_DEF)

# Cells, macros, pins and the top supply stripes; the rails would hide the cells.
save_image -width 1600 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Misc/Instances/names false} \
    [file normalize $env(PICTURE)]
