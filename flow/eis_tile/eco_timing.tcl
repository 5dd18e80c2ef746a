# eis_tile timing ECO on the routed tile

# Repair setup, then hold on the extracted parasitics, with the scan enable
# free for the shift paths and the margins of the tree's repair
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
