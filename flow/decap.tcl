# Decap in the free row space, before detailed routing

# The router then keeps its Metal1 clear of the decap. Decap placed as fill
# after routing broke the kit's rule M1.b. The largest cell that fits goes
# first, so fill cells take only the gaps of one to three sites.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement
