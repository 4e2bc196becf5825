set macro sky130_sram_1kbyte_1rw1r_32x256_8
set source_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out_dir [lindex $argv 0]
file mkdir $out_dir

# LEF
# The macro's LEF carries no antenna values, so the router would never
# protect the nets into it. Every input pin gets the gate area that the
# kit's smallest cell inputs have.
set in [open $source_dir/lef/$macro.lef]
set lef [read $in]
close $in

set patched {}
set inputs 0
foreach line [split $lef \n] {
    lappend patched $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
        lappend patched "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
set out [open $out_dir/$macro.lef w]
puts -nonewline $out [join $patched \n]
close $out

# LIBERTY
# The 0.04 ns limit on addr and wmask is met by no cell through a wire,
# and it stops repair_design at the slow corner. The copy drops it, so
# those pins are held to the design-wide 1.5 ns of the constraints.
set in [open $source_dir/lib/${macro}_TT_1p8V_25C.lib]
set lib [read $in]
close $in

set patched {}
set dropped 0
foreach line [split $lib \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    lappend patched $line
}
set out [open $out_dir/${macro}_TT_1p8V_25C.lib w]
puts -nonewline $out [join $patched \n]
close $out

# Both edits must find what they expect, or the views are not the ones
# the constraints were written for
if {$inputs != 57 || $dropped != 3} {
    puts stderr "sram_views: $inputs input pins and $dropped slew limits, expected 57 and 3"
    exit 1
}
puts "sram_views: $inputs antenna values added, $dropped slew limits dropped"
