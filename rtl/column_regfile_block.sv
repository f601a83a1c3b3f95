// Register file of 64-bit words with one clock gate per word.
module column_regfile_block #(
    parameter int C_WORDS  = 8,
    parameter int C_GROUPS = 2
) (
    input  logic                  I_core_clk,
    input  logic                  I_scan_en,

    input  logic [C_WORDS-1:0]    I_write_enable,
    input  logic [63:0]           I_write_data,

    input  logic [C_WORDS-1:0]    I_read_select [C_GROUPS],   // one-hot, all zero reads zero
    output logic [63:0]           O_read_data
);

    logic [63:0] A_word [C_WORDS];

    // WORDS
    for (genvar w = 0; w < C_WORDS; w++) begin : G_word
        logic        S_word_clk;
        logic [63:0] S_word_data;

        cell_clkgate U_word_cell_clkgate (
            .I_clk         (I_core_clk),
            .I_enable      (I_write_enable[w]),
            .I_test_enable (I_scan_en),
            .O_gated_clk   (S_word_clk)
        );

        // Data flops carry no reset because every word is written before it is read.
        always_ff @(posedge S_word_clk) begin
            S_word_data <= I_write_data;
        end

        assign A_word[w] = S_word_data;
    end

    // READ MUX
    // Each copy of the select drives one lane group's bits of every word.
    localparam int C_GROUP_BITS = 64 / C_GROUPS;

    always_comb begin
        O_read_data = '0;
        for (int g = 0; g < C_GROUPS; g++) begin
            for (int w = 0; w < C_WORDS; w++) begin
                O_read_data[g*C_GROUP_BITS +: C_GROUP_BITS] = O_read_data[g*C_GROUP_BITS +: C_GROUP_BITS]
                    | (A_word[w][g*C_GROUP_BITS +: C_GROUP_BITS] & {C_GROUP_BITS{I_read_select[g][w]}});
            end
        end
    end

endmodule
