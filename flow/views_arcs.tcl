# Port arcs, measured alike on the block and on its timing model

# Each clock in turn times every data port from or to its own edge at the
# pin. Clock uncertainty is left to the top, since the model has none.
# Values are in ps: setup and hold referred to the clock pin, and the clock
# to output delay at the late (max) and early (min) side.
proc write_port_arcs { clocks file } {
  set clock_ports [get_ports $clocks]
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $clocks [get_full_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set_clock_uncertainty 0 [all_clocks]

  set stream [open $file w]
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    foreach port $inputs {
      foreach side {max min} {
        foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side] {
          if { [$end is_unconstrained] } {
            continue
          }
          set arrival [$end data_arrival_time]
          set margin [$end margin]
          set latency [$end target_clk_delay]
          if { $side == "max" } {
            set value [expr { ($arrival + $margin - $latency) * 1e12 }]
            set check setup
          } else {
            set value [expr { ($latency + $margin - $arrival) * 1e12 }]
            set check hold
          }
          puts $stream [format "%s\t%s\t%s\t%.2f" [get_full_name $port] $clock $check $value]
        }
      }
    }

    foreach port $outputs {
      foreach side {max min} {
        foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side] {
          if { [$end is_unconstrained] } {
            continue
          }
          set value [expr { [$end data_arrival_time] * 1e12 }]
          puts $stream [format "%s\t%s\t%s\t%.2f" [get_full_name $port] $clock "output_$side" $value]
        }
      }
    }
  }
  close $stream
}
