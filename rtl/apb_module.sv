// APB registers and their clock-domain handshakes with the core.
module apb_module (
    input  logic        I_apb_clk,
    input  logic        I_apb_rst_n,
    input  logic        I_scan_mode,
    input  logic        I_apb_link_rst_n,
    input  logic        I_core_clk,
    input  logic        I_core_rst_n,
    input  logic        I_core_link_rst_n,

    input  logic [11:0] I_apb_paddr,
    input  logic        I_apb_psel,
    input  logic        I_apb_penable,
    input  logic        I_apb_pwrite,
    input  logic [31:0] I_apb_pwdata,
    output logic [31:0] O_apb_prdata,
    output logic        O_apb_pready,
    output logic        O_apb_pslverr,
    output logic        O_apb_irq,

    output logic        O_enable,
    output logic [3:0]  O_cfg_slope,
    output logic [3:0]  O_cfg_trunc,
    output logic [3:0]  O_cfg_scale,
    output logic [3:0]  O_cfg_cap,

    input  logic [5:0]  I_status_event,
    input  logic [15:0] I_tile_last,
    input  logic [15:0] I_tile_max,
    input  logic [7:0]  I_turn_max,
    input  logic [15:0] I_frames
);

    // REGISTER VALUES
    logic        S_enable;
    logic [3:0]  S_slope;
    logic [3:0]  S_trunc;
    logic [3:0]  S_scale;
    logic [3:0]  S_cap;
    logic        S_param_change;

    // FIGURES IN THE APB DOMAIN
    logic        S_figure_load;
    logic [5:0]  S_figure_event;
    logic [15:0] S_figure_tile_last;
    logic [15:0] S_figure_tile_max;
    logic [7:0]  S_figure_turn_max;
    logic [15:0] S_figure_frames;

    apb_slave_block U_bus_apb_slave_block (
        .I_apb_clk          (I_apb_clk),
        .I_apb_rst_n        (I_apb_rst_n),
        .I_scan_mode        (I_scan_mode),
        .I_link_rst_n       (I_apb_link_rst_n),
        .I_paddr            (I_apb_paddr),
        .I_psel             (I_apb_psel),
        .I_penable          (I_apb_penable),
        .I_pwrite           (I_apb_pwrite),
        .I_pwdata           (I_apb_pwdata),
        .O_prdata           (O_apb_prdata),
        .O_pready           (O_apb_pready),
        .O_pslverr          (O_apb_pslverr),
        .O_irq              (O_apb_irq),
        .O_enable           (S_enable),
        .O_slope            (S_slope),
        .O_trunc            (S_trunc),
        .O_scale            (S_scale),
        .O_cap              (S_cap),
        .O_param_change     (S_param_change),
        .I_figure_load      (S_figure_load),
        .I_figure_event     (S_figure_event),
        .I_figure_tile_last (S_figure_tile_last),
        .I_figure_tile_max  (S_figure_tile_max),
        .I_figure_turn_max  (S_figure_turn_max),
        .I_figure_frames    (S_figure_frames)
    );

    apb_param_block U_set_apb_param_block (
        .I_apb_clk         (I_apb_clk),
        .I_apb_link_rst_n  (I_apb_link_rst_n),
        .I_core_clk        (I_core_clk),
        .I_core_rst_n      (I_core_rst_n),
        .I_core_link_rst_n (I_core_link_rst_n),
        .I_enable          (S_enable),
        .I_slope           (S_slope),
        .I_trunc           (S_trunc),
        .I_scale           (S_scale),
        .I_cap             (S_cap),
        .I_param_change    (S_param_change),
        .O_enable          (O_enable),
        .O_slope           (O_cfg_slope),
        .O_trunc           (O_cfg_trunc),
        .O_scale           (O_cfg_scale),
        .O_cap             (O_cfg_cap)
    );

    apb_status_block U_figure_apb_status_block (
        .I_core_clk         (I_core_clk),
        .I_core_link_rst_n  (I_core_link_rst_n),
        .I_apb_clk          (I_apb_clk),
        .I_apb_link_rst_n   (I_apb_link_rst_n),
        .I_status_event     (I_status_event),
        .I_tile_last        (I_tile_last),
        .I_tile_max         (I_tile_max),
        .I_turn_max         (I_turn_max),
        .I_frames           (I_frames),
        .O_figure_load      (S_figure_load),
        .O_figure_event     (S_figure_event),
        .O_figure_tile_last (S_figure_tile_last),
        .O_figure_tile_max  (S_figure_tile_max),
        .O_figure_turn_max  (S_figure_turn_max),
        .O_figure_frames    (S_figure_frames)
    );

endmodule
