// Census cost unit, tile sequencer and message store as the top connects them, for the stall proof.
module census_stall_harness (
    input logic             rst_n,
    input logic             scan_en,
    input logic [31:0]      read_left_data,
    input logic [31:0]      read_right_data,
    input logic [8:0]       write_seq,
    input logic [1:0][15:0] frame_cfg,
    input logic             depth_room,
    input logic             beats_done,
    input logic             copy_done,
    input logic [3:0]       col_down_valid,
    input logic [3:0][63:0] col_down_msg
);

    // CLOCK
    // The clock toggles at every step of the proof, so that the latches of the clock gates open
    // and close as in the library cell.
    (* gclk *) logic formal_step;
    logic core_clk = 1'b0;

    always_ff @(posedge formal_step) core_clk <= !core_clk;

    // CONNECTIONS
    logic            read_valid;
    logic [4:0]      read_slot;
    logic [6:0]      read_word;
    logic [8:0]      free_seq;
    logic            load_valid;
    logic [1:0]      load_col;
    logic [2:0]      load_row;
    logic [63:0]     load_data;
    logic            load_ready;
    logic            tile_loaded;
    logic [4:0]      tile_row;
    logic [6:0]      tile_index;
    logic            tile_frame_first;
    logic [3:0]      tile_slope;
    logic [3:0]      tile_trunc;
    logic            bank_free;
    logic            word_soon;
    logic            word_valid;
    logic [1:0]      word_col;
    logic [63:0]     word_data;
    logic            next_loaded;
    logic            downs_done;
    logic            tile_start;
    logic [6:0]      start_index;

    census_module U_cost_census_module (
        .I_core_clk         (core_clk),
        .I_rst_n            (rst_n),
        .I_scan_en          (scan_en),
        .O_read_valid       (read_valid),
        .O_read_slot        (read_slot),
        .O_read_word        (read_word),
        .I_read_left_data   (read_left_data),
        .I_read_right_data  (read_right_data),
        .I_write_seq        (write_seq),
        .O_free_seq         (free_seq),
        .I_frame_cfg        (frame_cfg),
        .O_load_valid       (load_valid),
        .O_load_col         (load_col),
        .O_load_row         (load_row),
        .O_load_data        (load_data),
        .I_load_ready       (load_ready),
        .O_tile_loaded      (tile_loaded),
        .O_tile_row         (tile_row),
        .O_tile_index       (tile_index),
        .O_tile_frame_first (tile_frame_first),
        .O_tile_slope       (tile_slope),
        .O_tile_trunc       (tile_trunc),
        .I_bank_free        (bank_free)
    );

    sequencer_module U_tile_sequencer_module (
        .I_core_clk          (core_clk),
        .I_rst_n             (rst_n),
        .I_scan_en           (scan_en),
        .I_census_load_valid (load_valid),
        .I_census_load_col   (load_col),
        .I_census_load_row   (load_row),
        .I_census_load_data  (load_data),
        .O_census_load_ready (load_ready),
        .I_tile_loaded       (tile_loaded),
        .I_tile_row          (tile_row),
        .I_tile_index        (tile_index),
        .I_tile_frame_first  (tile_frame_first),
        .I_tile_slope        (tile_slope),
        .I_tile_trunc        (tile_trunc),
        .O_bank_free         (bank_free),
        .I_word_soon         (word_soon),
        .I_word_valid        (word_valid),
        .I_word_col          (word_col),
        .I_word_data         (word_data),
        .I_next_loaded       (next_loaded),
        .I_downs_done        (downs_done),
        .I_depth_room        (depth_room),
        .I_beats_done        (beats_done),
        .I_copy_done         (copy_done),
        .O_tile_start        (tile_start),
        .O_tile_index        (start_index),
        .O_frame_first       (),
        .O_frame_last        (),
        .O_col_tile_start    (),
        .O_col_cfg_slope     (),
        .O_col_cfg_trunc     (),
        .O_col_load_valid    (),
        .O_col_load_kind     (),
        .O_col_load_row      (),
        .O_col_load_data     ()
    );

    msgstore_module U_msg_msgstore_module (
        .I_core_clk       (core_clk),
        .I_rst_n          (rst_n),
        .I_scan_en        (scan_en),
        .I_tile_loaded    (tile_loaded),
        .I_tile_row       (tile_row),
        .I_tile_index     (tile_index),
        .I_tile_start     (tile_start),
        .I_start_index    (start_index),
        .I_col_down_valid (col_down_valid),
        .I_col_down_msg   (col_down_msg),
        .O_word_soon      (word_soon),
        .O_word_valid     (word_valid),
        .O_word_col       (word_col),
        .O_word_data      (word_data),
        .O_next_loaded    (next_loaded),
        .O_downs_done     (downs_done)
    );

    // PROPERTY
    // The proof starts in reset. Every other input, the reset included, is free from then on.
    initial assume (!rst_n);

    always @* begin
        if (rst_n) assert (!(load_valid && !load_ready));
    end

endmodule
