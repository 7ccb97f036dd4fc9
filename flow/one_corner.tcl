# Timing views of one corner

# Read the libraries of one corner only
# With both corners loaded, a fast view would get the slow clock-to-output. The clock
# gates' falling CLK to GCLK arc carries the condition ENA + !ENA * SE, which the timer
# takes for false once scan_en is held at 1. It then drops every path through a clock gate,
# which left 6,801 endpoints of the shift mode unconstrained on r09, and the scan ports
# without arcs in the shift models. The sequential libraries are therefore read from
# copies in the build folder without that condition, in both modes.
proc read_one_corner {scene} {
    global build_dir macro_lib
    set kit_corner [dict get {slow SS fast FF} $scene]
    define_corners $scene
    set library_copies $build_dir/views_liberty
    file mkdir $library_copies
    foreach file [corner_libraries $kit_corner] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set input [open $file]
            set text [read $input]
            close $input
            set removed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
                $text {\1} text]
            if {!$removed} {
                utl::error FLW 82 "[file tail $file] holds no clock-gate arc condition to remove"
            }

            # Write each copy under a name of its own first, since sessions run side by side
            set file $library_copies/[file tail $file]
            set output [open $file.[pid] w]
            puts -nonewline $output $text
            close $output
            file rename -force $file.[pid] $file
        }
        read_liberty -corner $scene $file
    }
    read_liberty -corner $scene $macro_lib
}
