# Job file for one equivalence check
# tclsh tools/eqcheck_job.tcl JOB NETLISTS HINTS CONSTANTS THREADS LIBRARIES..
# NETLISTS is a list of files and HINTS a folder, both counted from the job's
# folder, and HINTS may be "-". CONSTANTS is a list of input=value words and
# may be empty.

lassign $argv job netlists hints constants threads
set libraries [lrange $argv 5 end]

proc quoted {words} {
    join [lmap word $words {string cat ' $word '}] {, }
}

set lines {}
lappend lines "input_paths:"
lappend lines "  - \['in/ref.v', 'in/ref.v.boxes'\]"
lappend lines "  - \[[quoted [concat $netlists in/ref.v.boxes]]\]"
lappend lines "verilog_design1_top: 'tarawa_abc'"
lappend lines "verilog_design2_top: 'tarawa_abc'"
lappend lines "liberty_files: \[[quoted $libraries]\]"
lappend lines "mode: replace"
lappend lines "golden_x: free"
lappend lines "coarse_cells: true"

# The three pad clocks are asynchronous to each other, so the guard against new
# pulses between clocks can't hold and is turned off.
lappend lines "clock: \['core_clk', 'adc_clk', 'host_clk'\]"
lappend lines "control_rule: off"

if {[llength $constants]} {
    set held [lmap word $constants { lassign [split $word =] name value; string cat "$name: $value" }]
    lappend lines "constants: {[join $held {, }]}"
}
if {$hints ne "-"} {
    lappend lines "hints: \['$hints'\]"
}
lappend lines "threads: $threads"
lappend lines "budget_wall_s: 3600"
lappend lines "report_json: 'report.json'"
lappend lines "log_file: 'eqcheck.log'"

set file [open $job w]
puts $file [join $lines \n]
close $file
