lassign $argv template job_dir top netlist threads liberty_files

set in [open $netlist]
set text [read $in]
close $in

# scan outputs leave the comparison, as they do in the reference
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> ports]} {
    puts stderr "equiv_job: no module $top in $netlist"
    exit 1
}
set port_list [string range $text {*}$ports]
set kept [lsearch -all -inline -not -regexp [split $port_list ,] {^\s*scan_out\s*$}]
set text [string replace $text {*}$ports [join $kept ,]]
if {[regsub {output\s*(\[[0-9]+:[0-9]+\])?\s*scan_out\s*;} $text {wire \1 scan_out;} text] != 1} {
    puts stderr "equiv_job: no scan_out output in $netlist"
    exit 1
}

set out [open $job_dir/in/netlist.v w]
puts -nonewline $out $text
close $out

set in [open $template]
set job [read $in]
close $in

set quoted [join [lmap file $liberty_files {format '%s' $file}] {, }]
set job [string map [list @TOP@ $top @LIBERTY@ $quoted @THREADS@ $threads] $job]

set out [open $job_dir/job.yaml w]
puts -nonewline $out $job
close $out
