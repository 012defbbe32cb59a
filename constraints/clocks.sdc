# Clocks

# Speed grade: 1125 is the 1.125 GHz block of every release, 1200 the grade of release 1.1 at 1.2 GHz
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
} else {
    set grade 1125
}
set grade_periods {1125 888.9 1200 833.3}
if {![dict exists $grade_periods $grade]} {
    error "GRADE is '$grade', expected one of [dict keys $grade_periods]"
}
set core_period [dict get $grade_periods $grade]
set tester_period 10000

# In shift both clock ports carry the tester's clock
if {$sdc_mode eq "func"} {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
} else {
    create_clock -name clk -period $tester_period [get_ports clk]
    create_clock -name reg_clk -period $tester_period [get_ports reg_clk]
}

# Every port gets 30% of the tester's period in shift
set shift_budget [expr {0.3 * $tester_period}]

set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Clock transition
# Set for SS, where it binds. 70 ps at SS keeps register clock pins under the sign-off limit of 60 ps
# at TT.
set clock_transition_limit 70
set_max_transition -clock_path $clock_transition_limit [get_clocks {clk reg_clk}]

# Tree latencies
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
