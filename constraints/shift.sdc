# Notchback-DDT constraints, shift mode

set nd_mode shift
source [file join [file dirname [info script]] notchback_ddt.tcl]
