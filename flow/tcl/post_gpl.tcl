# After global placement: the scan stitch, then the spare cells, which stay off the chains

source $::env(SCAN_STITCH_TCL)
source $::env(SPARES_TCL)
