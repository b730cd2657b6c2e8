# =============================================================================
# mcc_bank.ports.sdc    Bank partition port drivers and loads
# =============================================================================

# Read ahead of the mode file in the flow and at sign-off. The abstract's
# views are written without it, because the timing model would fold the
# clock port's driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
