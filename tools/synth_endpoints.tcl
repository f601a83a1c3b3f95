# Arguments: netlist, top, constraints, endpoint list
lassign $argv netlist top sdc endpoints
set platform $env(FLOW_HOME)/platforms/sky130hd

read_liberty $env(SLOW_LIB)
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_verilog $netlist
link_design -as_written $top
read_sdc -read_dir /opt/signoff $sdc

# One line per endpoint at the period of the constraints, never at a period
# that synthesis relaxed.
report_checks -group_path_count 1000000 -format end -as_given > $endpoints
