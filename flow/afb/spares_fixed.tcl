# after detailed placement: the spare groups stay where the legalizer put them (flow/afb/spares.tcl)
source $::env(AFB_HOME)/flow/afb/spares.tcl
afb_spare_fix
