// Phase sequencer of one column: message slots, decision reads and the clear.
module column_seq_block #(
    parameter int C_LANES         = 16,
    parameter int C_TURNAROUND    = 9,
    parameter int C_SELECT_GROUPS = 2
) (
    input  logic       I_core_clk,
    input  logic       I_rst_n,
    input  logic       I_port_rst_n,                 // partition reset port, read by the checks only

    input  logic       I_tile_start,
    input  logic       I_column_odd,
    input  logic       I_left_write,
    input  logic       I_right_write,
    input  logic       I_next_cost_bank,             // cost bank that is active from the next cycle

    output logic       O_clear,
    output logic       O_tile_done,

    output logic       O_read_valid,
    output logic       O_read_wta,
    output logic [1:0] O_read_target,
    output logic [2:0] O_read_row,
    output logic        O_read_pass,
    output logic [15:0] O_cost_select  [C_SELECT_GROUPS],
    output logic [7:0]  O_above_select [C_SELECT_GROUPS],
    output logic [6:0]  O_below_select [C_SELECT_GROUPS],
    output logic [7:0]  O_left_select  [C_SELECT_GROUPS],
    output logic [7:0]  O_right_select [C_SELECT_GROUPS],

    output logic       O_left_window,                // a left or right link message may be at the port
    output logic       O_right_window,

    output logic       O_perf_read,
    output logic       O_perf_write
);

    localparam int C_SLOT_CYCLES  = 16 / C_LANES;
    localparam int C_READ_CYCLES  = 16 * C_SLOT_CYCLES;
    localparam int C_PHASE_CYCLES = C_READ_CYCLES + C_TURNAROUND;
    localparam int C_WTA_READS    = 8;
    localparam int C_WTA_CLEAR    = 8;
    localparam int C_WTA_LAST     = 10;       // depth and down message valid at the port next cycle

    localparam logic [1:0] C_init_st  = 2'b00;
    localparam logic [1:0] C_idle_st  = 2'b01;
    localparam logic [1:0] C_phase_st = 2'b11;
    localparam logic [1:0] C_wta_st   = 2'b10;

    logic [1:0] S_seq_st;
    logic [5:0] S_cycle_cnt;
    logic [3:0] S_phase_cnt;
    logic [1:0] S_seq_st_next;
    logic [5:0] S_cycle_cnt_next;
    logic [3:0] S_phase_cnt_next;
    logic       S_left_seen;
    logic       S_phase_end;

    // STATE
    assign S_phase_end = (S_cycle_cnt == 6'(C_PHASE_CYCLES - 1));

    always_comb begin
        S_seq_st_next    = S_seq_st;
        S_cycle_cnt_next = S_cycle_cnt;
        S_phase_cnt_next = S_phase_cnt;
        case (S_seq_st)
            C_init_st: begin
                S_seq_st_next = C_idle_st;
            end
            C_idle_st: begin
                if (I_tile_start) begin
                    S_seq_st_next    = C_phase_st;
                    S_cycle_cnt_next = '0;
                    S_phase_cnt_next = '0;
                end
            end
            C_phase_st: begin
                if (S_phase_end) begin
                    S_cycle_cnt_next = '0;
                    S_phase_cnt_next = S_phase_cnt + 4'd1;
                    if (S_phase_cnt == 4'd15) begin
                        S_seq_st_next = C_wta_st;
                    end
                end else begin
                    S_cycle_cnt_next = S_cycle_cnt + 6'd1;
                end
            end
            default: begin
                if (S_cycle_cnt == 6'(C_WTA_LAST)) begin
                    S_seq_st_next    = C_idle_st;
                    S_cycle_cnt_next = '0;
                end else begin
                    S_cycle_cnt_next = S_cycle_cnt + 6'd1;
                end
            end
        endcase
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_seq_st    <= C_init_st;
            S_cycle_cnt <= '0;
            S_phase_cnt <= '0;
        end else begin
            S_seq_st    <= S_seq_st_next;
            S_cycle_cnt <= S_cycle_cnt_next;
            S_phase_cnt <= S_phase_cnt_next;
        end
    end

    // READ CONTROL
    // Slot j of a phase is row 2*(j/4) of the active colour, direction j mod 4. The read controls
    // are decoded from the next state and registered, so the register-file read mux starts at a
    // flop. Every bank gets its own one-hot row select, one copy per lane group, with the target's
    // own message and the inactive cost bank already masked out, so the sum stage sees zero words
    // and needs no mask of its own. After the last read of a phase or a decision the slot and row
    // stay at their last values, so the read muxes and the sum stage do not toggle while nothing
    // is read.
    logic       S_reads_done_next;
    logic [3:0] S_slot_next;
    logic       S_read_wta_next;
    logic [2:0] S_wta_row_next;
    logic [2:0] S_read_row_next;
    logic       S_read_valid_next;
    logic [7:0] S_row_select_next;
    logic [3:0] S_bank_open_next;              // up, down, left, right: the bank is read

    assign S_reads_done_next = (S_cycle_cnt_next >= 6'(C_READ_CYCLES));
    assign S_slot_next       = S_reads_done_next ? 4'd15 : S_cycle_cnt_next[C_SLOT_CYCLES+2 : C_SLOT_CYCLES-1];
    assign S_read_wta_next   = (S_seq_st_next == C_wta_st);
    assign S_wta_row_next    = (S_cycle_cnt_next >= 6'(C_WTA_READS)) ? 3'd7 : S_cycle_cnt_next[2:0];
    assign S_read_row_next   = S_read_wta_next ? S_wta_row_next : {S_slot_next[3:2], S_phase_cnt_next[0] ^ I_column_odd};
    assign S_read_valid_next = ((S_seq_st_next == C_phase_st) && (S_cycle_cnt_next < 6'(C_READ_CYCLES)))
                            || (S_read_wta_next && (S_cycle_cnt_next < 6'(C_WTA_READS)));
    assign S_row_select_next = 8'(1) << S_read_row_next;

    always_comb begin
        for (int d = 0; d < 4; d++) begin
            S_bank_open_next[d] = S_read_wta_next || (S_slot_next[1:0] != 2'(d));
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_read_valid  <= 1'b0;
            O_read_wta    <= 1'b0;
            O_read_target <= '0;
            O_read_row    <= '0;
            O_read_pass   <= 1'b0;
            for (int g = 0; g < C_SELECT_GROUPS; g++) begin
                O_cost_select[g]  <= '0;
                O_above_select[g] <= '0;
                O_below_select[g] <= '0;
                O_left_select[g]  <= '0;
                O_right_select[g] <= '0;
            end
        end else begin
            O_read_valid  <= S_read_valid_next;
            O_read_wta    <= S_read_wta_next;
            O_read_target <= S_slot_next[1:0];
            O_read_row    <= S_read_row_next;
            O_read_pass   <= (C_SLOT_CYCLES == 2) && S_cycle_cnt_next[0];
            for (int g = 0; g < C_SELECT_GROUPS; g++) begin
                O_cost_select[g]  <= {S_row_select_next & {8{I_next_cost_bank}}, S_row_select_next & {8{!I_next_cost_bank}}};
                O_above_select[g] <= S_row_select_next & {8{S_bank_open_next[0]}};
                O_below_select[g] <= S_row_select_next[6:0] & {7{S_bank_open_next[1]}};
                O_left_select[g]  <= S_row_select_next & {8{S_bank_open_next[2]}};
                O_right_select[g] <= S_row_select_next & {8{S_bank_open_next[3]}};
            end
        end
    end

    assign O_clear     = (S_seq_st == C_init_st) || ((S_seq_st == C_wta_st) && (S_cycle_cnt == 6'(C_WTA_CLEAR)));
    assign O_tile_done = (S_seq_st == C_wta_st) && (S_cycle_cnt == 6'(C_WTA_LAST));

    // LINK WINDOWS
    // Each window is high in the cycles in which a neighbour's message may be at the partition's
    // input port, one cycle ahead of the write that the checks below allow. It is decoded from
    // the next state and registered, so it can open the clock gate of the link input register.
    // The left window is also open while the column is idle, for the column wrap, and both
    // windows are open in reset and in the init state.
    localparam int C_LINK_FIRST = C_TURNAROUND - 2;

    logic [5:0] S_link_cnt_next;
    logic       S_link_due_next;
    logic       S_left_window_next;
    logic       S_right_window_next;

    assign S_link_cnt_next     = S_cycle_cnt_next - 6'(C_LINK_FIRST);
    assign S_link_due_next     = (S_seq_st_next == C_phase_st) && (S_cycle_cnt_next >= 6'(C_LINK_FIRST));
    assign S_left_window_next  = (S_seq_st_next == C_init_st) || (S_seq_st_next == C_idle_st)
                              || ((S_seq_st_next == C_wta_st) && (S_cycle_cnt_next == 6'(C_WTA_LAST)))
                              || (S_link_due_next && (S_link_cnt_next % 6'(4 * C_SLOT_CYCLES) == 6'(3 * C_SLOT_CYCLES)));
    assign S_right_window_next = (S_seq_st_next == C_init_st)
                              || (S_link_due_next && (S_link_cnt_next % 6'(4 * C_SLOT_CYCLES) == 6'(2 * C_SLOT_CYCLES)));

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_left_window  <= 1'b1;
            O_right_window <= 1'b1;
        end else begin
            O_left_window  <= S_left_window_next;
            O_right_window <= S_right_window_next;
        end
    end

    // PERFORMANCE STROBES
    assign O_perf_read  = (S_seq_st == C_phase_st) && (S_cycle_cnt == 6'(3 * C_SLOT_CYCLES));
    assign O_perf_write = (S_seq_st == C_phase_st) && I_left_write && !S_left_seen;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_left_seen <= 1'b0;
        end else if ((S_seq_st != C_phase_st) || S_phase_end) begin
            S_left_seen <= 1'b0;
        end else if (I_left_write) begin
            S_left_seen <= 1'b1;
        end
    end

    // PROTOCOL CHECKS
    // The checks are disabled by the init state, which holds throughout reset, and by the
    // partition's reset port. The port term covers a simulation that starts from random state
    // with the port already low: no reset edge arrives, so the registers only clear on the first
    // clock edge, whose sampled values predate any reset.
    // Links are lockstep, so a neighbour's result lands exactly C_TURNAROUND - 1 cycles after
    // its read slot: rightward slots (3 mod 4) fill L, leftward slots (2 mod 4) fill R.
    a_lanes_supported : assert property (@(posedge I_core_clk) (C_LANES == 16) || (C_LANES == 8));

    a_tile_start_idle : assert property (@(posedge I_core_clk) disable iff (!I_port_rst_n || S_seq_st == C_init_st)
        I_tile_start |-> (S_seq_st == C_idle_st));

    a_left_write_window : assert property (@(posedge I_core_clk) disable iff (!I_port_rst_n || S_seq_st == C_init_st)
        I_left_write |-> (S_seq_st == C_idle_st)
                      || ((S_seq_st == C_phase_st)
                          && (int'(S_cycle_cnt) >= C_TURNAROUND - 1)
                          && ((int'(S_cycle_cnt) - C_TURNAROUND + 1) % (4 * C_SLOT_CYCLES) == 3 * C_SLOT_CYCLES)));

    a_right_write_window : assert property (@(posedge I_core_clk) disable iff (!I_port_rst_n || S_seq_st == C_init_st)
        I_right_write |-> (S_seq_st == C_phase_st)
                       && (int'(S_cycle_cnt) >= C_TURNAROUND - 1)
                       && ((int'(S_cycle_cnt) - C_TURNAROUND + 1) % (4 * C_SLOT_CYCLES) == 2 * C_SLOT_CYCLES));

endmodule
