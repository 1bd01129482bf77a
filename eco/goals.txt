# The release 1.1 ECO's own targets, as [[goal]] entries of the ECO sign-off configurations
# (eco/signoff_configs.py). Each line: LEVEL FIGURE max|value NUMBER # how it follows from the patch.
# The derivation is in runs/19_release_1_1.rst.
acq_accum cells_added max 40 # the patch's 30 cells (the flag register, 21 gates of its input, 8 OR gates), and up to 10 buffers or cells of the timing repair
acq_accum cells_removed max 0 # the patch gates live nets and removes no cell; the sweep finds none dead
acq_accum cells_moved max 0 # every start cell is locked while the new cells are placed
acq_accum nets_rerouted max 600 # the nets that the patch and repair touch, routed again, and the neighbours whose wires the detailed router moves to make way for them
acq_top cells_added max 0 # the top keeps release 1.0's cells
acq_top cells_removed max 0 # the top keeps release 1.0's cells
acq_top cells_moved max 0 # the top keeps release 1.0's places
acq_top nets_rerouted max 0 # the top keeps release 1.0's wires
