# Synthesis of the changed RTL names the window registers after the ports that they drive, where
# the released netlist packs both ports' words into one array ({1} is the bit, {1+64} the bit
# plus 64).
u_slab_fetch\.window_even_low\\\[(\d+)\\\] u_slab_fetch.window_low\[0\]\[{1}\]
u_slab_fetch\.window_odd_low\\\[(\d+)\\\] u_slab_fetch.window_low\[0\]\[{1+64}\]
u_slab_fetch\.window_even_high\\\[(\d+)\\\] u_slab_fetch.window_high\[0\]\[{1}\]
u_slab_fetch\.window_odd_high\\\[(\d+)\\\] u_slab_fetch.window_high\[0\]\[{1+64}\]
