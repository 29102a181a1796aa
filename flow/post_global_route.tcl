# Antenna repair on the global routes

# The margin keeps each net 30% under the allowed ratio, since detailed routes come out longer
# than their guides.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
