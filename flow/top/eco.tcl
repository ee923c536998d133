# The top's ECO stage: the flow's (flow/eco.tcl), with the constraints read again once
# the SPEF is loaded, so that the port budgets count from the register that sign-off
# picks (flow/top/sdc_reread.tcl)
source [file join [file dirname [info script]] sdc_reread.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
