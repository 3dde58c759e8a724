# The top's own edits in the ECO stage (ECO_EDIT_TCL), inside its incremental route
source $::env(TOP_FLOW)/eco_chains.tcl
source $::env(TOP_FLOW)/eco_clock_leaves.tcl
