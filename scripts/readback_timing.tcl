set output [open $env(READBACK_OUTPUT) w]

# design
foreach library $env(READBACK_LIBERTY) {
  read_liberty $library
}
read_verilog $env(READBACK_NETLIST)
# the supply pins of the netlist with supplies have no liberty pin, and each one would be reported
suppress_msg 201
link_design $env(READBACK_TOP)

# parasitics, judged on nets that drive a load
if {[info exists env(READBACK_SPEF)]} {
  read_spef $env(READBACK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  set section ""
  set loaded 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      puts $output "annotation_$section\t$count"
      continue
    }
    if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    if {$section eq "partial"} {
      puts $output "partial\t$name"
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    # an open output, such as a spare cell's, has no net
    set loads 0
    set net_name ""
    if {$net ne "" && $net ne "NULL"} {
      set net_name [get_full_name $net]
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts $output "unannotated\t$name\t$net_name\t$loads"
  }
  foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  puts $output "loaded_nets\t$loaded"
}

# constraints as the sign-off reads them, with the tree propagated
read_sdc $env(READBACK_SDC)
set_propagated_clock [all_clocks]

# worst path through each port
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  foreach side {max min} {
    if {[sta::port_direction $port] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts $output "port\t$name\t$side\tnone"
      continue
    }
    set end [lindex $ends 0]
    puts $output [format "port\t%s\t%s\t%.6f\t%s\t%s" $name $side [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

close $output
puts "read-back timing: written to $env(READBACK_OUTPUT)"
