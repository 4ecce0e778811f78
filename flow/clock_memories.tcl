# register-file gates on the register tree, fed from the tap that serves
# their place, since the leaves' own balancing would wait for the macros' far
# pins
foreach memory $memories {
    lassign $memory iterm source
    $iterm connect $source
}
puts "cts: [llength $memories] register-file gates on their taps"
detailed_placement
