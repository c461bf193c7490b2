# Functional mode: scan_en held low
set sdc_mode func
source [file join [file dirname [info script]] lane.sdc]
