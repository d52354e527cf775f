set constraint_mode shift
source [file join [file dirname [info script]] dtl_partition_func.sdc]
