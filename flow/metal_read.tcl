# The spliced DEF of the metal change, read into a database for the finish stage

source [file join [file dirname [info script]] common.tcl]
read_physical_views
read_def $::env(METAL_SPLICED_DEF)
write_db $build_dir/9_eco.odb
