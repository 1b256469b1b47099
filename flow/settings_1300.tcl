# the 1.3 GHz grade: what differs from settings.tcl

# SLVT cells for setup repair
set layout_vts {LVT RVT SLVT}
