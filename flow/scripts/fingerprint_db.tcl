# the fingerprint of a database written by an earlier run (EBP_IN), without
# timing, into EBP_OUT (flow/scripts/fingerprint.tcl)
source [file dirname [info script]]/open.tcl
ebp_fingerprint [file rootname [file tail $::env(EBP_IN)]] $::env(EBP_IN) $::env(EBP_OUT)
