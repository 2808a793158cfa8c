source [file dirname [info script]]/../common/stage.tcl

# Not yet run. This stage will open 5_route, apply the block's eco.tcl, add
# fill, extract parasitics, write 6_final with its netlist, DEF and GDS, and
# the abstract and timing views of the routed block.
utl::error FLW 60 "the finishing stage is not written yet"
