source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB)

# The parasitics are read ahead of the constraints and the tree counts as
# built, so that the reference pins of the port budgets are chosen as in
# sign-off.
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $::env(SPEF)
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(OUT)

# The driving cell is written with the library of the first corner read, which
# a session at another corner lacks, so the cell is left to be found by name.
set file [open $::env(OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
