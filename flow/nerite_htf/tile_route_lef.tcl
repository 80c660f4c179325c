# Tile view for the top's routers

# The global router copies a macro's obstruction on the layer below its
# top routing layer onto that layer as well, and halves the top layer over
# it where its vias are wide. With the tile's Metal4 obstruction, Metal5
# had no capacity over the tiles in a Metal2-Metal5 route. The top reads
# this copy without that obstruction and blocks Metal4 over each tile with
# a routing obstruction of its own (macro_halo.tcl), which the routers
# take layer by layer. The hand-off view keeps the full obstruction.
#
# usage: tclsh tile_route_lef.tcl TILE_LEF ROUTE_LEF
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# Drop the Metal4 obstruction
set pattern "\n    LAYER Metal4 ;\n     RECT \[^;\]* ;"
set count [regsub -all $pattern $text "" text]
if {$count != 1} {
  error "tile_route_lef: expected one Metal4 obstruction in $source, found $count"
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "tile_route_lef: wrote $target without the Metal4 obstruction"
