# Scan shift constraints

set cqm_mode shift
source [file join [file dirname [file normalize [info script]]] cqm.sdc]
