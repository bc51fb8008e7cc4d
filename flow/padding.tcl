# Placement padding

# Give flops, full adders and every master with five or more signal pins one
# site on each side. This is a manufacturability rule of the product.
source $::env(PROJECT_ROOT)/scripts/padding_masters.tcl
set padded [padding_masters]
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site each side on [llength $padded] masters"
