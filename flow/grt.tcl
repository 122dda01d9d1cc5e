# Before global routing

# Layer capacitance for the repairs at global route
# The platform's layer values come from a correlation on small designs. On route_5 the sign-off
# extraction at the slow corner (the kit's RC rules, capacitance times 1.12) gave nets of over
# 100 fF a median of 1.19 to 1.27 times the capacitance that these values give on the same global
# routes, and up to 1.9 times in the tail; the worst such nets then broke the slew limit by up to
# 47% after routing, where global route had seen three slew misses in all. Metal2 to Metal5 are
# given 1.2 times the platform's capacitance here, before the repairs of this stage; SLEW_MARGIN
# and CAP_MARGIN (flow/config.mk) cover part of the tail.
foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.2 * $capacitance}]
}

# Setup repair at global route without the buffer move
# With buffer removal off, the rebuffer move grows chains of one-load buffers on the side branch of
# a critical net, one buffer a round (flow/chains.tcl). In route_16 the global-route repair ended
# at -1.086 ns on such a chain in u_merge. The tree stage removes its chains, and this stage's
# repair sizes, swaps pins, clones and splits loads but adds no chain.
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
