# Mode constraint checks on the placed netlist

source $::env(SCRIPTS_DIR)/util.tcl

# Read the libraries, with the clock gate's falling arc mended
# The kit conditions the ICG's CLK to GCLK fall arc on "(ENA) + (!ENA * SE)", and OpenSTA then
# passes no rising edge through a gate that scan_en holds open. In shift mode every register
# behind a gate would look unclocked, so the sequential libraries are read from copies without
# that condition.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[string match *_SEQ_* [file tail $library]]} {
            set file [open $library]
            set text [read $file]
            close $file
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set library $::env(OBJECTS_DIR)/mended_[file tail $library]
            set file [open $library w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty -corner $corner $library
    }
}

# Read the detailed placement, or the database that LQ_PLACE_DB names
set database 3_place.odb
if {[info exists ::env(LQ_PLACE_DB)]} {
    set database $::env(LQ_PLACE_DB)
}
puts "Reading $database"
read_db $::env(RESULTS_DIR)/$database

# Read the mode's own SDC as sign-off reads it, with scan_en held
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set mode $::env(LQ_MODE)
set sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
puts "Reading $sdc"
tee -variable messages -quiet "read_sdc $sdc"
puts $messages

# Fail on any warning while reading, such as a name that matches nothing
set failures [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]

# Fail on unconstrained endpoints, unclocked registers and the rest of check_setup
tee -variable messages -quiet "check_setup -verbose"
puts $messages
lappend failures {*}[regexp -all -inline -line {^Warning:.*$} $messages]

# Report the verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Constraint checks in $mode mode: [llength $failures] failed"
    exit 1
}
puts "Constraint checks in $mode mode: all passed"
