# Power grid

source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DIR)/floorplan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the level's grids
source $::env(FLOW_DIR)/$design/pdn_grid.tcl
pdngen

# Check supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/pdn.odb
