set constraint_mode idle
source [file join [file dirname [info script]] katherine_dtl_func.sdc]
