# own layout checks
# Flat timing runs in the layout tool on two threads. It reads the seven
# extractions and times the whole hierarchy in about 40 seconds a corner and
# under 3 GB, where OpenSTA took 12 minutes and 7.5 GB.
FLAT_TIMER := laypnr -no_init -no_splash -exit -threads 2
