# Place-and-route settings for the top's layout stages
# Repairs leave nets into and over the slices alone: no limit asks for crosstalk cures,
# and at the top they took 18,000 buffers and overflowed the corridor.
set_signoff_parts -noise_cures 0

# The top's hold repair pads only the ends that miss its margin. By default it also pads
# ends that meet the margin narrowly, and its estimates before extraction put clk's tree
# up to 70 ps late, so it padded paths that extraction shows 40 ps or more clear: about
# 10,000 hold cells for 6,891 flops.
set top_hold_repair_options {-hold_missed_only}
