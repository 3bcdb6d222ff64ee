# Placement and repair constraints

# Leave scan_en and scan_mode free, so that repair also sees the shift paths and pads them for hold.
set scan_controls_free 1
source constraints/func.sdc
