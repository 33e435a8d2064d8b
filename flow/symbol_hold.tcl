# ============================================================================
# symbol_hold.tcl
# Hold buffers of the symbol ports
# ============================================================================

# Both margins are taken off the ports' minimum input delay for the step
# alone. Each P1 end that they reach too early gets buffers of its own, each
# before the input pin of its early path that has the most setup slack.
proc repair_symbol_hold {} {
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -min [expr {-$::env(HOLD_MARGIN) - $::env(SYMBOL_HOLD_MARGIN)}] [get_ports sym_*]
  set buffers {}
  foreach end [get_fanout -from [get_ports sym_*] -endpoints_only] {
    for {set count 0} {$count < 10} {incr count} {
      set path [lindex [find_timing_paths -path_delay min -from [get_ports sym_*] -to $end] 0]
      if {[get_property $path slack] >= 0} break
      # Past the port's own buffer
      set best ""
      foreach point [lrange [get_property $path points] 2 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]
            && ($best eq "" || [get_property $pin slack_max] > [get_property $best slack_max])} {
          set best $pin
        }
      }
      if {[get_property $best slack_max] <= 0} break
      lappend buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $best \
        -buffer_name symbol_hold -net_name symbol_hold]
    }
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  set_input_delay {*}$core -min 0 [get_ports sym_*]
}
