# Chalcedony-TCE release 1.3, functional mode: release 1.2's constraints and the stall flag's snapshot.
source [file join [file dirname [info script]] tce_func.sdc]
source [file join [file dirname [info script]] tce_stall.sdc]
