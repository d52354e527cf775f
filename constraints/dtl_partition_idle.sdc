set constraint_mode idle
source [file join [file dirname [info script]] dtl_partition_func.sdc]
