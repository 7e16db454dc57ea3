source [file join [file dirname [info script]] setup.tcl]

set layout [env_or HANDOFF_LAYOUT $results_dir/6_final.odb]
set handoff_dir [env_or HANDOFF_DIR $results_dir/handoff]
file mkdir $handoff_dir

if {[file extension $layout] eq ".def"} {
  read_physical_views
  read_def $layout
} else {
  read_db $layout
}
set top [[ord::get_db_block] getName]

# abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# netlists
# bond pads, pad corners and pad fillers carry no logic, so only the netlist with supplies keeps them
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $handoff_dir/$top.v
write_verilog -include_pwr_gnd $handoff_dir/${top}_pg.v

# constraints by mode, with the shared files read in
proc resolved_sdc {path} {
  set text ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      append text "# $name\n" [resolved_sdc [file join [file dirname $path] $name]]
    } else {
      append text $line "\n"
    }
  }
  close $handle
  return $text
}

set constraints_dir [env_or HANDOFF_CONSTRAINTS $project_dir/constraints]
foreach mode {func shift capture} {
  set handle [open $handoff_dir/${top}_$mode.sdc w]
  puts -nonewline $handle [resolved_sdc $constraints_dir/${top}_$mode.sdc]
  close $handle
}

puts "handoff: [file tail $layout] written as LEF, netlists and constraints of $constraints_dir in $handoff_dir"
