source [file join [file dirname [info script]] .. grade_133.sdc]
source [file join [file dirname [info script]] shift_mode.sdc]
