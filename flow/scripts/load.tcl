# Libraries of every stage

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

source flow/scripts/mirror.tcl
