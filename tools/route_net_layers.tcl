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
