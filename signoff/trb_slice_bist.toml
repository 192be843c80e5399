# Monywa-TRB slice partition: power and drop of the BIST run

include = "signoff/trb_slice_common.toml"

# Design review R6: the March test of the slice's macros, one at a time, is
# held against the power virus. The window is the BIST run itself.
[power]
workload = "+test=bist +seed=11"
mode     = "mbist"
from_ns  = "bist_window_start_ns"
to_ns    = "bist_window_end_ns"
