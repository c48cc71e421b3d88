source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB)

# The markers bound what read_sdc prints, which must be nothing.
puts "read_sdc begins"
read_sdc $::env(SDC)
puts "read_sdc ends"

write_sdc $::env(OUT)
