# PARTITION SPARE CLUSTERS
# Most partition registers are behind clock gates, so each cluster is
# anchored on a flop of the clock port's own branch.
set spare_plan {
    {phase general I_core_clk {registers {^U_phase_column_seq_block\.}}}
    {msg   general I_core_clk {registers {^U_unit_column_msg_block\.S_stage_(valid|wta)}}}
    {load0 general I_core_clk {registers {^S_load_} 2 0}}
    {load1 general I_core_clk {registers {^S_load_} 2 1}}
}
