# Functional mode
set mbist_enable 0
source [file join [file dirname [info script]] functional.sdc]
