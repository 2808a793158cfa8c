source [file dirname [info script]]/../common/stage.tcl

# Not yet run. This stage will open 3_place, build the trees from the block's
# clock.tcl, reread the constraints with the tree built so that port budgets
# count from the mean clock arrival, repair hold at the fast corner and setup
# at the slow one in both modes, legalize and save 4_cts.
utl::error FLW 40 "the clock tree stage is not written yet"
