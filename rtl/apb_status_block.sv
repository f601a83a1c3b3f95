// Status events and performance figures from the core to the APB domain.
module apb_status_block (
    input  logic        I_core_clk,
    input  logic        I_core_link_rst_n,
    input  logic        I_apb_clk,
    input  logic        I_apb_link_rst_n,

    input  logic [5:0]  I_status_event,
    input  logic [15:0] I_tile_last,
    input  logic [15:0] I_tile_max,
    input  logic [7:0]  I_turn_max,
    input  logic [15:0] I_frames,

    output logic        O_figure_load,
    output logic [5:0]  O_figure_event,
    output logic [15:0] O_figure_tile_last,
    output logic [15:0] O_figure_tile_max,
    output logic [7:0]  O_figure_turn_max,
    output logic [15:0] O_figure_frames
);

    // Set layout: {frame event, frames, turn_max, tile_max, tile_last, events 4:0}
    localparam int C_WIDTH = 62;

    // CORE SIDE
    logic [5:0]         S_event_pending;
    logic [C_WIDTH-1:0] S_figure_hold;
    logic               S_figure_req;
    logic               S_ack_sync;
    logic               S_send;

    // APB SIDE
    logic               S_req_sync;
    logic               S_figure_ack;
    logic [C_WIDTH-1:0] S_figure_1buf;
    logic [C_WIDTH-1:0] S_figure_2buf;
    logic [1:0]         S_sample_age;
    logic               S_sampling;
    logic               S_commit;

    // SEND THE FIGURES
    // A new transfer starts as soon as the last one has ended. Events that
    // arrive while a transfer is running wait for the next one.
    assign S_send = !S_figure_req && !S_ack_sync;

    always_ff @(posedge I_core_clk or negedge I_core_link_rst_n) begin
        if (!I_core_link_rst_n) begin
            S_event_pending <= 6'd0;
            S_figure_hold   <= '0;
            S_figure_req    <= 1'b0;
        end else begin
            if (S_send) begin
                S_event_pending <= I_status_event;
            end else begin
                S_event_pending <= S_event_pending | I_status_event;
            end
            if (S_send) begin
                S_figure_hold <= {S_event_pending[5], I_frames, I_turn_max, I_tile_max, I_tile_last, S_event_pending[4:0]};
            end
            if (S_send) begin
                S_figure_req <= 1'b1;
            end else if (S_ack_sync) begin
                S_figure_req <= 1'b0;
            end
        end
    end

    cell_sync2 U_ack_cell_sync2 (
        .I_clk   (I_core_clk),
        .I_rst_n (I_core_link_rst_n),
        .I_data  (S_figure_ack),
        .O_data  (S_ack_sync)
    );

    // TAKE THE FIGURES
    cell_sync2 U_req_cell_sync2 (
        .I_clk   (I_apb_clk),
        .I_rst_n (I_apb_link_rst_n),
        .I_data  (S_figure_req),
        .O_data  (S_req_sync)
    );

    // Two agreeing samples, as for the parameter set.
    assign S_sampling = S_req_sync && !S_figure_ack;
    assign S_commit   = S_sampling && S_sample_age[1] && (S_figure_1buf == S_figure_2buf);

    always_ff @(posedge I_apb_clk or negedge I_apb_link_rst_n) begin
        if (!I_apb_link_rst_n) begin
            S_figure_1buf <= '0;
            S_figure_2buf <= '0;
            S_sample_age  <= 2'd0;
            S_figure_ack  <= 1'b0;
        end else begin
            if (S_sampling) begin
                S_figure_1buf <= S_figure_hold;
            end
            if (S_sampling) begin
                S_figure_2buf <= S_figure_1buf;
            end
            if (S_sampling) begin
                S_sample_age <= {S_sample_age[0], 1'b1};
            end else begin
                S_sample_age <= 2'd0;
            end
            if (S_commit) begin
                S_figure_ack <= 1'b1;
            end else if (!S_req_sync) begin
                S_figure_ack <= 1'b0;
            end
        end
    end

    assign O_figure_load      = S_commit;
    assign O_figure_event     = {S_figure_2buf[61], S_figure_2buf[4:0]};
    assign O_figure_tile_last = S_figure_2buf[20:5];
    assign O_figure_tile_max  = S_figure_2buf[36:21];
    assign O_figure_turn_max  = S_figure_2buf[44:37];
    assign O_figure_frames    = S_figure_2buf[60:45];

endmodule
