# SCAN CONTROLS LEFT FREE
# Read after the functional constraints from the clock tree on. With the case
# analysis lifted, hold repair sees the shift paths into every scan input, and
# the scan enable net is buffered as a signal.
source /opt/signoff/sdc.tcl
unset_case_analysis [get_ports {I_scan_en I_scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {I_scan_en I_scan_mode}]

# Both ports are static in each mode, and sign-off holds them by case
# analysis, so their own hold checks would only pad the enable and reset
# trees.
set_false_path -hold -from [get_ports {I_scan_en I_scan_mode}]
