# Base layers of the trb_top hand-off database, written by scripts/base_digest.tcl
10d4c08af4ddb601cf7de7d555dd3a8ae677a7b6be8a1f0869ea6d2593d8535d 80811 trb_top
