# Removal of the resets in shift mode, on the tree stage's database

# The tree stage and global route time the functional mode only, where the
# resets have no hold check, so removal at the reset synchronizers went
# unrepaired until the final stage: on run m14 it read -67 ps in shift mode
# at global route and -55 ps once routed, and lost at most 4 ps between
# the two. Both modes are opened as in the final stage, and delay buffers go
# ahead of the failing reset pins, with the flow's hold margin to spare.

source $::env(SCRIPTS_DIR)/util.tcl
source flow/timing_modes.tcl

aoa_eco::open_design $::env(AOA_ODB) $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
aoa_eco::read_modes $::env(AOA_SDC_FILE)
estimate_parasitics -placement
aoa_eco::report tree

# Delay buffers
aoa_eco::repair_removal $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_R
set padding [expr {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $padding -right $padding
detailed_placement
check_placement
estimate_parasitics -placement
aoa_eco::report removal

write_db $::env(AOA_OUT)
