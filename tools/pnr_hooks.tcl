# The router's repair buffers nets against crosstalk, which no limit of the project asks for, and
# over the tiles that took thousands of buffers.
set_signoff_parts -noise_cures 0
