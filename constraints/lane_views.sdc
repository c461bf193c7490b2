# Timing views of the hardened lane: functional clocks, no outside driver
set sdc_mode views
source [file join [file dirname [info script]] lane.sdc]
