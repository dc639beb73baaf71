# Notchback-DDT constraints, tap mode

set nd_mode tap
source [file join [file dirname [info script]] notchback_ddt.tcl]
