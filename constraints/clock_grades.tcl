# Speed grades

# Core clock period of each grade, in ps
set grade_periods {850 1176.0 950 1052.0}

# Take the grade from the build, 850 MHz when none is named
set grade 850
if {[info exists ::env(CLOCK_GRADE)]} {
    set grade $::env(CLOCK_GRADE)
}
if {![dict exists $grade_periods $grade]} {
    error "constraints: no speed grade $grade, only [dict keys $grade_periods]"
}
set period [dict get $grade_periods $grade]
