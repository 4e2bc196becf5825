# CONSTRAINTS
# A name that matches nothing and an endpoint without a constraint both
# stop the stage, since either leaves paths out of every later report.
if {![info exists sdc_mode]} {
    set sdc_mode [expr {[info exists env(SDC_MODE)] ? $env(SDC_MODE) : "func"}]
}

utl::teeStringBegin
read_sdc constraints/$sdc_mode.sdc
set sdc_log [utl::teeStringEnd]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]

set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]
set setup_warnings [regexp -all -line {^Warning: } $setup_log]
if {$unmatched || $setup_warnings} {
    puts stderr "check_sdc: $sdc_mode has $unmatched unmatched names and $setup_warnings check_setup warnings"
    exit 1
}
puts "check_sdc: $sdc_mode constraints clean"
