# set_net_routing keeps each net to the range in both routers and is saved in the database, so the
# detailed route stage finds it again; nets that repairs put behind new buffers take it over. Wire
# into a pin may leave the range.
proc llc_net_layers {nets layers} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set_net_routing -layers $layers [get_nets $names]
  puts "net layers: [llength $names] nets on $layers"
}

# set_net_routing -max_length has both routers route the net first and give way last, so that it does
# not detour through a crowded region; the length is in microns
proc llc_net_max_length {net length} {
  set_net_routing -max_length $length [get_nets [$net getName]]
  puts [format "net length: %s at most %.1f um" [$net getName] $length]
}
