source [file join [file dirname [info script]] .. grade_150.sdc]
source [file join [file dirname [info script]] .. epd_quad func_mode.sdc]
