# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed checkpoint, written as SPEF
# ----------------------------------------------------------------------------

source flow/common/load.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the checkpoint is not written back.
set checkpoint $::env(CHECKPOINT)
read_checkpoint $checkpoint
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$checkpoint.spef
