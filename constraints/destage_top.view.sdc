set timing_view 1
source [file join [file dirname [info script]] destage_top.func.sdc]
