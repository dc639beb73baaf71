# Notchback-DDT constraints for the layout flow: function clocks, every test control free

set nd_mode flow
source [file join [file dirname [info script]] notchback_ddt.tcl]
