# The router's own clean-up of markers left by detailed_route, and its check
# of the wiring by metal alone.
puts "markers left after finish_route: [finish_route]"
puts "wiring faults: [check_wiring]"
