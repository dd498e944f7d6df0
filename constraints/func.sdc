# Functional mode constraints

set cqm_mode func
source [file join [file dirname [file normalize [info script]]] cqm.sdc]
