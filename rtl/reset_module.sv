// Reset synchronizers for the core and APB clock domains.
module reset_module (
    input  logic I_core_clk,
    input  logic I_apb_clk,
    input  logic I_core_rst_n,
    input  logic I_apb_rst_n,
    input  logic I_scan_mode,

    output logic O_core_rst_n,
    output logic O_apb_rst_n,
    output logic O_core_link_rst_n,
    output logic O_apb_link_rst_n
);

    // The handshake registers on both sides restart from idle when either
    // domain is reset, so they take the AND of both port resets.
    logic S_either_rst_n;

    assign S_either_rst_n = I_core_rst_n & I_apb_rst_n;

    // OWN DOMAIN RESETS
    cell_rstsync U_core_cell_rstsync (
        .I_clk       (I_core_clk),
        .I_rst_n     (I_core_rst_n),
        .I_scan_mode (I_scan_mode),
        .O_rst_n     (O_core_rst_n)
    );

    cell_rstsync U_apb_cell_rstsync (
        .I_clk       (I_apb_clk),
        .I_rst_n     (I_apb_rst_n),
        .I_scan_mode (I_scan_mode),
        .O_rst_n     (O_apb_rst_n)
    );

    // HANDSHAKE RESETS
    cell_rstsync U_corelink_cell_rstsync (
        .I_clk       (I_core_clk),
        .I_rst_n     (S_either_rst_n),
        .I_scan_mode (I_scan_mode),
        .O_rst_n     (O_core_link_rst_n)
    );

    cell_rstsync U_apblink_cell_rstsync (
        .I_clk       (I_apb_clk),
        .I_rst_n     (S_either_rst_n),
        .I_scan_mode (I_scan_mode),
        .O_rst_n     (O_apb_link_rst_n)
    );

endmodule
