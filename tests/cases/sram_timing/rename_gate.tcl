# ============================================================================
#  rename_gate.tcl    Bad input for the SRAM pin slack report
# ============================================================================

# One port gate of BAD_SOURCE_DB is renamed out of the wrapper's gate
# pattern, so the report finds 23 port gates and must fail.
read_db $::env(BAD_SOURCE_DB)
set inst [[ord::get_db_block] findInst u_bank0.u_way0_lo.u_gate0.u_cell]
$inst rename u_bank0.u_way0_lo.u_spare_cell
write_db $::env(BAD_DB)
