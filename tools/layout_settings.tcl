# Settings of the layout tool's own, read by every stage with its database

# The tool's repairs also buffer nets into and over hardened blocks against crosstalk. Neither sign-off's
# timing nor any limit asks for that, and at the top it took some 7,000 buffers, so it is turned off.
set_signoff_parts -noise_cures 0
