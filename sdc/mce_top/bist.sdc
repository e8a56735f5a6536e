set timing_mode bist
source [file join [file dirname [info script]] constraints.sdc]
