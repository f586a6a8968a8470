# Wiring check after routing

# Stop on any open, dead end, ring or joint in the metal
# The router's own rule check sees spacing and width, not how the metal of a net joins up.
set wiring_faults [check_wiring]
puts "route: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
    error "route: $wiring_faults wiring faults"
}
