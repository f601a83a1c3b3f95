// Pixel input: frame enforcement, completion and row writes into the line buffer.
module pixel_module (
    input  logic             I_core_clk,
    input  logic             I_rst_n,
    input  logic             I_scan_en,

    input  logic             I_pix_valid,
    output logic             O_pix_ready,
    input  logic [7:0]       I_pix_left_data,
    input  logic [7:0]       I_pix_right_data,
    input  logic             I_pix_frame_start,
    input  logic             I_pix_line_start,

    input  logic             I_enable,
    input  logic [3:0]       I_cfg_slope,
    input  logic [3:0]       I_cfg_trunc,
    input  logic [3:0]       I_cfg_scale,
    input  logic [3:0]       I_cfg_cap,
    output logic [1:0][15:0] O_frame_cfg,       // {cap, scale, trunc, slope} by frame parity
    output logic [4:0]       O_status_event,

    output logic             O_write_valid,
    input  logic             I_write_ready,
    output logic             O_write_copy,
    output logic [6:0]       O_write_word,
    output logic [31:0]      O_write_left_data,
    output logic [31:0]      O_write_right_data
);

    localparam int C_WIDTH  = 320;
    localparam int C_HEIGHT = 240;

    localparam logic [2:0] C_wait_st = 3'd0;
    localparam logic [2:0] C_run_st  = 3'd1;
    localparam logic [2:0] C_pad_st  = 3'd2;
    localparam logic [2:0] C_copy_st = 3'd3;
    localparam logic [2:0] C_done_st = 3'd4;

    // Beat layout: {cfg[15:0], enable, frame start, line start, left, right}.
    localparam int C_BEAT_BITS = 35;

    // INPUT STAGE
    logic [C_BEAT_BITS-1:0] S_port_beat;
    logic [C_BEAT_BITS-1:0] S_main_beat;
    logic [C_BEAT_BITS-1:0] S_skid_beat;
    logic                   S_main_valid;
    logic                   S_skid_valid;
    logic                   S_ready;
    logic                   S_accept;
    logic                   S_main_free;

    // HEAD BEAT
    logic [7:0]  S_beat_right;
    logic [7:0]  S_beat_left;
    logic        S_beat_line_start;
    logic        S_beat_frame_start;
    logic        S_beat_enable;
    logic [15:0] S_beat_cfg;

    // FRAME STATE
    logic [2:0]  S_mode_st;
    logic [7:0]  S_row_cnt;
    logic [8:0]  S_col_cnt;
    logic        S_extra_line;
    logic        S_cfg_index;
    logic [23:0] S_acc_left;
    logic [23:0] S_acc_right;
    logic [7:0]  S_last_left;
    logic [7:0]  S_last_right;
    logic [1:0][15:0] A_frame_cfg;

    // WRITE REQUEST
    logic        S_write_valid;
    logic        S_write_copy;
    logic [6:0]  S_write_word;
    logic [31:0] S_write_left_data;
    logic [31:0] S_write_right_data;
    logic        S_write_free;

    // STEP DECISION
    logic        S_consume;
    logic        S_take;
    logic [7:0]  S_take_left;
    logic [7:0]  S_take_right;
    logic        S_copy_word;
    logic        S_accept_frame;
    logic [2:0]  S_next_mode_st;
    logic [4:0]  S_event;
    logic        S_take_ok;
    logic        S_row_end;
    logic        S_last_row;

    // CLOCK GATE
    logic        S_step_open;                   // a take, copy or frame accept may come next cycle
    logic        S_step_clk;

    // INPUT STAGE
    // A registered ready needs the skid entry for the beat already in flight.
    assign S_port_beat = {I_cfg_cap, I_cfg_scale, I_cfg_trunc, I_cfg_slope, I_enable,
                          I_pix_frame_start, I_pix_line_start, I_pix_left_data, I_pix_right_data};
    assign S_accept    = I_pix_valid && S_ready;
    assign S_main_free = !S_main_valid || S_consume;
    assign O_pix_ready = S_ready;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_main_valid <= 1'b0;
            S_main_beat  <= '0;
            S_skid_valid <= 1'b0;
            S_skid_beat  <= '0;
            S_ready      <= 1'b0;
        end else begin
            if (S_main_free) begin
                if (S_skid_valid) begin
                    S_main_valid <= 1'b1;
                    S_main_beat  <= S_skid_beat;
                    S_skid_valid <= S_accept;
                    S_skid_beat  <= S_port_beat;
                    S_ready      <= !S_accept;
                end else begin
                    S_main_valid <= S_accept;
                    S_main_beat  <= S_port_beat;
                    S_ready      <= 1'b1;
                end
            end else if (S_accept) begin
                S_skid_valid <= 1'b1;
                S_skid_beat  <= S_port_beat;
                S_ready      <= 1'b0;
            end else begin
                S_ready <= !S_skid_valid;
            end
        end
    end

    assign S_beat_right       = S_main_beat[7:0];
    assign S_beat_left        = S_main_beat[15:8];
    assign S_beat_line_start  = S_main_beat[16];
    assign S_beat_frame_start = S_main_beat[17];
    assign S_beat_enable      = S_main_beat[18];
    assign S_beat_cfg         = S_main_beat[34:19];

    // STEP DECISION
    // A completion leaves the beat that caused it at the head until it is done.
    assign S_write_free = !S_write_valid || I_write_ready;
    assign S_take_ok    = (S_col_cnt[1:0] != 2'd3) || S_write_free;
    assign S_row_end    = (S_col_cnt == 9'(C_WIDTH - 1));
    assign S_last_row   = (S_row_cnt == 8'(C_HEIGHT - 1));

    always_comb begin
        S_consume      = 1'b0;
        S_take         = 1'b0;
        S_take_left    = S_beat_left;
        S_take_right   = S_beat_right;
        S_copy_word    = 1'b0;
        S_accept_frame = 1'b0;
        S_next_mode_st = S_mode_st;
        S_event        = 5'd0;
        case (S_mode_st)
            C_run_st: begin
                if (!S_main_valid) begin
                    S_consume = 1'b0;
                end else if ((S_beat_frame_start || S_beat_line_start) && (S_col_cnt != 9'd0)) begin
                    S_next_mode_st = C_pad_st;
                    S_event[0]     = 1'b1;
                end else if (S_beat_frame_start) begin
                    S_next_mode_st = C_copy_st;
                    S_event[2]     = 1'b1;
                end else if (!S_beat_line_start && (S_col_cnt == 9'd0)) begin
                    S_consume = 1'b1;
                    S_event[1] = 1'b1;
                end else begin
                    S_take    = S_take_ok;
                    S_consume = S_take_ok;
                end
            end
            C_pad_st: begin
                S_take       = S_take_ok;
                S_take_left  = S_last_left;
                S_take_right = S_last_right;
            end
            C_copy_st: begin
                S_copy_word = S_write_free;
            end
            default: begin
                if (!S_main_valid) begin
                    S_consume = 1'b0;
                end else if (S_beat_frame_start && S_beat_enable) begin
                    S_accept_frame = 1'b1;
                    S_take         = 1'b1;
                    S_consume      = 1'b1;
                    S_next_mode_st = C_run_st;
                end else if (S_beat_frame_start || (S_mode_st == C_wait_st)) begin
                    S_consume      = 1'b1;
                    S_next_mode_st = C_wait_st;
                    S_event[4]     = 1'b1;
                end else begin
                    S_consume  = 1'b1;
                    S_event[3] = S_beat_line_start || S_extra_line;
                    S_event[1] = !S_beat_line_start && !S_extra_line;
                end
            end
        endcase
    end

    // STEP CLOCK
    // A take or a frame accept needs a head beat, and a take without one or a
    // copy needs the pad or copy state, so the enable follows the beats in
    // flight and these states a cycle ahead.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_step_open <= 1'b0;
        end else begin
            S_step_open <= S_accept || S_skid_valid || S_main_valid ||
                           (S_mode_st == C_pad_st) || (S_mode_st == C_copy_st);
        end
    end

    cell_clkgate U_step_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_step_open),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_step_clk)
    );

    // FRAME STATE
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_mode_st    <= C_wait_st;
            S_row_cnt    <= 8'd0;
            S_col_cnt    <= 9'd0;
            S_extra_line <= 1'b0;
        end else if (S_accept_frame) begin
            S_mode_st    <= C_run_st;
            S_row_cnt    <= 8'd0;
            S_col_cnt    <= 9'd1;
            S_extra_line <= 1'b0;
        end else if (S_take && S_row_end) begin
            S_mode_st <= S_last_row ? C_done_st : C_run_st;
            S_row_cnt <= S_row_cnt + 8'd1;
            S_col_cnt <= 9'd0;
        end else if (S_take) begin
            S_col_cnt <= S_col_cnt + 9'd1;
        end else if (S_copy_word && (S_col_cnt == 9'(C_WIDTH / 4 - 1))) begin
            S_mode_st <= S_last_row ? C_done_st : C_copy_st;
            S_row_cnt <= S_row_cnt + 8'd1;
            S_col_cnt <= 9'd0;
        end else if (S_copy_word) begin
            S_col_cnt <= S_col_cnt + 9'd1;
        end else begin
            S_mode_st    <= S_next_mode_st;
            S_extra_line <= S_extra_line || ((S_mode_st == C_done_st) && S_main_valid && S_beat_line_start);
        end
    end

    // PIXEL ACCUMULATION
    always_ff @(posedge S_step_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_acc_left   <= 24'd0;
            S_acc_right  <= 24'd0;
            S_last_left  <= 8'd0;
            S_last_right <= 8'd0;
        end else if (S_take) begin
            S_last_left  <= S_take_left;
            S_last_right <= S_take_right;
            case (S_col_cnt[1:0])
                2'd0: begin
                    S_acc_left[7:0]  <= S_take_left;
                    S_acc_right[7:0] <= S_take_right;
                end
                2'd1: begin
                    S_acc_left[15:8]  <= S_take_left;
                    S_acc_right[15:8] <= S_take_right;
                end
                2'd2: begin
                    S_acc_left[23:16]  <= S_take_left;
                    S_acc_right[23:16] <= S_take_right;
                end
                default: begin
                    S_acc_left  <= S_acc_left;
                    S_acc_right <= S_acc_right;
                end
            endcase
        end
    end

    // WRITE REQUEST
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_write_valid <= 1'b0;
        end else if ((S_take && (S_col_cnt[1:0] == 2'd3)) || S_copy_word) begin
            S_write_valid <= 1'b1;
        end else if (I_write_ready) begin
            S_write_valid <= 1'b0;
        end
    end

    always_ff @(posedge S_step_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_write_copy       <= 1'b0;
            S_write_word       <= 7'd0;
            S_write_left_data  <= 32'd0;
            S_write_right_data <= 32'd0;
        end else if (S_take && (S_col_cnt[1:0] == 2'd3)) begin
            S_write_copy       <= 1'b0;
            S_write_word       <= S_col_cnt[8:2];
            S_write_left_data  <= {S_take_left, S_acc_left};
            S_write_right_data <= {S_take_right, S_acc_right};
        end else if (S_copy_word) begin
            S_write_copy <= 1'b1;
            S_write_word <= S_col_cnt[6:0];
        end
    end

    assign O_write_valid      = S_write_valid;
    assign O_write_copy       = S_write_copy;
    assign O_write_word       = S_write_word;
    assign O_write_left_data  = S_write_left_data;
    assign O_write_right_data = S_write_right_data;

    // FRAME PARAMETERS
    // Two sets are enough because a third frame cannot start before the cost
    // unit has begun the second.
    always_ff @(posedge S_step_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_cfg_index <= 1'b0;
            A_frame_cfg <= '0;
        end else if (S_accept_frame) begin
            S_cfg_index              <= !S_cfg_index;
            A_frame_cfg[S_cfg_index] <= S_beat_cfg;
        end
    end

    assign O_frame_cfg = A_frame_cfg;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_status_event <= 5'd0;
        end else begin
            O_status_event <= S_event;
        end
    end

endmodule
