source flow/lib/open.tcl
read_db $build_dir/6_1_grt.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# PIN ACCESS
# The router's own access analysis, ahead of detailed routing. A pin without an access point shows up as
# DRT-0073, which the make rule counts.
pin_access -verbose 1
puts "pin_access: analysis finished"
