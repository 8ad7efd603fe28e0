# The final report in sign-off's reading, without the lane budgets
set ::env(FINAL_READING) signoff
source [file join [file dirname [info script]] final_report.tcl]
