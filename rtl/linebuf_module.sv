// Line buffer: 18 image rows of each image in six SRAMs, one write and one read path.
module linebuf_module (
    input  logic        I_core_clk,
    input  logic        I_rst_n,
    input  logic        I_scan_en,

    input  logic        I_write_valid,
    output logic        O_write_ready,
    input  logic        I_write_copy,
    input  logic [6:0]  I_write_word,
    input  logic [31:0] I_write_left_data,
    input  logic [31:0] I_write_right_data,
    output logic [8:0]  O_write_seq,            // sequence number of the row being written

    input  logic [8:0]  I_free_seq,             // oldest row still needed by the cost unit
    input  logic        I_read_valid,
    input  logic [4:0]  I_read_slot,
    input  logic [6:0]  I_read_word,
    output logic [31:0] O_read_left_data,
    output logic [31:0] O_read_right_data
);

    localparam int C_SLOTS     = 18;
    localparam int C_LAST_WORD = 79;

    localparam logic [1:0] C_copy_idle_st  = 2'd0;
    localparam logic [1:0] C_copy_read_st  = 2'd1;
    localparam logic [1:0] C_copy_wait_st  = 2'd2;
    localparam logic [1:0] C_copy_write_st = 2'd3;

    // Slot s lives in SRAM s / 6 at words (s mod 6) * 80 to (s mod 6) * 80 + 79.
    function automatic logic [1:0] slot_bank(input logic [4:0] slot);
        if (slot < 5'd6) begin
            slot_bank = 2'd0;
        end else if (slot < 5'd12) begin
            slot_bank = 2'd1;
        end else begin
            slot_bank = 2'd2;
        end
    endfunction

    function automatic logic [8:0] slot_addr(input logic [4:0] slot, input logic [6:0] word);
        logic [2:0] sub;
        if (slot < 5'd6) begin
            sub = slot[2:0];
        end else if (slot < 5'd12) begin
            sub = 3'(slot - 5'd6);
        end else begin
            sub = 3'(slot - 5'd12);
        end
        slot_addr = {sub, 6'd0} + {2'd0, sub, 4'd0} + {2'd0, word};
    endfunction

    // WRITE ROW
    logic [8:0]  S_write_seq;
    logic [4:0]  S_write_slot;
    logic [4:0]  S_source_slot;
    logic [8:0]  S_seq_generate;
    logic [8:0]  S_seq_propagate;
    (* keep *) logic [4:0][8:0] A_prefix_generate;  // level k spans 2^k bits
    (* keep *) logic [4:0][8:0] A_prefix_propagate;
    logic [8:0]  S_seq_distance;
    logic        S_slot_free_now;               // for the row being written
    logic        S_slot_free_next;              // for the row after it
    logic        S_row_free;                    // the row being written has a free slot

    // COPY
    logic [1:0]  S_copy_st;
    logic [31:0] S_copy_left_data;
    logic [31:0] S_copy_right_data;

    // BANK REQUESTS
    logic [1:0]  S_read_bank;
    logic [8:0]  S_read_addr;
    logic [1:0]  S_write_bank;
    logic [8:0]  S_write_addr;
    logic [1:0]  S_source_bank;
    logic [8:0]  S_source_addr;
    logic        S_data_write;
    logic        S_copy_read;
    logic        S_copy_write;
    logic        S_row_done;

    // RETURN TAGS
    logic        S_read_tag_valid;
    logic [1:0]  S_read_tag_bank;
    logic        S_read_out_valid;
    logic [1:0]  S_read_out_bank;
    logic        S_copy_tag_valid;
    logic [1:0]  S_copy_tag_bank;
    logic        S_copy_out_valid;
    logic [1:0]  S_copy_out_bank;

    logic [2:0]  A_select;
    logic [2:0]  A_write;
    logic [8:0]  A_addr [3];
    logic [31:0] A_left_din [3];
    logic [31:0] A_right_din [3];
    logic [31:0] A_left_dout [3];
    logic [31:0] A_right_dout [3];

    // SLOT DISTANCE
    // The distance to the oldest row still needed, modulo 512, takes its
    // carries from a parallel prefix network. Every level is kept, because
    // synthesis otherwise folds the network into a ripple of full adders,
    // which was the longest path of the slot test.
    assign S_seq_generate  = S_write_seq & ~I_free_seq;
    assign S_seq_propagate = ~(S_write_seq ^ I_free_seq);

    assign A_prefix_generate[0]  = {S_seq_generate[8:1], S_seq_generate[0] | S_seq_propagate[0]};  // carry in of the negation
    assign A_prefix_propagate[0] = S_seq_propagate;

    for (genvar level = 0; level < 4; level++) begin : G_prefix
        for (genvar index = 0; index < 9; index++) begin : G_bit
            if (index >= (1 << level)) begin : G_join
                assign A_prefix_generate[level + 1][index]  = A_prefix_generate[level][index]
                                                            | (A_prefix_propagate[level][index] & A_prefix_generate[level][index - (1 << level)]);
                assign A_prefix_propagate[level + 1][index] = A_prefix_propagate[level][index] & A_prefix_propagate[level][index - (1 << level)];
            end else begin : G_pass
                assign A_prefix_generate[level + 1][index]  = A_prefix_generate[level][index];
                assign A_prefix_propagate[level + 1][index] = A_prefix_propagate[level][index];
            end
        end
    end

    assign S_seq_distance = S_seq_propagate ^ {A_prefix_generate[4][7:0], 1'b1};

    // SLOT STATE
    assign S_slot_free_now  = S_seq_distance < 9'(C_SLOTS);
    assign S_slot_free_next = (S_seq_distance < 9'(C_SLOTS - 1)) || (S_seq_distance == 9'h1FF);  // distance + 1 wraps to 0
    assign S_source_slot    = (S_write_slot == 5'd0) ? 5'(C_SLOTS - 1) : S_write_slot - 5'd1;

    assign S_read_bank   = slot_bank(I_read_slot);
    assign S_read_addr   = slot_addr(I_read_slot, I_read_word);
    assign S_write_bank  = slot_bank(S_write_slot);
    assign S_write_addr  = slot_addr(S_write_slot, I_write_word);
    assign S_source_bank = slot_bank(S_source_slot);
    assign S_source_addr = slot_addr(S_source_slot, I_write_word);

    // ARBITRATION
    // A cost-unit read takes its SRAM first and the write or copy waits.
    assign S_data_write = I_write_valid && !I_write_copy && S_row_free &&
                          !(I_read_valid && (S_read_bank == S_write_bank));
    assign S_copy_read  = (S_copy_st == C_copy_read_st) &&
                          !(I_read_valid && (S_read_bank == S_source_bank));
    assign S_copy_write = (S_copy_st == C_copy_write_st) &&
                          !(I_read_valid && (S_read_bank == S_write_bank));
    assign S_row_done   = (S_data_write || S_copy_write) && (I_write_word == 7'(C_LAST_WORD));

    assign O_write_ready = S_data_write || S_copy_write;
    assign O_write_seq   = S_write_seq;

    // The slot test is registered for the row that is current in the next
    // cycle. The free sequence number only grows, so a late one is safe.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_row_free <= 1'b0;
        end else if (S_row_done) begin
            S_row_free <= S_slot_free_next;
        end else begin
            S_row_free <= S_slot_free_now;
        end
    end

    // SLOT TEST CHECK
    a_seq_distance : assert property (@(posedge I_core_clk) disable iff (!I_rst_n)
        S_seq_distance == 9'(S_write_seq - I_free_seq));

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_write_seq  <= 9'd0;
            S_write_slot <= 5'd0;
        end else if (S_row_done) begin
            S_write_seq  <= S_write_seq + 9'd1;
            S_write_slot <= (S_write_slot == 5'(C_SLOTS - 1)) ? 5'd0 : S_write_slot + 5'd1;
        end
    end

    // COPY SEQUENCE
    // A copy moves one word of the previous row into the row being written.
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_copy_st <= C_copy_idle_st;
        end else begin
            case (S_copy_st)
                C_copy_idle_st: begin
                    if (I_write_valid && I_write_copy && S_row_free) begin
                        S_copy_st <= C_copy_read_st;
                    end
                end
                C_copy_read_st: begin
                    if (S_copy_read) begin
                        S_copy_st <= C_copy_wait_st;
                    end
                end
                C_copy_wait_st: begin
                    if (S_copy_out_valid) begin
                        S_copy_st <= C_copy_write_st;
                    end
                end
                default: begin
                    if (S_copy_write) begin
                        S_copy_st <= C_copy_idle_st;
                    end
                end
            endcase
        end
    end

    // SRAM PORTS
    always_comb begin
        for (int bank = 0; bank < 3; bank++) begin
            A_select[bank]    = 1'b0;
            A_write[bank]     = 1'b0;
            A_addr[bank]      = S_write_addr;
            A_left_din[bank]  = (S_copy_st == C_copy_write_st) ? S_copy_left_data : I_write_left_data;
            A_right_din[bank] = (S_copy_st == C_copy_write_st) ? S_copy_right_data : I_write_right_data;
            if (I_read_valid && (S_read_bank == 2'(bank))) begin
                A_select[bank] = 1'b1;
                A_addr[bank]   = S_read_addr;
            end else if (S_copy_read && (S_source_bank == 2'(bank))) begin
                A_select[bank] = 1'b1;
                A_addr[bank]   = S_source_addr;
            end else if ((S_data_write || S_copy_write) && (S_write_bank == 2'(bank))) begin
                A_select[bank] = 1'b1;
                A_write[bank]  = 1'b1;
            end else begin
                A_select[bank] = 1'b0;
            end
        end
    end

    for (genvar bank = 0; bank < 3; bank++) begin : G_bank
        linebuf_512x32_dpram U_left_linebuf_512x32_dpram (
            .I_core_clk (I_core_clk),
            .I_rst_n    (I_rst_n),
            .I_scan_en  (I_scan_en),
            .I_select   (A_select[bank]),
            .I_write    (A_write[bank]),
            .I_mask     (4'hF),
            .I_addr     (A_addr[bank]),
            .I_data     (A_left_din[bank]),
            .O_data     (A_left_dout[bank])
        );

        linebuf_512x32_dpram U_right_linebuf_512x32_dpram (
            .I_core_clk (I_core_clk),
            .I_rst_n    (I_rst_n),
            .I_scan_en  (I_scan_en),
            .I_select   (A_select[bank]),
            .I_write    (A_write[bank]),
            .I_mask     (4'hF),
            .I_addr     (A_addr[bank]),
            .I_data     (A_right_din[bank]),
            .O_data     (A_right_dout[bank])
        );
    end

    // RETURN PATH
    // Wrapper data is valid three cycles after the request, and the output
    // register here adds one more.
    logic        S_read_mid_valid;
    logic [1:0]  S_read_mid_bank;
    logic        S_copy_mid_valid;
    logic [1:0]  S_copy_mid_bank;
    logic [31:0] S_read_left_dout;
    logic [31:0] S_read_right_dout;
    logic [31:0] S_copy_left_dout;
    logic [31:0] S_copy_right_dout;
    logic        S_return_open;                 // read or copy data arrives next cycle
    logic        S_return_clk;

    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_read_tag_valid <= 1'b0;
            S_read_tag_bank  <= 2'd0;
            S_read_mid_valid <= 1'b0;
            S_read_mid_bank  <= 2'd0;
            S_read_out_valid <= 1'b0;
            S_read_out_bank  <= 2'd0;
            S_copy_tag_valid <= 1'b0;
            S_copy_tag_bank  <= 2'd0;
            S_copy_mid_valid <= 1'b0;
            S_copy_mid_bank  <= 2'd0;
            S_copy_out_valid <= 1'b0;
            S_copy_out_bank  <= 2'd0;
        end else begin
            S_read_tag_valid <= I_read_valid;
            S_read_tag_bank  <= S_read_bank;
            S_read_mid_valid <= S_read_tag_valid;
            S_read_mid_bank  <= S_read_tag_bank;
            S_read_out_valid <= S_read_mid_valid;
            S_read_out_bank  <= S_read_mid_bank;
            S_copy_tag_valid <= S_copy_read;
            S_copy_tag_bank  <= S_source_bank;
            S_copy_mid_valid <= S_copy_tag_valid;
            S_copy_mid_bank  <= S_copy_tag_bank;
            S_copy_out_valid <= S_copy_mid_valid;
            S_copy_out_bank  <= S_copy_mid_bank;
        end
    end

    always_comb begin
        case (S_read_out_bank)
            2'd0: begin
                S_read_left_dout  = A_left_dout[0];
                S_read_right_dout = A_right_dout[0];
            end
            2'd1: begin
                S_read_left_dout  = A_left_dout[1];
                S_read_right_dout = A_right_dout[1];
            end
            default: begin
                S_read_left_dout  = A_left_dout[2];
                S_read_right_dout = A_right_dout[2];
            end
        endcase
        case (S_copy_out_bank)
            2'd0: begin
                S_copy_left_dout  = A_left_dout[0];
                S_copy_right_dout = A_right_dout[0];
            end
            2'd1: begin
                S_copy_left_dout  = A_left_dout[1];
                S_copy_right_dout = A_right_dout[1];
            end
            default: begin
                S_copy_left_dout  = A_left_dout[2];
                S_copy_right_dout = A_right_dout[2];
            end
        endcase
    end

    // RETURN DATA CLOCK
    always_ff @(posedge I_core_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            S_return_open <= 1'b0;
        end else begin
            S_return_open <= S_read_mid_valid || S_copy_mid_valid;
        end
    end

    cell_clkgate U_return_cell_clkgate (
        .I_clk         (I_core_clk),
        .I_enable      (S_return_open),
        .I_test_enable (I_scan_en),
        .O_gated_clk   (S_return_clk)
    );

    always_ff @(posedge S_return_clk or negedge I_rst_n) begin
        if (!I_rst_n) begin
            O_read_left_data  <= 32'd0;
            O_read_right_data <= 32'd0;
            S_copy_left_data  <= 32'd0;
            S_copy_right_data <= 32'd0;
        end else begin
            if (S_read_out_valid) begin
                O_read_left_data  <= S_read_left_dout;
                O_read_right_data <= S_read_right_dout;
            end
            if (S_copy_out_valid) begin
                S_copy_left_data  <= S_copy_left_dout;
                S_copy_right_data <= S_copy_right_dout;
            end
        end
    end

endmodule
