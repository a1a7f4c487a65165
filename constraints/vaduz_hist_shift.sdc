set mode shift
source [file join [file dirname [info script]] vaduz_hist.sdc]
