set constraint_mode shift
source [file join [file dirname [info script]] katherine_dtl_func.sdc]
