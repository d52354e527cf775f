# clock tree checks
# The checks are OpenROAD Tcl. The layout tool runs them on two threads, since it times the
# flat hierarchy of both levels in under a minute, where OpenSTA takes several.
CLOCK_CHECK_TOOL := laypnr -no_init -no_splash -exit -threads 2
