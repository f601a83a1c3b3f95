// Performance counters: tile cycles, message turnaround and frames.
module perf_module (
    input  logic            I_core_clk,
    input  logic            I_rst_n,
    input  logic            I_scan_en,

    input  logic            I_tile_start,
    input  logic [6:0]      I_tile_index,
    input  logic            I_frame_done,

    input  logic [3:0]      I_col_perf_read,
    input  logic [3:1]      I_col_perf_write,
    input  logic            I_wrap_write,

    output logic [15:0]     O_tile_last,
    output logic [15:0]     O_tile_max,
    output logic [7:0]      O_turn_max,
    output logic [15:0]     O_frames,
    output logic [3:0]      O_turn_valid,
    output logic [3:0][7:0] O_turn_count
);

    // The arrival cycle of the read strobe counts as cycle 1 of the
    // turnaround, so the counter shows 2 in the cycle after it.
    localparam logic [7:0] C_TURN_SECOND = 8'd2;

    // STROBE STATIONS
    logic [3:0]      S_read_station;
    logic [3:0]      S_write_station;            // link i: column i+1, or the wrap for i = 3
    logic [3:0]      S_read_arrive;
    logic [3:0]      S_write_arrive;

    // TURNAROUND
    logic [3:0]      S_turn_armed;
    logic [3:0][7:0] S_turn_cnt;
    logic [1:0][7:0] S_turn_pair;
    logic [7:0]      S_turn_peak;

    // TILE CYCLES
    logic [15:0]     S_tile_cnt;

    // FRAMES
    logic [15:0]     S_frames_plus;              // O_frames + 1, one cycle late

    // CLOCK GATE
    logic            S_record_clk;

    // Both strobes of a link pass the same number of registers, so the
    // distance between their arrivals is the distance at the columns.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_read_station  <= 4'd0;
            S_write_station <= 4'd0;
            S_read_arrive   <= 4'd0;
            S_write_arrive  <= 4'd0;
        end else begin
            S_read_station  <= I_col_perf_read;
            S_write_station <= {I_wrap_write, I_col_perf_write};
            S_read_arrive   <= S_read_station;
            S_write_arrive  <= S_write_station;
        end
    end

    // TURNAROUND PER LINK
    // The wrap sends a strobe with every write, so only the first write
    // after the read strobe ends the count.
    for (genvar i = 0; i < 4; i++) begin : G_link
        always_ff @(posedge I_core_clk or negedge I_rst_n) begin
            if (!I_rst_n) begin
                S_turn_armed[i] <= 1'b0;
                S_turn_cnt[i]   <= 8'd0;
                O_turn_valid[i] <= 1'b0;
                O_turn_count[i] <= 8'd0;
            end else begin
                if (S_read_arrive[i]) begin
                    S_turn_armed[i] <= 1'b1;
                end else if (S_write_arrive[i]) begin
                    S_turn_armed[i] <= 1'b0;
                end
                if (S_read_arrive[i]) begin
                    S_turn_cnt[i] <= C_TURN_SECOND;
                end else if (S_turn_armed[i] && S_turn_cnt[i] != 8'hFF) begin
                    S_turn_cnt[i] <= S_turn_cnt[i] + 8'd1;
                end
                O_turn_valid[i] <= S_turn_armed[i] && S_write_arrive[i] && !S_read_arrive[i];
                if (S_turn_armed[i] && S_write_arrive[i]) begin
                    O_turn_count[i] <= S_turn_cnt[i];
                end
            end
        end
    end

    // LARGEST TURNAROUND
    // One comparison per stage: pairs of links, then the pair, then the
    // running maximum.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_turn_pair <= '0;
            S_turn_peak <= 8'd0;
            O_turn_max  <= 8'd0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (O_turn_valid[2 * i] && (!O_turn_valid[2 * i + 1] || O_turn_count[2 * i] > O_turn_count[2 * i + 1])) begin
                    S_turn_pair[i] <= O_turn_count[2 * i];
                end else if (O_turn_valid[2 * i + 1]) begin
                    S_turn_pair[i] <= O_turn_count[2 * i + 1];
                end else begin
                    S_turn_pair[i] <= 8'd0;
                end
            end
            if (S_turn_pair[0] > S_turn_pair[1]) begin
                S_turn_peak <= S_turn_pair[0];
            end else begin
                S_turn_peak <= S_turn_pair[1];
            end
            if (S_turn_peak > O_turn_max) begin
                O_turn_max <= S_turn_peak;
            end
        end
    end

    // TILE CYCLES
    // The interval that ends at the first tile of a tile row includes the
    // wait for that row's image lines, so it is not recorded.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_tile_cnt <= 16'd0;
        end else if (I_tile_start) begin
            S_tile_cnt <= 16'd1;
        end else if (S_tile_cnt != 16'hFFFF) begin
            S_tile_cnt <= S_tile_cnt + 16'd1;
        end
    end

    // Tile start and frame done come straight from registers of their units.
    cell_clkgate U_record_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (I_tile_start || I_frame_done),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_record_clk)
    );

    always_ff @(posedge S_record_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_tile_last <= 16'd0;
            O_tile_max  <= 16'd0;
        end else begin
            if (I_tile_start && I_tile_index != 7'd0) begin
                O_tile_last <= S_tile_cnt;
            end
            if (I_tile_start && I_tile_index != 7'd0 && S_tile_cnt > O_tile_max) begin
                O_tile_max <= S_tile_cnt;
            end
        end
    end

    // FRAMES
    // The frame strobe arrives from across the die, so it only selects the
    // count plus one, which is added a cycle ahead. The sum is one cycle
    // late after each count, which is safe because two strobes are at least
    // a tile's four beats apart.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_frames_plus <= 16'd1;
        end else begin
            S_frames_plus <= O_frames + 16'd1;
        end
    end

    always_ff @(posedge S_record_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_frames <= 16'd0;
        end else if (I_frame_done) begin
            O_frames <= S_frames_plus;
        end
    end

    // FRAME COUNT CHECKS
    a_frame_strobe_apart : assert property (@(posedge I_core_clk) disable iff (!I_rst_n)
        I_frame_done |=> !I_frame_done);

    a_frame_count_step : assert property (@(posedge I_core_clk) disable iff (!I_rst_n)
        I_frame_done |=> (O_frames == $past(O_frames) + 16'd1));

endmodule
