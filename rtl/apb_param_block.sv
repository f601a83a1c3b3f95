// Parameter set handshake from the APB registers to the core shadow.
module apb_param_block (
    input  logic       I_apb_clk,
    input  logic       I_apb_link_rst_n,
    input  logic       I_core_clk,
    input  logic       I_core_rst_n,
    input  logic       I_core_link_rst_n,

    input  logic       I_enable,
    input  logic [3:0] I_slope,
    input  logic [3:0] I_trunc,
    input  logic [3:0] I_scale,
    input  logic [3:0] I_cap,
    input  logic       I_param_change,

    output logic       O_enable,
    output logic [3:0] O_slope,
    output logic [3:0] O_trunc,
    output logic [3:0] O_scale,
    output logic [3:0] O_cap
);

    // Set layout: {enable, cap, scale, trunc, slope}
    localparam logic [15:0] C_PARAM_RESET = {4'd15, 4'd1, 4'd6, 4'd2};

    // APB SIDE
    logic [16:0] S_param_hold;
    logic        S_param_req;
    logic        S_param_dirty;
    logic        S_ack_sync;
    logic        S_send;

    // CORE SIDE
    logic        S_req_sync;
    logic        S_param_ack;
    logic [16:0] S_param_1buf;
    logic [16:0] S_param_2buf;
    logic [1:0]  S_sample_age;                   // samples taken under the request
    logic        S_sampling;
    logic        S_commit;
    logic        S_shadow_enable;
    logic [15:0] S_shadow_param;

    // SEND THE SET
    // The APB side starts dirty after either reset, so the whole set is sent
    // again. The held copy changes only while the handshake is idle.
    assign S_send = S_param_dirty && !S_param_req && !S_ack_sync;

    always_ff @(posedge I_apb_clk or negedge I_apb_link_rst_n) begin
        if (!I_apb_link_rst_n) begin
            S_param_hold  <= {1'b0, C_PARAM_RESET};
            S_param_req   <= 1'b0;
            S_param_dirty <= 1'b1;
        end else begin
            if (S_send) begin
                S_param_hold <= {I_enable, I_cap, I_scale, I_trunc, I_slope};
            end
            if (S_send) begin
                S_param_req <= 1'b1;
            end else if (S_ack_sync) begin
                S_param_req <= 1'b0;
            end
            S_param_dirty <= I_param_change || (S_param_dirty && !S_send);
        end
    end

    cell_sync2 U_ack_cell_sync2 (
        .I_clk   (I_apb_clk),
        .I_rst_n (I_apb_link_rst_n),
        .I_data  (S_param_ack),
        .O_data  (S_ack_sync)
    );

    // TAKE THE SET
    cell_sync2 U_req_cell_sync2 (
        .I_clk   (I_core_clk),
        .I_rst_n (I_core_link_rst_n),
        .I_data  (S_param_req),
        .O_data  (S_req_sync)
    );

    // The held set is sampled twice, only while the synchronized request is
    // up, and taken only when both samples agree.
    // An APB reset changes the held copy at any time, and the two samples
    // keep a mix of old and reset bits out of the shadow.
    assign S_sampling = S_req_sync && !S_param_ack;
    assign S_commit   = S_sampling && S_sample_age[1] && (S_param_1buf == S_param_2buf);

    always_ff @(posedge I_core_clk or negedge I_core_link_rst_n) begin
        if (!I_core_link_rst_n) begin
            S_param_1buf <= {1'b0, C_PARAM_RESET};
            S_param_2buf <= {1'b0, C_PARAM_RESET};
            S_sample_age <= 2'd0;
            S_param_ack  <= 1'b0;
        end else begin
            if (S_sampling) begin
                S_param_1buf <= S_param_hold;
            end
            if (S_sampling) begin
                S_param_2buf <= S_param_1buf;
            end
            if (S_sampling) begin
                S_sample_age <= {S_sample_age[0], 1'b1};
            end else begin
                S_sample_age <= 2'd0;
            end
            if (S_commit) begin
                S_param_ack <= 1'b1;
            end else if (!S_req_sync) begin
                S_param_ack <= 1'b0;
            end
        end
    end

    // CORE SHADOW
    // Enable is cleared by either reset, the parameters only by a core reset.
    always_ff @(posedge I_core_clk or negedge I_core_link_rst_n) begin
        if (!I_core_link_rst_n) begin
            S_shadow_enable <= 1'b0;
        end else if (S_commit) begin
            S_shadow_enable <= S_param_2buf[16];
        end
    end

    always_ff @(posedge I_core_clk or negedge I_core_rst_n) begin
        if (!I_core_rst_n) begin
            S_shadow_param <= C_PARAM_RESET;
        end else if (S_commit) begin
            S_shadow_param <= S_param_2buf[15:0];
        end
    end

    assign O_enable = S_shadow_enable;
    assign O_slope  = S_shadow_param[3:0];
    assign O_trunc  = S_shadow_param[7:4];
    assign O_scale  = S_shadow_param[11:8];
    assign O_cap    = S_shadow_param[15:12];

endmodule
