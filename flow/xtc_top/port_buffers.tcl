# Port buffering passes by a few address inputs that feed logic directly
# (haddr[0], [1] and [4] to [6] in run top-so-2), and sign-off wants a
# buffer at every input that switches. Each such input gets one here, ahead
# of the design repair that places and sizes it.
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
