# Scan chains, with the synchronisers' first-stage nets unlocked while the stitch joins them
source [file dirname [info script]]/synchroniser_nets.tcl
utl::info FLW 2003 "[::gather_synchronisers] synchroniser first stages moved onto their second stages"
::keep_synchroniser_nets 0
source [file dirname [info script]]/../common/scan_stitch.tcl
utl::info FLW 2002 "[::keep_synchroniser_nets 1] synchroniser first-stage nets kept from repair again"
