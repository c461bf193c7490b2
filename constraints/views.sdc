# Timing views of the estimator: functional clocks, no outside driver
set sdc_mode views
source [file join [file dirname [info script]] aoa_estimator.sdc]
