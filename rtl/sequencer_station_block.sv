// Register station on the control and load buses beside one column.
module sequencer_station_block (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_load_clk,             // core clock gated by the root's valids

    input  logic        I_tile_start,
    input  logic [3:0]  I_cfg_slope,
    input  logic [3:0]  I_cfg_trunc,
    input  logic        I_load_valid,
    input  logic [1:0]  I_load_kind,
    input  logic [2:0]  I_load_row,
    input  logic [63:0] I_load_data,

    output logic        O_tile_start,
    output logic [3:0]  O_cfg_slope,
    output logic [3:0]  O_cfg_trunc,
    output logic        O_load_valid,
    output logic [1:0]  O_load_kind,
    output logic [2:0]  O_load_row,
    output logic [63:0] O_load_data
);

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_tile_start <= 1'b0;
            O_cfg_slope  <= 4'd0;
            O_cfg_trunc  <= 4'd0;
            O_load_valid <= 1'b0;
        end else begin
            O_tile_start <= I_tile_start;
            O_cfg_slope  <= I_cfg_slope;
            O_cfg_trunc  <= I_cfg_trunc;
            O_load_valid <= I_load_valid;
        end
    end

    // The load word holds between valids
    always_ff @(posedge I_load_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_load_kind <= 2'd0;
            O_load_row  <= 3'd0;
            O_load_data <= 64'd0;
        end else if (I_load_valid) begin
            O_load_kind <= I_load_kind;
            O_load_row  <= I_load_row;
            O_load_data <= I_load_data;
        end
    end

endmodule
