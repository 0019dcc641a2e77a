# Chalcedony-TCE release 1.3, scan shift mode: release 1.2's constraints and the stall flag's snapshot.
source [file join [file dirname [info script]] tce_shift.sdc]
source [file join [file dirname [info script]] tce_stall.sdc]
