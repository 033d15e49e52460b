# Top power grid

array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer values} {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -starts_with POWER
}

# Rails, M5 and M6 straps where the top has cells, M7 over everything
# The M7 straps are the block's supply pins. The lanes block M5 and M6, so
# those straps stop at the lane outlines.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
straps top M5 $floorplan(straps,M5)
straps top M6 $floorplan(straps,M6)
straps top M7 $floorplan(straps,M7)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias from M6 to M7 stand 80 nm apart here, since the kit's default arrays
# break the V6 spacing that the DRC deck asks for.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Lanes: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name lanes -macro -cells fmap_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}

# Banks: their M4 supply pins meet the M5 straps across them
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
