# CROSSTALK CURES OFF
# laypnr's repair buffers nets against coupling noise even without a sign-off
# aim. No limit of the project asks for it, and the buffers would only cost
# area and tracks, so it stays off from the clock tree on.
set_signoff_parts -noise_cures 0
