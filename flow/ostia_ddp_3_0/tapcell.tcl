# Tap cells as in 1.x and 2.0, then the event unit's region
source [file dirname [info script]]/../ostia_ddp/tapcell.tcl
source [file dirname [info script]]/event_region.tcl
