set mode func
source [file join [file dirname [info script]] vaduz_hist.sdc]
