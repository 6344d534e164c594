# Last routing markers

# Mend the markers that detailed routing leaves, on the routed database. The
# top's route ended with one short that extraction then refused.
set left [finish_route]
puts "Route finish: $left markers left"
