# ==============================================================================
# layout_noise.tcl: laypnr noise cures off at the top
# ==============================================================================

# laypnr buffers nets into and over the hardened tiles against crosstalk,
# which no limit of the unit asks for. At the top that took 14,000 buffers
# and overflowed the strip, so the cures are turned off. The setting is kept
# in the database for the later steps.
set_signoff_parts -noise_cures 0
