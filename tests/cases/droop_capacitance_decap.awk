# expect: disagrees with 50.8 fF in the decap_cells table
# The cell capacitance table with decap_12 at 45 fF at ss, where the settings give 50.8 fF
BEGIN { FS = OFS = "\t" }
$1 == "sky130_fd_sc_hd__decap_12" { $5 = "45.00" }
{ print }
