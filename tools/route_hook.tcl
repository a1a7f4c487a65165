# REPAIR SETTINGS
# laypnr's repairs buffer nets against crosstalk from their neighbours, which no limit of this block asks
# for. Left on, it took 17,000 buffers at one top and overflowed the global route there.
set_signoff_parts -noise_cures 0
