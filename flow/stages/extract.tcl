source [file dirname [info script]]/../common/stage.tcl

# One extraction with the platform's rules, in a session of its own: the
# extractor drops the router's patches from the wires it reads, and a
# detailed route after it stops on the non-orthogonal pieces (DRT-1010).
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
