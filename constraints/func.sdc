# Notchback-DDT constraints, func mode

set nd_mode func
source [file join [file dirname [info script]] notchback_ddt.tcl]
