# Partition settings with the pins moved west on Metal4

set pin_side west
set pin_layer Metal4
