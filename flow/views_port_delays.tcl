# Port delays as the timer holds them, recorded while an SDC is read, for comparing two SDCs

namespace eval ::port_delays {
  variable held {}

  # Without -add_delay a port delay replaces every earlier one of the same transition and side
  proc hold {direction pin rf clock clock_rf reference side add delay} {
    variable held
    set port [sta::get_full_name $pin]
    set clock_name [expr {$clock eq "NULL" ? "-" : [sta::get_name $clock]}]
    set reference_name [expr {$reference eq "NULL" ? "-" : [sta::get_full_name $reference]}]
    set edges [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}]
    set sides [expr {$side eq "all" ? {min max} : [list $side]}]
    foreach edge $edges {
      foreach one_side $sides {
        set key [list $port $direction $edge $one_side]
        if {!$add && [dict exists $held $key]} {
          dict unset held $key
        }
        dict set held $key "$clock_name $clock_rf" \
          [list [format %.4f [expr {$delay * 1e9}]] $reference_name]
      }
    }
  }

  proc write {file_name} {
    variable held
    set lines {}
    dict for {key clocks} $held {
      dict for {clock value} $clocks {
        lappend lines [join [list {*}$key {*}$clock {*}$value] " "]
      }
    }
    set stream [open $file_name w]
    puts $stream [join [lsort $lines] "\n"]
    close $stream
    return [llength $lines]
  }
}

rename ::sta::set_input_delay_cmd ::port_delays::set_input
rename ::sta::set_output_delay_cmd ::port_delays::set_output
proc ::sta::set_input_delay_cmd {pin rf clock clock_rf reference source network side add delay} {
  ::port_delays::hold input $pin $rf $clock $clock_rf $reference $side $add $delay
  ::port_delays::set_input $pin $rf $clock $clock_rf $reference $source $network $side $add $delay
}
proc ::sta::set_output_delay_cmd {pin rf clock clock_rf reference source network side add delay} {
  ::port_delays::hold output $pin $rf $clock $clock_rf $reference $side $add $delay
  ::port_delays::set_output $pin $rf $clock $clock_rf $reference $source $network $side $add $delay
}
