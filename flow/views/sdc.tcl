# Both corners that sign-off times, so that each reference pin suits both
set corners {SS FF}
source flow/views/load.tcl
set mode $::env(VIEWS_MODE)
foreach corner $corners {
  read_corner_spef $corner
}

# CONSTRAINTS
# Read as sign-off reads them, on the built tree, and written out with each port budget bound to
# its reference pin, so that the file needs nothing of this machine. A number that the constraints
# take from the mean arrival, such as the cluster's bound on its core reset into the fabric domain,
# is the slow corner's.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
read_sdc constraints/${level}_scan.sdc
write_sdc -no_timestamp $views/${level}_$mode.sdc
