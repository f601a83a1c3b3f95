# PARTITION SPARE CLUSTERS
# Each cluster sits beside registers on the clock port's own branch, so that
# a spare flop can take a free-running leaf. Most other registers are behind
# clock gates.
set spare_plan {
    {phase general {registers {^U_phase_column_seq_block\.} 1 0 I_core_clk}}
    {msg   general {registers {^U_unit_column_msg_block\.S_stage_(valid|wta)} 1 0 I_core_clk}}
    {load0 general {registers {^S_load_} 2 0 I_core_clk}}
    {load1 general {registers {^S_load_} 2 1 I_core_clk}}
}
