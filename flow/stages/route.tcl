source [file dirname [info script]]/../common/stage.tcl

# Not yet run. This stage will open 4_cts, set the global-route layer
# adjustments, route globally with antenna repair, route in detail on Metal2
# to Metal5 and save 5_route.
utl::error FLW 50 "the routing stage is not written yet"
