# Before legalization: release the spine's band fences, whose members global placement has put in place
# (see bands.tcl)
source $::env(TOP_FLOW)/bands.tcl
release_spine_bands
