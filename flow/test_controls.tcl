# The layout is closed for the functional and the shift mode at once. scan_en and test_mode stay
# free, so that both get buffer trees and that the shift paths and the direct reset paths get
# repaired. Each mode holds both ports at a constant, so their own changes are never timed.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
