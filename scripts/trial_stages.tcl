# Message stage of a register's data pin, or 0. Stage 7 ends at the link
# output registers and the local message register.
proc stage_of {name} {
    set stages {
        1 {U_unit_column_msg_block\.A_sum\[}
        2 {U_unit_column_msg_block\.(A_sum_held|S_group_min|S_group_trunc|S_group_index)\[}
        3 {U_unit_column_msg_block\.(A_offset|S_clip|S_label)\[}
        4 {U_unit_column_msg_block\.A_(fwd|bwd)_near\[}
        5 {U_unit_column_msg_block\.A_(fwd|bwd)_two\[}
        6 {U_unit_column_msg_block\.(G_finish_\w+\.)?A_(fwd_mid|bwd_mid|pass_min|fwd_low|bwd_high)\[}
        7 {(O_left_msg|O_right_msg|S_local_msg)\[}
    }
    foreach {stage pattern} $stages {
        if {[regexp "^$pattern.*/D\$" $name]} {
            return $stage
        }
    }
    return 0
}
