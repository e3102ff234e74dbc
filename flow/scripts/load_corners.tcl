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

# Let hold repair use the kit's delay cells where the level names them
# The platform's list bars every cell of fractional drive, the HB delay cells
# among them, which give more delay for their area than a BUFx2.
proc hold_cells_free {} {
  if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use $::env(HOLD_CELLS)
  }
}

proc hold_cells_bar {} {
  if {[info exists ::env(HOLD_CELLS)]} {
    set_dont_use $::env(HOLD_CELLS)
  }
}
