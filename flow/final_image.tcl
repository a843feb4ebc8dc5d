# Picture of the routed design, drawn from its DEF

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_def $results/final.def
save_image -width 2400 $results/final.png
