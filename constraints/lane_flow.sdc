# Layout flow: functional clocks with scan_en free
set sdc_mode flow
source [file join [file dirname [info script]] lane.sdc]
