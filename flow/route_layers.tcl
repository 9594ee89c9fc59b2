# Metal2 keeps a third of its capacity and Metal3 a little over half, which moves wires
# upward and shortens detailed routing. At half, one Metal3 edge in the logic below the
# inverse engine's banks stayed a track over in Rev A's first run at 8.85 ns.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# BESIDE THE MACROS

# The SRAMs stand flush with the core's edge, and wires squeezed between them and the die
# edge overflowed the narrow gcells there. That strip of the margin gets obstructions on
# the layers that run along it, which the final DEF drops again. Pins cross the margins
# on the other layers. Region adjustments would serve too, but only the last one given
# for a layer holds.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set strips {}
    if {[$box xMin] - [$core xMin] < $halo} {
        lappend strips [list [$die xMin] [expr {[$box yMin] - $halo}] \
            [$core xMin] [expr {[$box yMax] + $halo}]] {Metal2 Metal4}
    }
    if {[$core xMax] - [$box xMax] < $halo} {
        lappend strips [list [$core xMax] [expr {[$box yMin] - $halo}] \
            [$die xMax] [expr {[$box yMax] + $halo}]] {Metal2 Metal4}
    }
    if {[$core yMax] - [$box yMax] < $halo} {
        lappend strips [list [expr {[$box xMin] - $halo}] [$core yMax] \
            [expr {[$box xMax] + $halo}] [$die yMax]] {Metal3}
    }
    foreach {strip layers} $strips {
        foreach layer $layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
        }
    }
}
