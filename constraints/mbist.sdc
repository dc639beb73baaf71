# Notchback-DDT constraints, mbist mode

set nd_mode mbist
source [file join [file dirname [info script]] notchback_ddt.tcl]
