# Top layout hook

# Leave out noise cures
# The router's repair buffers resets, inputs of blocks and wires over blocks
# against switching neighbours by default. No limit of the specification or
# of sign-off asks for it, and at the top it put in about 20,000 of the
# 42,000 buffers of release 1.0.
set_signoff_parts -noise_cures 0
