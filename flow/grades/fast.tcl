# Layout settings of the 1.1 GHz speed grade (doc/plan.rst, Speed grades)
# Sourced at the end of flow/settings.tcl when GRADE_TCL names this file.
