# Settings of the ECO stage for this level, read after setup.tcl; only the ECO stage's stamp holds this file, so a
# change here runs no earlier stage again.

# Hold is repaired to 20 ps here. The changed nets are estimated from their places, and in r20 a survivor output
# register read +10.0 ps of hold on that estimate and -3.9 ps at FF once routed and extracted (out_data[29] to
# surv_data[29], whose capture clock arrived 73 ps after the launch).
set hold_margin 20
