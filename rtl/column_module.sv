// Column partition: register files, message unit and WTA for one tile column.
module column_module #(
    parameter int C_LANES = 16
) (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_scan_en,
    input  logic        I_scan_mode,
    input  logic [1:0]  I_scan_in,
    output logic [1:0]  O_scan_out,

    input  logic        I_tile_start,
    input  logic        I_column_odd,
    input  logic [3:0]  I_cfg_slope,
    input  logic [3:0]  I_cfg_trunc,
    output logic        O_perf_read,
    output logic        O_perf_write,

    input  logic        I_load_valid,
    input  logic [1:0]  I_load_kind,
    input  logic [2:0]  I_load_row,
    input  logic [63:0] I_load_data,

    input  logic        I_left_valid,
    input  logic [2:0]  I_left_row,
    input  logic [63:0] I_left_msg,
    output logic        O_left_valid,
    output logic [2:0]  O_left_row,
    output logic [63:0] O_left_msg,

    input  logic        I_right_valid,
    input  logic [2:0]  I_right_row,
    input  logic [63:0] I_right_msg,
    output logic        O_right_valid,
    output logic [2:0]  O_right_row,
    output logic [63:0] O_right_msg,

    output logic        O_down_valid,
    output logic [63:0] O_down_msg,

    output logic        O_depth_valid,
    output logic [31:0] O_depth_data
);

    localparam int C_TURNAROUND    = (C_LANES == 16) ? 9 : 10;
    localparam int C_SELECT_GROUPS = 4;        // four labels each, in every register file

    localparam logic [1:0] C_target_up    = 2'd0;
    localparam logic [1:0] C_target_down  = 2'd1;
    localparam logic [1:0] C_target_left  = 2'd2;
    localparam logic [1:0] C_target_right = 2'd3;

    localparam logic [1:0] C_kind_cost = 2'd0;
    localparam logic [1:0] C_kind_top  = 2'd1;

    // RESET
    logic S_rst_n;

    cell_rstsync U_core_cell_rstsync (
        .I_clk       (I_core_clk),
        .I_rst_n     (I_rst_n),
        .I_scan_mode (I_scan_mode),
        .O_rst_n     (S_rst_n)
    );

    // INPUT REGISTERS
    logic        S_tile_start_buf;
    logic        S_column_odd_buf;
    logic [3:0]  S_cfg_slope_buf;
    logic [3:0]  S_cfg_trunc_buf;
    logic        S_load_valid_buf;
    logic [1:0]  S_load_kind_buf;
    logic [2:0]  S_load_row_buf;
    logic [63:0] S_load_data_buf;
    logic        S_left_valid_buf;
    logic [2:0]  S_left_row_buf;
    logic [63:0] S_left_msg_buf;
    logic        S_right_valid_buf;
    logic [2:0]  S_right_row_buf;
    logic [63:0] S_right_msg_buf;

    always_ff @(posedge I_core_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            S_tile_start_buf  <= 1'b0;
            S_column_odd_buf  <= 1'b0;
            S_cfg_slope_buf   <= '0;
            S_cfg_trunc_buf   <= '0;
            S_load_valid_buf  <= 1'b0;
            S_load_kind_buf   <= '0;
            S_load_row_buf    <= '0;
            S_load_data_buf   <= '0;
            S_left_valid_buf  <= 1'b0;
            S_right_valid_buf <= 1'b0;
        end else begin
            S_tile_start_buf  <= I_tile_start;
            S_column_odd_buf  <= I_column_odd;
            S_cfg_slope_buf   <= I_cfg_slope;
            S_cfg_trunc_buf   <= I_cfg_trunc;
            S_load_valid_buf  <= I_load_valid;
            S_load_kind_buf   <= I_load_kind;
            S_load_row_buf    <= I_load_row;
            S_load_data_buf   <= I_load_data;
            S_left_valid_buf  <= I_left_valid;
            S_right_valid_buf <= I_right_valid;
        end
    end

    // LINK INPUT REGISTERS
    // Messages from the neighbours arrive only in the link windows of the phase sequencer. Each
    // window is a flop that both opens the gate and is the register's load condition, so the
    // valid port, which has 30% of the period inside the partition, does not fan out to the data
    // flops.
    logic S_left_window;
    logic S_right_window;
    logic S_left_in_clk;
    logic S_right_in_clk;

    cell_clkgate U_left_in_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_left_window),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_left_in_clk)
    );

    cell_clkgate U_right_in_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_right_window),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_right_in_clk)
    );

    always_ff @(posedge S_left_in_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            S_left_row_buf <= '0;
            S_left_msg_buf <= '0;
        end else if (S_left_window) begin
            S_left_row_buf <= I_left_row;
            S_left_msg_buf <= I_left_msg;
        end
    end

    always_ff @(posedge S_right_in_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            S_right_row_buf <= '0;
            S_right_msg_buf <= '0;
        end else if (S_right_window) begin
            S_right_row_buf <= I_right_row;
            S_right_msg_buf <= I_right_msg;
        end
    end

    // TILE PARAMETERS
    // A cost load in the tile-start cycle already belongs to the next tile, so it goes to the
    // bank that is inactive after the swap.
    logic       S_cost_bank;
    logic       S_next_cost_bank;
    logic       S_load_bank;
    logic [3:0] S_slope_tile;
    logic [3:0] S_trunc_tile;
    logic       S_param_new;

    always_ff @(posedge I_core_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            S_cost_bank  <= 1'b0;
            S_slope_tile <= '0;
            S_trunc_tile <= '0;
        end else if (S_tile_start_buf) begin
            S_cost_bank  <= !S_cost_bank;
            S_slope_tile <= S_cfg_slope_buf;
            S_trunc_tile <= S_cfg_trunc_buf;
        end
    end

    always_ff @(posedge I_core_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            S_param_new <= 1'b0;
        end else begin
            S_param_new <= S_tile_start_buf;
        end
    end

    assign S_load_bank      = S_tile_start_buf ? S_cost_bank : !S_cost_bank;
    assign S_next_cost_bank = S_tile_start_buf ? !S_cost_bank : S_cost_bank;

    // SEQUENCER
    logic       S_clear;
    logic       S_tile_done;
    logic       S_read_valid;
    logic       S_read_wta;
    logic [1:0] S_read_target;
    logic [2:0] S_read_row;
    logic       S_read_pass;
    logic       S_perf_read;
    logic       S_perf_write;
    logic [15:0] A_cost_select  [C_SELECT_GROUPS];
    logic [7:0]  A_above_select [C_SELECT_GROUPS];
    logic [6:0]  A_below_select [C_SELECT_GROUPS];
    logic [7:0]  A_left_select  [C_SELECT_GROUPS];
    logic [7:0]  A_right_select [C_SELECT_GROUPS];

    column_seq_block #(
        .C_LANES         (C_LANES),
        .C_TURNAROUND    (C_TURNAROUND),
        .C_SELECT_GROUPS (C_SELECT_GROUPS)
    ) U_phase_column_seq_block (
        .I_core_clk    (I_core_clk),
        .I_rst_n       (S_rst_n),
        .I_port_rst_n  (I_rst_n),
        .I_tile_start  (S_tile_start_buf),
        .I_column_odd  (S_column_odd_buf),
        .I_left_write  (S_left_valid_buf),
        .I_right_write (S_right_valid_buf),
        .I_next_cost_bank (S_next_cost_bank),
        .O_clear       (S_clear),
        .O_tile_done   (S_tile_done),
        .O_read_valid  (S_read_valid),
        .O_read_wta    (S_read_wta),
        .O_read_target (S_read_target),
        .O_read_row    (S_read_row),
        .O_read_pass   (S_read_pass),
        .O_cost_select (A_cost_select),
        .O_above_select(A_above_select),
        .O_below_select(A_below_select),
        .O_left_select (A_left_select),
        .O_right_select(A_right_select),
        .O_left_window (S_left_window),
        .O_right_window(S_right_window),
        .O_perf_read   (S_perf_read),
        .O_perf_write  (S_perf_write)
    );

    // LOCAL MESSAGE REGISTER
    logic        S_msg_valid;
    logic [1:0]  S_msg_target;
    logic [2:0]  S_msg_row;
    logic [63:0] S_msg_data;
    logic        S_local_load;
    logic        S_local_clk;
    logic        S_local_valid;
    logic [1:0]  S_local_target;
    logic [2:0]  S_local_row;
    logic [63:0] S_local_msg;

    assign S_local_load = S_msg_valid && ((S_msg_target == C_target_up) || (S_msg_target == C_target_down));

    cell_clkgate U_local_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_local_load),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_local_clk)
    );

    always_ff @(posedge S_local_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            S_local_target <= '0;
            S_local_row    <= '0;
            S_local_msg    <= '0;
        end else begin
            S_local_target <= S_msg_target;
            S_local_row    <= S_msg_row;
            S_local_msg    <= S_msg_data;
        end
    end

    always_ff @(posedge I_core_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            S_local_valid <= 1'b0;
        end else begin
            S_local_valid <= S_local_load;
        end
    end

    // NEXT-TILE TOP MESSAGE
    logic        S_next_load;
    logic        S_next_clk;
    logic [63:0] S_next_msg;

    assign S_next_load = S_load_valid_buf && (S_load_kind_buf == C_kind_top);

    cell_clkgate U_next_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_next_load),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_next_clk)
    );

    // Loaded before every tile start by the load protocol, like a register-file word.
    always_ff @(posedge S_next_clk) begin
        S_next_msg <= S_load_data_buf;
    end

    // REGISTER FILES
    logic [15:0] S_cost_write;
    logic [7:0]  S_above_write;
    logic [6:0]  S_below_write;
    logic [7:0]  S_left_write;
    logic [7:0]  S_right_write;
    logic [63:0] S_above_data;
    logic [63:0] S_below_data;
    logic [63:0] S_left_data;
    logic [63:0] S_right_data;
    logic [63:0] S_cost_word;
    logic [63:0] S_above_word;
    logic [63:0] S_below_word;
    logic [63:0] S_left_word;
    logic [63:0] S_right_word;
    logic        S_local_down;
    logic        S_local_up;

    assign S_local_down = S_local_valid && (S_local_target == C_target_down);
    assign S_local_up   = S_local_valid && (S_local_target == C_target_up);

    always_comb begin
        for (int w = 0; w < 16; w++) begin
            S_cost_write[w] = S_load_valid_buf && (S_load_kind_buf == C_kind_cost) && ({S_load_bank, S_load_row_buf} == 4'(w));
        end
        S_above_write[0] = S_tile_start_buf || S_clear;
        for (int r = 1; r < 8; r++) begin
            S_above_write[r] = (S_local_down && (S_local_row == 3'(r - 1))) || S_clear;
        end
        for (int r = 0; r < 7; r++) begin
            S_below_write[r] = (S_local_up && (S_local_row == 3'(r + 1))) || S_clear;
        end
        for (int r = 0; r < 8; r++) begin
            S_left_write[r]  = (S_left_valid_buf && (S_left_row_buf == 3'(r))) || S_clear;
            S_right_write[r] = (S_right_valid_buf && (S_right_row_buf == 3'(r))) || S_clear;
        end
    end

    assign S_above_data = (S_tile_start_buf ? S_next_msg : S_local_msg) & {64{!S_clear}};
    assign S_below_data = S_local_msg & {64{!S_clear}};
    assign S_left_data  = S_left_msg_buf & {64{!S_clear}};
    assign S_right_data = S_right_msg_buf & {64{!S_clear}};

    column_regfile_block #(
        .C_WORDS  (16),
        .C_GROUPS (C_SELECT_GROUPS)
    ) U_cost_column_regfile_block (
        .I_core_clk     (I_core_clk),
        .I_scan_en      (I_scan_en),
        .I_write_enable (S_cost_write),
        .I_write_data   (S_load_data_buf),
        .I_read_select  (A_cost_select),
        .O_read_data    (S_cost_word)
    );

    column_regfile_block #(
        .C_WORDS  (8),
        .C_GROUPS (C_SELECT_GROUPS)
    ) U_above_column_regfile_block (
        .I_core_clk     (I_core_clk),
        .I_scan_en      (I_scan_en),
        .I_write_enable (S_above_write),
        .I_write_data   (S_above_data),
        .I_read_select  (A_above_select),
        .O_read_data    (S_above_word)
    );

    // Row 7 has no pixel below it in the tile, so its B word is the constant zero.
    column_regfile_block #(
        .C_WORDS  (7),
        .C_GROUPS (C_SELECT_GROUPS)
    ) U_below_column_regfile_block (
        .I_core_clk     (I_core_clk),
        .I_scan_en      (I_scan_en),
        .I_write_enable (S_below_write),
        .I_write_data   (S_below_data),
        .I_read_select  (A_below_select),
        .O_read_data    (S_below_word)
    );

    column_regfile_block #(
        .C_WORDS  (8),
        .C_GROUPS (C_SELECT_GROUPS)
    ) U_left_column_regfile_block (
        .I_core_clk     (I_core_clk),
        .I_scan_en      (I_scan_en),
        .I_write_enable (S_left_write),
        .I_write_data   (S_left_data),
        .I_read_select  (A_left_select),
        .O_read_data    (S_left_word)
    );

    column_regfile_block #(
        .C_WORDS  (8),
        .C_GROUPS (C_SELECT_GROUPS)
    ) U_right_column_regfile_block (
        .I_core_clk     (I_core_clk),
        .I_scan_en      (I_scan_en),
        .I_write_enable (S_right_write),
        .I_write_data   (S_right_data),
        .I_read_select  (A_right_select),
        .O_read_data    (S_right_word)
    );

    // MESSAGE UNIT
    logic       S_wta_valid;
    logic [2:0] S_wta_row;
    logic [3:0] S_wta_label;

    column_msg_block #(
        .C_LANES (C_LANES)
    ) U_unit_column_msg_block (
        .I_core_clk    (I_core_clk),
        .I_rst_n       (S_rst_n),
        .I_scan_en     (I_scan_en),
        .I_read_valid  (S_read_valid),
        .I_read_wta    (S_read_wta),
        .I_read_target (S_read_target),
        .I_read_row    (S_read_row),
        .I_read_pass   (S_read_pass),
        .I_cost_word   (S_cost_word),
        .I_above_word  (S_above_word),
        .I_below_word  (S_below_word),
        .I_left_word   (S_left_word),
        .I_right_word  (S_right_word),
        .I_slope       (S_slope_tile),
        .I_trunc       (S_trunc_tile),
        .I_param_new   (S_param_new),
        .O_msg_valid   (S_msg_valid),
        .O_msg_target  (S_msg_target),
        .O_msg_row     (S_msg_row),
        .O_msg_data    (S_msg_data),
        .O_wta_valid   (S_wta_valid),
        .O_wta_row     (S_wta_row),
        .O_wta_label   (S_wta_label)
    );

    // LINK OUTPUT REGISTERS
    logic S_left_load;
    logic S_right_load;
    logic S_left_out_clk;
    logic S_right_out_clk;

    assign S_left_load  = S_msg_valid && (S_msg_target == C_target_left);
    assign S_right_load = S_msg_valid && (S_msg_target == C_target_right);

    cell_clkgate U_left_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_left_load),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_left_out_clk)
    );

    cell_clkgate U_right_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_right_load),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_right_out_clk)
    );

    always_ff @(posedge S_left_out_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            O_left_row <= '0;
            O_left_msg <= '0;
        end else begin
            O_left_row <= S_msg_row;
            O_left_msg <= S_msg_data;
        end
    end

    always_ff @(posedge S_right_out_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            O_right_row <= '0;
            O_right_msg <= '0;
        end else begin
            O_right_row <= S_msg_row;
            O_right_msg <= S_msg_data;
        end
    end

    // DOWN MESSAGE
    // The output register doubles as the store of row 7's last downward message.
    logic S_down_load;
    logic S_down_clk;

    assign S_down_load = S_local_down && (S_local_row == 3'd7);

    cell_clkgate U_down_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_down_load),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_down_clk)
    );

    always_ff @(posedge S_down_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            O_down_msg <= '0;
        end else begin
            O_down_msg <= S_local_msg;
        end
    end

    // DEPTH OUTPUT
    // The decision valid is a flop of the message unit, so it opens the gate directly.
    logic S_depth_clk;

    cell_clkgate U_depth_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_wta_valid),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_depth_clk)
    );

    always_ff @(posedge S_depth_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            O_depth_data <= '0;
        end else begin
            for (int r = 0; r < 8; r++) begin
                if (S_wta_valid && (S_wta_row == 3'(r))) begin
                    O_depth_data[4*r +: 4] <= S_wta_label;
                end
            end
        end
    end

    // STROBE OUTPUTS
    always_ff @(posedge I_core_clk or negedge S_rst_n) begin
        if (!S_rst_n) begin
            O_left_valid  <= 1'b0;
            O_right_valid <= 1'b0;
            O_down_valid  <= 1'b0;
            O_depth_valid <= 1'b0;
            O_perf_read   <= 1'b0;
            O_perf_write  <= 1'b0;
        end else begin
            O_left_valid  <= S_left_load;
            O_right_valid <= S_right_load;
            O_down_valid  <= S_tile_done;
            O_depth_valid <= S_tile_done;
            O_perf_read   <= S_perf_read;
            O_perf_write  <= S_perf_write;
        end
    end

    // SCAN
    // Chains are stitched by the flow, which also drives the scan outputs.
    logic [1:0] S_scan_in_unused;

    assign S_scan_in_unused = I_scan_in;
    assign O_scan_out       = 2'b00;

    // PROTOCOL CHECKS
    // The clear is high throughout reset and never while a message is in flight. The reset
    // port term covers a start from random state, as in the phase sequencer.
    // A link message outside its window would be lost behind a closed gate.
    a_left_window : assert property (@(posedge I_core_clk) disable iff (!I_rst_n)
        I_left_valid |-> S_left_window);

    a_right_window : assert property (@(posedge I_core_clk) disable iff (!I_rst_n)
        I_right_valid |-> S_right_window);

    a_right_turnaround : assert property (@(posedge I_core_clk) disable iff (!I_rst_n || S_clear)
        $past(O_perf_read, C_TURNAROUND - 3) |-> O_right_valid);

endmodule
