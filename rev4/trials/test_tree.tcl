# Trial of revision 4: the scan_en and test_mode trees' upper levels drawn tighter, so that no net of
# theirs is long enough to pass 1.0 ns of slew at ss with sign-off's extraction under the 8 um met5
# straps (6 loads within 700 um, then 3 within 1400 um, in place of 1000 and 2500 um)
source rev4/settings.tcl
set test_tree_levels {
  {sky130_fd_sc_hd__buf_16 48 180}
  {sky130_fd_sc_hd__buf_16 8 450}
  {sky130_fd_sc_hd__buf_16 6 700}
  {sky130_fd_sc_hd__buf_16 3 1400}
}
