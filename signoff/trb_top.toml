# Monywa-TRB top level: sign-off on the power-virus workload

include = "signoff/trb_top_common.toml"

# Power, drop and the handed-over activity come from the bench's power-virus
# window (requirement 5), not from the whole run with its reset,
# configuration, idle wait and drain.
[power]
workload = "+test=workload +seed=12"
from_ns  = "power_window_start_ns"
to_ns    = "power_window_end_ns"
