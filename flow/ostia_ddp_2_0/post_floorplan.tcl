# Scan flip-flops, then the synchronisers' first-stage nets kept from repair
source [file dirname [info script]]/../common/scan_swap.tcl
source [file dirname [info script]]/synchroniser_nets.tcl
utl::info FLW 2001 "[::keep_synchroniser_nets 1] synchroniser first-stage nets kept from repair"
