source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/r2/settings.tcl
read_db $results_dir/3_place.odb

set block [ord::get_db_block]

# The routing stage joins the spare inputs to their tie nets after every other net is routed. Until
# then each spare flop's data input has no driver, which the early sign-off takes for an unconstrained
# endpoint, so its copy of the placement gets the plan's connections now.
set tie_nets [dict create]
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} {
    dict set tie_nets [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 0
}

set plan [open [env_or POOL_PLAN $results_dir/pool_plan.tsv]]
set tied 0
while {[gets $plan line] >= 0} {
  lassign [split $line \t] kind name pin net_name
  if {$kind ne "pin" || ![dict exists $tie_nets $net_name]} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm isInputSignal]} {
    $iterm connect [dict get $tie_nets $net_name]
    incr tied
  }
}
close $plan
puts "early: $tied spare inputs on [dict size $tie_nets] tie nets"

write_def $results_dir/3_place_early.def
