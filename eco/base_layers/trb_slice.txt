# Base layers of the trb_slice hand-off database, written by scripts/base_digest.tcl
ff964e96541174326dc40ed406967c6f0389b344cad58e7dc983d21fc8d0f9f5 50726 trb_slice
