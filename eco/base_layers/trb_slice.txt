# Base layers of the trb_slice hand-off database, written by scripts/base_digest.tcl
b6b0e0324ee4ff0af7cd274da0b2440227c6de3cf80f78f5076bac7eecdc0bfa 51075 trb_slice
