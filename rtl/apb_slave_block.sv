// APB3 slave with the register map in the APB clock domain.
module apb_slave_block (
    input  logic        I_apb_clk,
    input  logic        I_apb_rst_n,
    input  logic        I_scan_mode,
    input  logic        I_link_rst_n,

    input  logic [11:0] I_paddr,
    input  logic        I_psel,
    input  logic        I_penable,
    input  logic        I_pwrite,
    input  logic [31:0] I_pwdata,
    output logic [31:0] O_prdata,
    output logic        O_pready,
    output logic        O_pslverr,
    output logic        O_irq,

    output logic        O_enable,
    output logic [3:0]  O_slope,
    output logic [3:0]  O_trunc,
    output logic [3:0]  O_scale,
    output logic [3:0]  O_cap,
    output logic        O_param_change,

    input  logic        I_figure_load,
    input  logic [5:0]  I_figure_event,
    input  logic [15:0] I_figure_tile_last,
    input  logic [15:0] I_figure_tile_max,
    input  logic [7:0]  I_figure_turn_max,
    input  logic [15:0] I_figure_frames
);

    // ADDRESS MAP
    localparam logic [9:0]  C_ID_ADDR        = 10'h000;
    localparam logic [9:0]  C_CTRL_ADDR      = 10'h001;
    localparam logic [9:0]  C_STATUS_ADDR    = 10'h002;
    localparam logic [9:0]  C_SMOOTH_ADDR    = 10'h003;
    localparam logic [9:0]  C_COST_ADDR      = 10'h004;
    localparam logic [9:0]  C_TILE_LAST_ADDR = 10'h008;
    localparam logic [9:0]  C_TILE_MAX_ADDR  = 10'h009;
    localparam logic [9:0]  C_TURN_MAX_ADDR  = 10'h00A;
    localparam logic [9:0]  C_FRAMES_ADDR    = 10'h00B;
    localparam logic [9:0]  C_IRQ_ENABLE_ADDR = 10'h00C;
    localparam logic [9:0]  C_IRQ_TEST_ADDR  = 10'h00D;
    localparam logic [31:0] C_ID_VALUE       = 32'hB9E0_0100;

    // RESET VALUES
    localparam logic [3:0] C_SLOPE_RESET = 4'd2;
    localparam logic [3:0] C_TRUNC_RESET = 4'd6;
    localparam logic [3:0] C_SCALE_RESET = 4'd1;
    localparam logic [3:0] C_CAP_RESET   = 4'd15;

    // CPU REGISTERS
    logic        S_ctrl_enable_reg;
    logic [5:0]  S_status_reg;
    logic [5:0]  S_irq_enable_reg;
    logic        S_irq_reg;
    logic        S_irq_force_reg;
    logic [3:0]  S_smooth_slope_reg;
    logic [3:0]  S_smooth_trunc_reg;
    logic [3:0]  S_cost_scale_reg;
    logic [3:0]  S_cost_cap_reg;
    logic [15:0] S_tile_last_reg;
    logic [15:0] S_tile_max_reg;
    logic [7:0]  S_turn_max_reg;
    logic [15:0] S_frames_reg;

    // BUS STATE
    logic [31:0] S_prdata;
    logic        S_pready;
    logic        S_pslverr;
    logic        S_link_ready;                   // core-reset clear of enable released
    logic [9:0]  S_word_addr;
    logic        S_decode_hit;
    logic        S_ctrl_hit;
    logic        S_ctrl_wait;
    logic        S_respond;
    logic        S_ctrl_write_reg;               // the access is a CTRL write
    logic        S_pready_given;                 // response as seen at the port
    logic [31:0] S_read_value;
    logic        S_write_fire;

    assign S_word_addr = I_paddr[11:2];

    // ADDRESS DECODE
    always_comb begin
        S_decode_hit = 1'b1;
        S_read_value = 32'd0;
        case (S_word_addr)
            C_ID_ADDR: begin
                S_read_value = C_ID_VALUE;
            end
            C_CTRL_ADDR: begin
                S_read_value[0] = S_ctrl_enable_reg;
            end
            C_STATUS_ADDR: begin
                S_read_value[5:0] = S_status_reg;
            end
            C_SMOOTH_ADDR: begin
                S_read_value[3:0]  = S_smooth_slope_reg;
                S_read_value[11:8] = S_smooth_trunc_reg;
            end
            C_COST_ADDR: begin
                S_read_value[3:0]  = S_cost_scale_reg;
                S_read_value[11:8] = S_cost_cap_reg;
            end
            C_TILE_LAST_ADDR: begin
                S_read_value[15:0] = S_tile_last_reg;
            end
            C_TILE_MAX_ADDR: begin
                S_read_value[15:0] = S_tile_max_reg;
            end
            C_TURN_MAX_ADDR: begin
                S_read_value[7:0] = S_turn_max_reg;
            end
            C_FRAMES_ADDR: begin
                S_read_value[15:0] = S_frames_reg;
            end
            C_IRQ_ENABLE_ADDR: begin
                S_read_value[5:0] = S_irq_enable_reg;
            end
            C_IRQ_TEST_ADDR: begin
                S_read_value[0] = S_irq_force_reg;
            end
            default: begin
                S_decode_hit = 1'b0;
            end
        endcase
    end

    assign S_ctrl_hit = (S_word_addr == C_CTRL_ADDR);

    // A CTRL write waits while the enable bit is still held clear by a core
    // reset, so that the write is not taken and then lost.
    assign S_ctrl_wait = S_ctrl_hit && I_pwrite && !S_link_ready;

    // A core reset can also fall after the response to a CTRL write has been
    // given. The link-ready flag falls with it, and takes the response back
    // at once, so the access waits until the enable bit has left reset.
    assign S_pready_given = S_pready && (!S_ctrl_write_reg || S_link_ready);

    // Outputs are registered, so the response is prepared in the setup
    // phase and again in every cycle of a stretched access phase.
    assign S_respond    = I_psel && (!I_penable || !S_pready_given);
    assign S_write_fire = I_psel && I_penable && S_pready_given && I_pwrite && S_decode_hit;

    // RESPONSE REGISTERS
    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
        if (!I_apb_rst_n) begin
            S_pready         <= 1'b0;
            S_pslverr        <= 1'b0;
            S_prdata         <= 32'd0;
            S_ctrl_write_reg <= 1'b0;
        end else begin
            S_pready <= S_respond && !S_ctrl_wait;
            if (S_respond) begin
                S_pslverr        <= !S_decode_hit;
                S_prdata         <= S_read_value;
                S_ctrl_write_reg <= S_ctrl_hit && I_pwrite;
            end
        end
    end

    assign O_prdata  = S_prdata;
    assign O_pready  = S_pready_given;
    assign O_pslverr = S_pslverr;

    // LINK READY
    always_ff @(posedge I_apb_clk or negedge I_link_rst_n) begin
        if (!I_link_rst_n) begin
            S_link_ready <= 1'b0;
        end else begin
            S_link_ready <= 1'b1;
        end
    end

    // ENABLE
    // Cleared by either reset.
    always_ff @(posedge I_apb_clk or negedge I_link_rst_n) begin
        if (!I_link_rst_n) begin
            S_ctrl_enable_reg <= 1'b0;
        end else if (S_write_fire && S_ctrl_hit) begin
            S_ctrl_enable_reg <= I_pwdata[0];
        end
    end

    // PARAMETERS
    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
        if (!I_apb_rst_n) begin
            S_smooth_slope_reg <= C_SLOPE_RESET;
            S_smooth_trunc_reg <= C_TRUNC_RESET;
            S_cost_scale_reg   <= C_SCALE_RESET;
            S_cost_cap_reg     <= C_CAP_RESET;
            O_param_change     <= 1'b0;
        end else begin
            O_param_change <= S_write_fire && (S_ctrl_hit || S_word_addr == C_SMOOTH_ADDR || S_word_addr == C_COST_ADDR);
            if (S_write_fire && S_word_addr == C_SMOOTH_ADDR) begin
                S_smooth_slope_reg <= I_pwdata[3:0];
                S_smooth_trunc_reg <= I_pwdata[11:8];
            end
            if (S_write_fire && S_word_addr == C_COST_ADDR) begin
                S_cost_scale_reg <= I_pwdata[3:0];
                S_cost_cap_reg   <= I_pwdata[11:8];
            end
        end
    end

    assign O_enable = S_ctrl_enable_reg;
    assign O_slope  = S_smooth_slope_reg;
    assign O_trunc  = S_smooth_trunc_reg;
    assign O_scale  = S_cost_scale_reg;
    assign O_cap    = S_cost_cap_reg;

    // STATUS
    // A new event wins over a write of 1 to the same bit in the same cycle.
    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
        if (!I_apb_rst_n) begin
            S_status_reg <= 6'd0;
        end else begin
            S_status_reg <= (S_status_reg & ~((S_write_fire && S_word_addr == C_STATUS_ADDR) ? I_pwdata[5:0] : 6'd0))
                          | (I_figure_load ? I_figure_event : 6'd0);
        end
    end

    // INTERRUPT
    // Only an APB reset clears the enables; a core reset keeps them.
    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
        if (!I_apb_rst_n) begin
            S_irq_enable_reg <= 6'd0;
        end else if (S_write_fire && S_word_addr == C_IRQ_ENABLE_ADDR) begin
            S_irq_enable_reg <= I_pwdata[5:0];
        end
    end

    // INTERRUPT TEST
    // Force raises the interrupt without a frame. Only an APB reset clears
    // it; a core reset keeps it, as it keeps the enables.
    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
        if (!I_apb_rst_n) begin
            S_irq_force_reg <= 1'b0;
        end else if (S_write_fire && S_word_addr == C_IRQ_TEST_ADDR) begin
            S_irq_force_reg <= I_pwdata[0];
        end
    end

    always_ff @(posedge I_apb_clk or negedge I_apb_rst_n) begin
        if (!I_apb_rst_n) begin
            S_irq_reg <= 1'b0;
        end else begin
            S_irq_reg <= S_irq_force_reg | (|(S_status_reg & S_irq_enable_reg));
        end
    end

    // The reset also holds the output low, because a simulation that starts
    // with the reset synchronizer already low gives the register no reset edge.
    // Scan mode takes the reset out of the term, since there the reset is the
    // port itself and would time straight through to IO_apb_irq.
    assign O_irq = S_irq_reg & (I_apb_rst_n | I_scan_mode);

    // PERFORMANCE COPIES
    always_ff @(posedge I_apb_clk or negedge I_link_rst_n) begin
        if (!I_link_rst_n) begin
            S_tile_last_reg <= 16'd0;
            S_tile_max_reg  <= 16'd0;
            S_turn_max_reg  <= 8'd0;
            S_frames_reg    <= 16'd0;
        end else if (I_figure_load) begin
            S_tile_last_reg <= I_figure_tile_last;
            S_tile_max_reg  <= I_figure_tile_max;
            S_turn_max_reg  <= I_figure_turn_max;
            S_frames_reg    <= I_figure_frames;
        end
    end

endmodule
