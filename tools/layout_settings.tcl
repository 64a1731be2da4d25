# LAYOUT SETTINGS
# Read by every layout stage once its database is open.

# No limit of the sign-off asks for cures of crosstalk. At the top they put about 8,000 buffers on the
# wires into and over the slices and overflowed the channels between them.
set_signoff_parts -noise_cures 0
