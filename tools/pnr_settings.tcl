# Place-and-route settings for the top's layout stages
# Repairs leave nets into and over the slices alone: no limit asks for crosstalk cures,
# and at the top they took 18,000 buffers and overflowed the corridor.
set_signoff_parts -noise_cures 0
