set sdc_mode func
source [file join [file dirname [info script]] xtc_tile.sdc]
