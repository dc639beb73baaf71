# Notchback-DDT constraints, capture mode

set nd_mode capture
source [file join [file dirname [info script]] notchback_ddt.tcl]
