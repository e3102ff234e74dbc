# Libraries at the slow and fast corners

# Hold is repaired at both corners from the clock tree on. The macros have
# one view, which serves both corners under the 10% derate of the SDC.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
# A top adds its partition's view of each corner.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) [expr {[info exists ::env(BLOCK_SLOW_LIB)] ? $::env(BLOCK_SLOW_LIB) : ""}]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) [expr {[info exists ::env(BLOCK_FAST_LIB)] ? $::env(BLOCK_FAST_LIB) : ""}]] {
  read_liberty -corner fast $lib
}

source flow/scripts/mirror.tcl
