source [file join [file dirname [info script]] .. .. constraints dtl_partition_func.sdc]

# library setup and hold times 5% longer in every check
set_timing_derate -late -cell_check 1.05
