# REPAIR SETTINGS
# laypnr's repairs buffer nets against crosstalk from their neighbours, which no limit of this block asks
# for. Left on, it took 17,000 buffers at one top and overflowed the global route there.
set_signoff_parts -noise_cures 0

# ECO REPAIR SETTINGS
# Start cells stay where they are, and hold repair pads only the ends that miss the margin. Without
# -hold_missed_only, laypnr also pads ends that meet hold narrowly (RSZ-9495): 286 buffers on the
# release's own paths in the first trial, which the ECO's 400-cell budget cannot take.
set ::eco_hold_options {-hold_missed_only -skip_cell_moves}
set ::eco_setup_options {-skip_cell_moves -skip_last_gasp}
