# Global route hook for xdc

source [file join [file dirname [info script]] connect.tcl]

set stage grt
source [file join [file dirname [info script]] stage_report.tcl]
