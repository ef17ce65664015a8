# Clock periods of each speed grade, in ps

# The grade is 1500 unless the mode's own file names another before sourcing this one
set clock_periods {
    1500 {clk_link 666.6 clk_fab 833.3 pclk 5000}
    1600 {clk_link 625.0 clk_fab 833.3 pclk 5000}
}
if {![info exists ::clock_grade]} {
    set ::clock_grade 1500
}
set link_period [dict get $clock_periods $::clock_grade clk_link]
set fab_period [dict get $clock_periods $::clock_grade clk_fab]
set apb_period [dict get $clock_periods $::clock_grade pclk]
