# Abstract of one level
read_db $::env(DATABASE)

# Block every routing layer of the level over the whole outline
# The abstract bloats only the shapes that a layer holds, which on a routed
# level leaves a strip along each edge open to the routes above. The pins stay
# reachable from outside the outline, as on any hard macro.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name $::env(BLOCKED_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "handoff: no layer $name in the technology"
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "handoff: wrote $::env(LEF)"
