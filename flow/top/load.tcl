# Load a stage of the top at the slow corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(VIEW_DIR)/$::env(BLOCK)_slow.lib] {
  read_liberty $lib
}
read_db $::env(STAGE_DIR)/$::env(INPUT).odb
read_sdc $::env(SDC_FILE)

# Estimate wires on the top's layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# Keep repair to the cells that synthesis may use
set_dont_use $::env(DONT_USE_CELLS)

source flow/scripts/mirror.tcl
