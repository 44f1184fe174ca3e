# NOISE CURES
# The router's repair buffers every net that runs into or over a hardened block against
# crosstalk, which no limit of ours asks for and sign-off does not judge. On the top that put
# 9,951 buffers on 9,539 nets at global routing and took its SLVT cells from 1,218 to 5,270.
# Slew, load and timing repair stay as they are.
set_signoff_parts -noise_cures 0
