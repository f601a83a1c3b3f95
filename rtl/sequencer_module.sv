// Tile sequencer, load-bus root and the control stations of the columns.
module sequencer_module (
    input  logic             I_core_clk,
    input  logic             I_rst_n,
    input  logic             I_scan_en,

    input  logic             I_census_load_valid,
    input  logic [1:0]       I_census_load_col,
    input  logic [2:0]       I_census_load_row,
    input  logic [63:0]      I_census_load_data,
    output logic             O_census_load_ready,

    input  logic             I_tile_loaded,
    input  logic [4:0]       I_tile_row,
    input  logic [6:0]       I_tile_index,
    input  logic             I_tile_frame_first,
    input  logic [3:0]       I_tile_slope,
    input  logic [3:0]       I_tile_trunc,
    output logic             O_bank_free,

    input  logic             I_word_soon,
    input  logic             I_word_valid,
    input  logic [1:0]       I_word_col,
    input  logic [63:0]      I_word_data,
    input  logic             I_next_loaded,
    input  logic             I_downs_done,
    input  logic             I_depth_room,
    input  logic             I_beats_done,
    input  logic             I_copy_done,

    output logic             O_tile_start,
    output logic [6:0]       O_tile_index,
    output logic             O_frame_first,
    output logic             O_frame_last,

    output logic [3:0]       O_col_tile_start,
    output logic [3:0][3:0]  O_col_cfg_slope,
    output logic [3:0][3:0]  O_col_cfg_trunc,
    output logic [3:0]       O_col_load_valid,
    output logic [3:0][1:0]  O_col_load_kind,
    output logic [3:0][2:0]  O_col_load_row,
    output logic [3:0][63:0] O_col_load_data
);

    localparam logic [1:0] C_KIND_COST    = 2'd0;
    localparam logic [1:0] C_KIND_MESSAGE = 2'd1;
    localparam logic [4:0] C_LAST_ROW     = 5'd29;
    localparam logic [6:0] C_LAST_INDEX   = 7'd79;

    // START CONDITIONS
    logic        S_tile_waiting;                 // cost unit has loaded the next tile
    logic        S_beats_flag;
    logic        S_downs_flag;
    logic        S_copy_flag;
    logic        S_start_go;

    // LAUNCH REGISTERS
    logic        S_tile_start;
    logic [3:0]  S_cfg_slope;
    logic [3:0]  S_cfg_trunc;
    logic [6:0]  S_tile_index;
    logic        S_frame_first;
    logic        S_frame_last;

    // LOAD-BUS ROOT
    logic [3:0]  S_root_valid;
    logic [1:0]  S_root_kind;
    logic [2:0]  S_root_row;
    logic [63:0] S_root_data;
    logic        S_root_clk;
    logic        S_station_open;                 // a root valid is set
    logic        S_station_clk;

    // A cost word is never dropped for a message-store word
    assert property (@(posedge I_core_clk) disable iff (!I_rst_n) I_word_valid |-> !O_census_load_ready);

    // CHECKS AT THE COLUMN PORTS
    logic [3:0]  S_next_seen;

    // TILE START
    // The hand-over flags start set, since no tile is in flight after reset.
    assign S_start_go = S_tile_waiting && I_next_loaded && S_beats_flag && S_downs_flag
                        && S_copy_flag && I_depth_room && !S_tile_start;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_tile_waiting <= 1'b0;
            S_beats_flag   <= 1'b1;
            S_downs_flag   <= 1'b1;
            S_copy_flag    <= 1'b1;
        end else begin
            if (I_tile_loaded) begin
                S_tile_waiting <= 1'b1;
            end else if (S_start_go) begin
                S_tile_waiting <= 1'b0;
            end
            if (S_start_go) begin
                S_beats_flag <= 1'b0;
            end else if (I_beats_done) begin
                S_beats_flag <= 1'b1;
            end
            if (S_start_go) begin
                S_downs_flag <= 1'b0;
            end else if (I_downs_done) begin
                S_downs_flag <= 1'b1;
            end
            if (S_start_go) begin
                S_copy_flag <= 1'b0;
            end else if (I_copy_done) begin
                S_copy_flag <= 1'b1;
            end
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_tile_start  <= 1'b0;
            S_cfg_slope   <= 4'd0;
            S_cfg_trunc   <= 4'd0;
            S_tile_index  <= 7'd0;
            S_frame_first <= 1'b0;
            S_frame_last  <= 1'b0;
        end else begin
            S_tile_start <= S_start_go;
            if (S_start_go) begin
                S_cfg_slope   <= I_tile_slope;
                S_cfg_trunc   <= I_tile_trunc;
                S_tile_index  <= I_tile_index;
                S_frame_first <= I_tile_frame_first;
                S_frame_last  <= (I_tile_row == C_LAST_ROW) && (I_tile_index == C_LAST_INDEX);
            end
        end
    end

    assign O_bank_free   = S_tile_start;
    assign O_tile_start  = S_tile_start;
    assign O_tile_index  = S_tile_index;
    assign O_frame_first = S_frame_first;
    assign O_frame_last  = S_frame_last;

    // LOAD-BUS ROOT
    // A message-store word is valid for one cycle only, so it always wins and
    // the cost unit waits. The store flags the word a cycle ahead, so the
    // ready to the cost unit comes straight from a register.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_census_load_ready <= 1'b0;
        end else begin
            O_census_load_ready <= !I_word_soon;
        end
    end

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_root_valid <= 4'd0;
        end else if (I_word_valid) begin
            S_root_valid <= 4'd1 << I_word_col;
        end else if (I_census_load_valid) begin
            S_root_valid <= 4'd1 << I_census_load_col;
        end else begin
            S_root_valid <= 4'd0;
        end
    end

    // Both valids come straight from registers of their units.
    cell_clkgate U_root_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (I_word_valid || I_census_load_valid),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_root_clk)
    );

    always_ff @(posedge S_root_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_root_kind <= C_KIND_COST;
            S_root_row  <= 3'd0;
            S_root_data <= 64'd0;
        end else if (I_word_valid) begin
            S_root_kind <= C_KIND_MESSAGE;
            S_root_row  <= 3'd0;
            S_root_data <= I_word_data;
        end else if (I_census_load_valid) begin
            S_root_kind <= C_KIND_COST;
            S_root_row  <= I_census_load_row;
            S_root_data <= I_census_load_data;
        end
    end

    // COLUMN STATIONS
    // One gate serves the four stations, opened in the cycle after either
    // valid, when one root valid is set.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_station_open <= 1'b0;
        end else begin
            S_station_open <= I_word_valid || I_census_load_valid;
        end
    end

    cell_clkgate U_station_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_station_open),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_station_clk)
    );

    sequencer_station_block U0_col_sequencer_station_block (
        .I_core_clk   (I_core_clk),
        .I_rst_n      (I_rst_n),
        .I_load_clk   (S_station_clk),
        .I_tile_start (S_tile_start),
        .I_cfg_slope  (S_cfg_slope),
        .I_cfg_trunc  (S_cfg_trunc),
        .I_load_valid (S_root_valid[0]),
        .I_load_kind  (S_root_kind),
        .I_load_row   (S_root_row),
        .I_load_data  (S_root_data),
        .O_tile_start (O_col_tile_start[0]),
        .O_cfg_slope  (O_col_cfg_slope[0]),
        .O_cfg_trunc  (O_col_cfg_trunc[0]),
        .O_load_valid (O_col_load_valid[0]),
        .O_load_kind  (O_col_load_kind[0]),
        .O_load_row   (O_col_load_row[0]),
        .O_load_data  (O_col_load_data[0])
    );

    sequencer_station_block U1_col_sequencer_station_block (
        .I_core_clk   (I_core_clk),
        .I_rst_n      (I_rst_n),
        .I_load_clk   (S_station_clk),
        .I_tile_start (S_tile_start),
        .I_cfg_slope  (S_cfg_slope),
        .I_cfg_trunc  (S_cfg_trunc),
        .I_load_valid (S_root_valid[1]),
        .I_load_kind  (S_root_kind),
        .I_load_row   (S_root_row),
        .I_load_data  (S_root_data),
        .O_tile_start (O_col_tile_start[1]),
        .O_cfg_slope  (O_col_cfg_slope[1]),
        .O_cfg_trunc  (O_col_cfg_trunc[1]),
        .O_load_valid (O_col_load_valid[1]),
        .O_load_kind  (O_col_load_kind[1]),
        .O_load_row   (O_col_load_row[1]),
        .O_load_data  (O_col_load_data[1])
    );

    sequencer_station_block U2_col_sequencer_station_block (
        .I_core_clk   (I_core_clk),
        .I_rst_n      (I_rst_n),
        .I_load_clk   (S_station_clk),
        .I_tile_start (S_tile_start),
        .I_cfg_slope  (S_cfg_slope),
        .I_cfg_trunc  (S_cfg_trunc),
        .I_load_valid (S_root_valid[2]),
        .I_load_kind  (S_root_kind),
        .I_load_row   (S_root_row),
        .I_load_data  (S_root_data),
        .O_tile_start (O_col_tile_start[2]),
        .O_cfg_slope  (O_col_cfg_slope[2]),
        .O_cfg_trunc  (O_col_cfg_trunc[2]),
        .O_load_valid (O_col_load_valid[2]),
        .O_load_kind  (O_col_load_kind[2]),
        .O_load_row   (O_col_load_row[2]),
        .O_load_data  (O_col_load_data[2])
    );

    sequencer_station_block U3_col_sequencer_station_block (
        .I_core_clk   (I_core_clk),
        .I_rst_n      (I_rst_n),
        .I_load_clk   (S_station_clk),
        .I_tile_start (S_tile_start),
        .I_cfg_slope  (S_cfg_slope),
        .I_cfg_trunc  (S_cfg_trunc),
        .I_load_valid (S_root_valid[3]),
        .I_load_kind  (S_root_kind),
        .I_load_row   (S_root_row),
        .I_load_data  (S_root_data),
        .O_tile_start (O_col_tile_start[3]),
        .O_cfg_slope  (O_col_cfg_slope[3]),
        .O_cfg_trunc  (O_col_cfg_trunc[3]),
        .O_load_valid (O_col_load_valid[3]),
        .O_load_kind  (O_col_load_kind[3]),
        .O_load_row   (O_col_load_row[3]),
        .O_load_data  (O_col_load_data[3])
    );

    // NEXT-TILE REGISTER CHECK
    // Every column must have taken its top-row message for a tile before
    // that tile's start reaches it.
    for (genvar i = 0; i < 4; i++) begin : G_next_check
        always_ff @(posedge I_core_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                S_next_seen[i] <= 1'b0;
            end else if (O_col_tile_start[i]) begin
                S_next_seen[i] <= 1'b0;
            end else if (O_col_load_valid[i] && O_col_load_kind[i] == C_KIND_MESSAGE) begin
                S_next_seen[i] <= 1'b1;
            end
        end

        assert property (@(posedge I_core_clk) disable iff (!I_rst_n) O_col_tile_start[i] |-> S_next_seen[i]);
    end

endmodule
