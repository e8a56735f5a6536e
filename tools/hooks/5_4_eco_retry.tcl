# the second repair round retries as the first does
source [file join [file dirname [info script]] 5_3_eco_retry.tcl]
