# Monywa-TRB top level: power and drop of the BIST run

include = "signoff/trb_top_common.toml"

# Design review R6: every engine runs its March test at once, each on one
# macro at a time, and the whole is held against the power virus. The window
# is the BIST run itself. Each slice draws what its own BIST run drew: make
# signoff-bist runs this file through a configuration that
# scripts/bist_top_config.py writes from the slice's BIST report. Run alone,
# it takes each slice at the power of the slice's own sign-off run.
[power]
workload = "+test=bist +seed=11"
mode     = "mbist"
from_ns  = "bist_window_start_ns"
to_ns    = "bist_window_end_ns"
