# MBIST mode
set mbist_enable 1
source [file join [file dirname [info script]] functional.sdc]
