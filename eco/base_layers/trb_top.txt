# Base layers of the trb_top hand-off database, written by scripts/base_digest.tcl
a5cff1021493a9007c2fbe262c744385c4713bb59397f40de5d87b28a2b5cc3d 80566 trb_top
