# laypnr's own options for the metal change stage

# The router cures antennas with repeaters unless it routes without timing,
# and a metal change adds no cell, so its route cures them with metal alone.
set ::metal_route_options {-no_timing -bridge_antennas}
