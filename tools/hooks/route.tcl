# Crosstalk repair buffered 11,245 nets beside the slices at the top, and no limit asks for it
set_signoff_parts -noise_cures 0
