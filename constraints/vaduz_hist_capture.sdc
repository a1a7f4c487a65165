set mode capture
source [file join [file dirname [info script]] vaduz_hist.sdc]
