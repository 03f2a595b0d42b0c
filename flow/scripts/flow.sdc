# =============================================================================
# flow.sdc
# Flow entry to a level's constraints
# =============================================================================

# ORFS copies this file into its results folder. The constraints themselves
# source their neighbours, so they are read from their own place.
source $::env(FLOW_SDC)
