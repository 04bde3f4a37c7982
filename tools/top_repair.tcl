# No limit of the sign-off asks for crosstalk cures. Left on, repair on global
# routes buffered 7,271 nets into or over the slices (RSZ-9972).
set_signoff_parts -noise_cures 0
