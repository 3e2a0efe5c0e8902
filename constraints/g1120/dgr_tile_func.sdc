# Functional mode: scan shift is off. The flow reads the common file alone
# and leaves scan_en free, so shift paths get hold repair there.
set_case_analysis 0 [get_ports scan_en]

source constraints/g1120/dgr_tile_common.sdc
