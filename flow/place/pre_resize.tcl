# Placement repair hooks

source $::env(SPARE_CELLS_TCL)
source $::env(PCR_FANOUT_TCL)
