source [file join [file dirname [info script]] .. common power.tcl]

# Port buffering passes by a few address inputs that feed logic directly
# (haddr[0] and [1] in run top-so-2), and timing repair later removes
# the buffers of others (haddr[4] to [6]), while sign-off wants a buffer at
# every input that switches. Each such input gets one here, ahead of the
# design repair, and every input's first buffer is kept from removal.
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk hclk scan_en test_mode}} {
    continue
  }
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set unbuffered 0
  foreach pin $loads {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match BUF* $master]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -net $net -buffer_cell $::env(TOP_PORT_BUFFER) -buffer_name port_buffer
    incr buffered
  }
}
puts "inputs buffered here: $buffered"

set kept 0
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk hclk scan_en test_mode}} {
    continue
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set_dont_touch $cell
      incr kept
    }
  }
}
puts "input buffers kept from removal: $kept"
