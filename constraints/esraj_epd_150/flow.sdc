source [file join [file dirname [info script]] .. grade_150.sdc]
source [file join [file dirname [info script]] .. esraj_epd flow_mode.sdc]
