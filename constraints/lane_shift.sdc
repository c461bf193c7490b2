# Scan shift: scan_en held high, both clocks at 100 MHz
set sdc_mode shift
source [file join [file dirname [info script]] lane.sdc]
