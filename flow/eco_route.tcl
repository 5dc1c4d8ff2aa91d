# ECO nets routed alone
#
# Every other net of this DEF is a special net, its wires fixed shapes, so
# the router can neither move nor reroute it. The ECO's nets are kept to
# M1 to M4, below the clock trunks and the wide upper layers. M1 is open to
# them because a used spare's pins stand between its neighbours' tied pins,
# and with M2 alone the router left spacing violations there (7 at a
# checker NAND2).

source [file join [file dirname [info script]] setup.tcl]
read_def $::env(ECO_HELD_DEF)

set_routing_layers -signal M1-M4
global_route -allow_congestion -verbose

# A cluster's pins stand close, and the cluster's tie net runs beside them,
# so a pass can end with a few spacing violations there. Further passes go
# on from the wires that the last one left.
proc route_violations {} {
  global reports_dir
  detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $reports_dir/eco_route_drc.rpt -verbose 1
  set stream [open $reports_dir/eco_route_drc.rpt]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}
set violations [route_violations]
for {set pass 2} {$violations && $pass <= 3} {incr pass} {
  set violations [route_violations]
}
puts "eco route: $violations violations"
if {$violations} {
  error "the ECO's nets did not route clean, see $reports_dir/eco_route_drc.rpt"
}
write_def $::env(ECO_ROUTED_DEF)
