// Castlegar-BPE stereo engine: pixel input to depth output.
module castlegar_bpe_top (
    input  logic        IO_core_clk,
    input  logic        IO_core_rst_n,
    input  logic        IO_apb_clk,
    input  logic        IO_apb_rst_n,
    input  logic        IO_scan_en,
    input  logic        IO_scan_mode,
    input  logic [9:0]  IO_scan_in,
    output logic [9:0]  IO_scan_out,

    input  logic        IO_pix_valid,
    output logic        IO_pix_ready,
    input  logic [7:0]  IO_pix_left_data,
    input  logic [7:0]  IO_pix_right_data,
    input  logic        IO_pix_frame_start,
    input  logic        IO_pix_line_start,

    input  logic [11:0] IO_apb_paddr,
    input  logic        IO_apb_psel,
    input  logic        IO_apb_penable,
    input  logic        IO_apb_pwrite,
    input  logic [31:0] IO_apb_pwdata,
    output logic [31:0] IO_apb_prdata,
    output logic        IO_apb_pready,
    output logic        IO_apb_pslverr,
    output logic        IO_apb_irq,

    output logic        IO_depth_valid,
    input  logic        IO_depth_ready,
    output logic [31:0] IO_depth_data,
    output logic        IO_depth_frame_start
);

    // RESETS
    logic              S_core_rst_n;
    logic              S_apb_rst_n;
    logic              S_core_link_rst_n;
    logic              S_apb_link_rst_n;

    // PARAMETERS AND STATUS
    logic              S_enable;
    logic [3:0]        S_cfg_slope;
    logic [3:0]        S_cfg_trunc;
    logic [3:0]        S_cfg_scale;
    logic [3:0]        S_cfg_cap;
    logic [4:0]        S_status_event;
    logic [5:0]        S_apb_event;
    logic [15:0]       S_tile_last;
    logic [15:0]       S_tile_max;
    logic [7:0]        S_turn_max;
    logic [15:0]       S_frames;

    // FRONT END
    logic [1:0][15:0]  S_frame_cfg;
    logic              S_write_valid;
    logic              S_write_ready;
    logic              S_write_copy;
    logic [6:0]        S_write_word;
    logic [31:0]       S_write_left_data;
    logic [31:0]       S_write_right_data;
    logic [8:0]        S_write_seq;
    logic [8:0]        S_free_seq;
    logic              S_read_valid;
    logic [4:0]        S_read_slot;
    logic [6:0]        S_read_word;
    logic [31:0]       S_read_left_data;
    logic [31:0]       S_read_right_data;

    // COST WORDS AND TILE REPORT
    logic              S_census_load_valid;
    logic [1:0]        S_census_load_col;
    logic [2:0]        S_census_load_row;
    logic [63:0]       S_census_load_data;
    logic              S_census_load_ready;
    logic              S_tile_loaded;
    logic [4:0]        S_tile_row;
    logic [6:0]        S_tile_index;
    logic              S_tile_frame_first;
    logic [3:0]        S_tile_slope;
    logic [3:0]        S_tile_trunc;
    logic              S_bank_free;

    // TILE CONTROL
    logic              S_tile_start;
    logic [6:0]        S_start_index;
    logic              S_frame_first;
    logic              S_frame_last;
    logic              S_word_soon;
    logic              S_word_valid;
    logic [1:0]        S_word_col;
    logic [63:0]       S_word_data;
    logic              S_next_loaded;
    logic              S_downs_done;
    logic              S_depth_room;
    logic              S_beats_done;
    logic              S_frame_done;
    logic              S_copy_done;
    logic              S_wrap_write;

    // COLUMN PORTS
    logic [3:0]        S_col_tile_start;
    logic [3:0][3:0]   S_col_cfg_slope;
    logic [3:0][3:0]   S_col_cfg_trunc;
    logic [3:0]        S_col_load_valid;
    logic [3:0][1:0]   S_col_load_kind;
    logic [3:0][2:0]   S_col_load_row;
    logic [3:0][63:0]  S_col_load_data;
    logic [3:0]        S_col_perf_read;
    logic [3:0]        S_col_perf_write;
    logic [3:0]        S_col_down_valid;
    logic [3:0][63:0]  S_col_down_msg;
    logic [3:0]        S_col_depth_valid;
    logic [3:0][31:0]  S_col_depth_data;
    logic [3:0]        S_col_left_valid;          // into column i, from its west
    logic [3:0][2:0]   S_col_left_row;
    logic [3:0][63:0]  S_col_left_msg;
    logic [3:0]        S_col_right_valid;         // into column i, from its east
    logic [3:0][2:0]   S_col_right_row;
    logic [3:0][63:0]  S_col_right_msg;
    logic [3:0]        S_out_right_valid;         // out of column i, eastward
    logic [3:0][2:0]   S_out_right_row;
    logic [3:0][63:0]  S_out_right_msg;
    logic [3:0]        S_out_left_valid;          // out of column i, westward
    logic [3:0][2:0]   S_out_left_row;
    logic [3:0][63:0]  S_out_left_msg;

    // TURNAROUND FIGURES
    logic [3:0]        S_turn_valid;
    logic [3:0][7:0]   S_turn_count;

    // RESETS
    reset_module U_sys_reset_module (
        .I_core_clk        (IO_core_clk),
        .I_apb_clk         (IO_apb_clk),
        .I_core_rst_n      (IO_core_rst_n),
        .I_apb_rst_n       (IO_apb_rst_n),
        .I_scan_mode       (IO_scan_mode),
        .O_core_rst_n      (S_core_rst_n),
        .O_apb_rst_n       (S_apb_rst_n),
        .O_core_link_rst_n (S_core_link_rst_n),
        .O_apb_link_rst_n  (S_apb_link_rst_n)
    );

    // APB REGISTERS
    // Frame completion joins the status events as bit 5.
    assign S_apb_event = {S_frame_done, S_status_event};

    apb_module U_cpu_apb_module (
        .I_apb_clk         (IO_apb_clk),
        .I_apb_rst_n       (S_apb_rst_n),
        .I_scan_mode       (IO_scan_mode),
        .I_apb_link_rst_n  (S_apb_link_rst_n),
        .I_core_clk        (IO_core_clk),
        .I_core_rst_n      (S_core_rst_n),
        .I_core_link_rst_n (S_core_link_rst_n),
        .I_apb_paddr       (IO_apb_paddr),
        .I_apb_psel        (IO_apb_psel),
        .I_apb_penable     (IO_apb_penable),
        .I_apb_pwrite      (IO_apb_pwrite),
        .I_apb_pwdata      (IO_apb_pwdata),
        .O_apb_prdata      (IO_apb_prdata),
        .O_apb_pready      (IO_apb_pready),
        .O_apb_pslverr     (IO_apb_pslverr),
        .O_apb_irq         (IO_apb_irq),
        .O_enable          (S_enable),
        .O_cfg_slope       (S_cfg_slope),
        .O_cfg_trunc       (S_cfg_trunc),
        .O_cfg_scale       (S_cfg_scale),
        .O_cfg_cap         (S_cfg_cap),
        .I_status_event    (S_apb_event),
        .I_tile_last       (S_tile_last),
        .I_tile_max        (S_tile_max),
        .I_turn_max        (S_turn_max),
        .I_frames          (S_frames)
    );

    // PIXEL INPUT
    pixel_module U_pix_pixel_module (
        .I_core_clk         (IO_core_clk),
        .I_rst_n            (S_core_rst_n),
        .I_scan_en          (IO_scan_en),
        .I_pix_valid        (IO_pix_valid),
        .O_pix_ready        (IO_pix_ready),
        .I_pix_left_data    (IO_pix_left_data),
        .I_pix_right_data   (IO_pix_right_data),
        .I_pix_frame_start  (IO_pix_frame_start),
        .I_pix_line_start   (IO_pix_line_start),
        .I_enable           (S_enable),
        .I_cfg_slope        (S_cfg_slope),
        .I_cfg_trunc        (S_cfg_trunc),
        .I_cfg_scale        (S_cfg_scale),
        .I_cfg_cap          (S_cfg_cap),
        .O_frame_cfg        (S_frame_cfg),
        .O_status_event     (S_status_event),
        .O_write_valid      (S_write_valid),
        .I_write_ready      (S_write_ready),
        .O_write_copy       (S_write_copy),
        .O_write_word       (S_write_word),
        .O_write_left_data  (S_write_left_data),
        .O_write_right_data (S_write_right_data)
    );

    // LINE BUFFER
    linebuf_module U_img_linebuf_module (
        .I_core_clk         (IO_core_clk),
        .I_rst_n            (S_core_rst_n),
        .I_scan_en          (IO_scan_en),
        .I_write_valid      (S_write_valid),
        .O_write_ready      (S_write_ready),
        .I_write_copy       (S_write_copy),
        .I_write_word       (S_write_word),
        .I_write_left_data  (S_write_left_data),
        .I_write_right_data (S_write_right_data),
        .O_write_seq        (S_write_seq),
        .I_free_seq         (S_free_seq),
        .I_read_valid       (S_read_valid),
        .I_read_slot        (S_read_slot),
        .I_read_word        (S_read_word),
        .O_read_left_data   (S_read_left_data),
        .O_read_right_data  (S_read_right_data)
    );

    // CENSUS COST UNIT
    census_module U_cost_census_module (
        .I_core_clk         (IO_core_clk),
        .I_rst_n            (S_core_rst_n),
        .I_scan_en          (IO_scan_en),
        .O_read_valid       (S_read_valid),
        .O_read_slot        (S_read_slot),
        .O_read_word        (S_read_word),
        .I_read_left_data   (S_read_left_data),
        .I_read_right_data  (S_read_right_data),
        .I_write_seq        (S_write_seq),
        .O_free_seq         (S_free_seq),
        .I_frame_cfg        (S_frame_cfg),
        .O_load_valid       (S_census_load_valid),
        .O_load_col         (S_census_load_col),
        .O_load_row         (S_census_load_row),
        .O_load_data        (S_census_load_data),
        .I_load_ready       (S_census_load_ready),
        .O_tile_loaded      (S_tile_loaded),
        .O_tile_row         (S_tile_row),
        .O_tile_index       (S_tile_index),
        .O_tile_frame_first (S_tile_frame_first),
        .O_tile_slope       (S_tile_slope),
        .O_tile_trunc       (S_tile_trunc),
        .I_bank_free        (S_bank_free)
    );

    // TILE SEQUENCER AND LOAD BUS
    sequencer_module U_tile_sequencer_module (
        .I_core_clk          (IO_core_clk),
        .I_rst_n             (S_core_rst_n),
        .I_scan_en           (IO_scan_en),
        .I_census_load_valid (S_census_load_valid),
        .I_census_load_col   (S_census_load_col),
        .I_census_load_row   (S_census_load_row),
        .I_census_load_data  (S_census_load_data),
        .O_census_load_ready (S_census_load_ready),
        .I_tile_loaded       (S_tile_loaded),
        .I_tile_row          (S_tile_row),
        .I_tile_index        (S_tile_index),
        .I_tile_frame_first  (S_tile_frame_first),
        .I_tile_slope        (S_tile_slope),
        .I_tile_trunc        (S_tile_trunc),
        .O_bank_free         (S_bank_free),
        .I_word_soon         (S_word_soon),
        .I_word_valid        (S_word_valid),
        .I_word_col          (S_word_col),
        .I_word_data         (S_word_data),
        .I_next_loaded       (S_next_loaded),
        .I_downs_done        (S_downs_done),
        .I_depth_room        (S_depth_room),
        .I_beats_done        (S_beats_done),
        .I_copy_done         (S_copy_done),
        .O_tile_start        (S_tile_start),
        .O_tile_index        (S_start_index),
        .O_frame_first       (S_frame_first),
        .O_frame_last        (S_frame_last),
        .O_col_tile_start    (S_col_tile_start),
        .O_col_cfg_slope     (S_col_cfg_slope),
        .O_col_cfg_trunc     (S_col_cfg_trunc),
        .O_col_load_valid    (S_col_load_valid),
        .O_col_load_kind     (S_col_load_kind),
        .O_col_load_row      (S_col_load_row),
        .O_col_load_data     (S_col_load_data)
    );

    // MESSAGE STORE
    msgstore_module U_msg_msgstore_module (
        .I_core_clk       (IO_core_clk),
        .I_rst_n          (S_core_rst_n),
        .I_scan_en        (IO_scan_en),
        .I_tile_loaded    (S_tile_loaded),
        .I_tile_row       (S_tile_row),
        .I_tile_index     (S_tile_index),
        .I_tile_start     (S_tile_start),
        .I_start_index    (S_start_index),
        .I_col_down_valid (S_col_down_valid),
        .I_col_down_msg   (S_col_down_msg),
        .O_word_soon      (S_word_soon),
        .O_word_valid     (S_word_valid),
        .O_word_col       (S_word_col),
        .O_word_data      (S_word_data),
        .O_next_loaded    (S_next_loaded),
        .O_downs_done     (S_downs_done)
    );

    // COLUMN WRAP
    wrap_module U_left_wrap_module (
        .I_core_clk        (IO_core_clk),
        .I_rst_n           (S_core_rst_n),
        .I_scan_en         (IO_scan_en),
        .I_wrap_valid      (S_out_right_valid[3]),
        .I_wrap_row        (S_out_right_row[3]),
        .I_wrap_msg        (S_out_right_msg[3]),
        .I_col_depth_valid (S_col_depth_valid[0]),
        .I_tile_index      (S_start_index),
        .O_left_valid      (S_col_left_valid[0]),
        .O_left_row        (S_col_left_row[0]),
        .O_left_msg        (S_col_left_msg[0]),
        .O_copy_done       (S_copy_done),
        .O_write_strobe    (S_wrap_write)
    );

    // DEPTH OUTPUT
    depth_module U_out_depth_module (
        .I_core_clk          (IO_core_clk),
        .I_rst_n             (S_core_rst_n),
        .I_scan_en           (IO_scan_en),
        .I_col_depth_valid   (S_col_depth_valid),
        .I_col_depth_data    (S_col_depth_data),
        .I_tile_start        (S_tile_start),
        .I_frame_first       (S_frame_first),
        .I_frame_last        (S_frame_last),
        .O_room              (S_depth_room),
        .O_beats_done        (S_beats_done),
        .O_frame_done        (S_frame_done),
        .O_depth_valid       (IO_depth_valid),
        .I_depth_ready       (IO_depth_ready),
        .O_depth_data        (IO_depth_data),
        .O_depth_frame_start (IO_depth_frame_start)
    );

    // PERFORMANCE COUNTERS
    perf_module U_stat_perf_module (
        .I_core_clk       (IO_core_clk),
        .I_rst_n          (S_core_rst_n),
        .I_scan_en        (IO_scan_en),
        .I_tile_start     (S_tile_start),
        .I_tile_index     (S_start_index),
        .I_frame_done     (S_frame_done),
        .I_col_perf_read  (S_col_perf_read),
        .I_col_perf_write (S_col_perf_write[3:1]),
        .I_wrap_write     (S_wrap_write),
        .O_tile_last      (S_tile_last),
        .O_tile_max       (S_tile_max),
        .O_turn_max       (S_turn_max),
        .O_frames         (S_frames),
        .O_turn_valid     (S_turn_valid),
        .O_turn_count     (S_turn_count)
    );

    // COLUMN LINKS
    // Column i's rightward output drives column i+1's left input and the
    // leftward output runs back. Column 3 sees zero from the east.
    assign S_col_left_valid[3:1] = S_out_right_valid[2:0];
    assign S_col_left_row[3:1]   = S_out_right_row[2:0];
    assign S_col_left_msg[3:1]   = S_out_right_msg[2:0];
    assign S_col_right_valid     = {1'b0, S_out_left_valid[3:1]};
    assign S_col_right_row       = {3'd0, S_out_left_row[3:1]};
    assign S_col_right_msg       = {64'd0, S_out_left_msg[3:1]};

    column_module U0_col_column_module (
        .I_core_clk    (IO_core_clk),
        .I_rst_n       (S_core_rst_n),
        .I_scan_en     (IO_scan_en),
        .I_scan_mode   (IO_scan_mode),
        .I_scan_in     (IO_scan_in[1:0]),
        .O_scan_out    (IO_scan_out[1:0]),
        .I_tile_start  (S_col_tile_start[0]),
        .I_column_odd  (1'b0),
        .I_cfg_slope   (S_col_cfg_slope[0]),
        .I_cfg_trunc   (S_col_cfg_trunc[0]),
        .O_perf_read   (S_col_perf_read[0]),
        .O_perf_write  (S_col_perf_write[0]),
        .I_load_valid  (S_col_load_valid[0]),
        .I_load_kind   (S_col_load_kind[0]),
        .I_load_row    (S_col_load_row[0]),
        .I_load_data   (S_col_load_data[0]),
        .I_left_valid  (S_col_left_valid[0]),
        .I_left_row    (S_col_left_row[0]),
        .I_left_msg    (S_col_left_msg[0]),
        .O_left_valid  (S_out_left_valid[0]),
        .O_left_row    (S_out_left_row[0]),
        .O_left_msg    (S_out_left_msg[0]),
        .I_right_valid (S_col_right_valid[0]),
        .I_right_row   (S_col_right_row[0]),
        .I_right_msg   (S_col_right_msg[0]),
        .O_right_valid (S_out_right_valid[0]),
        .O_right_row   (S_out_right_row[0]),
        .O_right_msg   (S_out_right_msg[0]),
        .O_down_valid  (S_col_down_valid[0]),
        .O_down_msg    (S_col_down_msg[0]),
        .O_depth_valid (S_col_depth_valid[0]),
        .O_depth_data  (S_col_depth_data[0])
    );

    column_module U1_col_column_module (
        .I_core_clk    (IO_core_clk),
        .I_rst_n       (S_core_rst_n),
        .I_scan_en     (IO_scan_en),
        .I_scan_mode   (IO_scan_mode),
        .I_scan_in     (IO_scan_in[3:2]),
        .O_scan_out    (IO_scan_out[3:2]),
        .I_tile_start  (S_col_tile_start[1]),
        .I_column_odd  (1'b1),
        .I_cfg_slope   (S_col_cfg_slope[1]),
        .I_cfg_trunc   (S_col_cfg_trunc[1]),
        .O_perf_read   (S_col_perf_read[1]),
        .O_perf_write  (S_col_perf_write[1]),
        .I_load_valid  (S_col_load_valid[1]),
        .I_load_kind   (S_col_load_kind[1]),
        .I_load_row    (S_col_load_row[1]),
        .I_load_data   (S_col_load_data[1]),
        .I_left_valid  (S_col_left_valid[1]),
        .I_left_row    (S_col_left_row[1]),
        .I_left_msg    (S_col_left_msg[1]),
        .O_left_valid  (S_out_left_valid[1]),
        .O_left_row    (S_out_left_row[1]),
        .O_left_msg    (S_out_left_msg[1]),
        .I_right_valid (S_col_right_valid[1]),
        .I_right_row   (S_col_right_row[1]),
        .I_right_msg   (S_col_right_msg[1]),
        .O_right_valid (S_out_right_valid[1]),
        .O_right_row   (S_out_right_row[1]),
        .O_right_msg   (S_out_right_msg[1]),
        .O_down_valid  (S_col_down_valid[1]),
        .O_down_msg    (S_col_down_msg[1]),
        .O_depth_valid (S_col_depth_valid[1]),
        .O_depth_data  (S_col_depth_data[1])
    );

    column_module U2_col_column_module (
        .I_core_clk    (IO_core_clk),
        .I_rst_n       (S_core_rst_n),
        .I_scan_en     (IO_scan_en),
        .I_scan_mode   (IO_scan_mode),
        .I_scan_in     (IO_scan_in[5:4]),
        .O_scan_out    (IO_scan_out[5:4]),
        .I_tile_start  (S_col_tile_start[2]),
        .I_column_odd  (1'b0),
        .I_cfg_slope   (S_col_cfg_slope[2]),
        .I_cfg_trunc   (S_col_cfg_trunc[2]),
        .O_perf_read   (S_col_perf_read[2]),
        .O_perf_write  (S_col_perf_write[2]),
        .I_load_valid  (S_col_load_valid[2]),
        .I_load_kind   (S_col_load_kind[2]),
        .I_load_row    (S_col_load_row[2]),
        .I_load_data   (S_col_load_data[2]),
        .I_left_valid  (S_col_left_valid[2]),
        .I_left_row    (S_col_left_row[2]),
        .I_left_msg    (S_col_left_msg[2]),
        .O_left_valid  (S_out_left_valid[2]),
        .O_left_row    (S_out_left_row[2]),
        .O_left_msg    (S_out_left_msg[2]),
        .I_right_valid (S_col_right_valid[2]),
        .I_right_row   (S_col_right_row[2]),
        .I_right_msg   (S_col_right_msg[2]),
        .O_right_valid (S_out_right_valid[2]),
        .O_right_row   (S_out_right_row[2]),
        .O_right_msg   (S_out_right_msg[2]),
        .O_down_valid  (S_col_down_valid[2]),
        .O_down_msg    (S_col_down_msg[2]),
        .O_depth_valid (S_col_depth_valid[2]),
        .O_depth_data  (S_col_depth_data[2])
    );

    column_module U3_col_column_module (
        .I_core_clk    (IO_core_clk),
        .I_rst_n       (S_core_rst_n),
        .I_scan_en     (IO_scan_en),
        .I_scan_mode   (IO_scan_mode),
        .I_scan_in     (IO_scan_in[7:6]),
        .O_scan_out    (IO_scan_out[7:6]),
        .I_tile_start  (S_col_tile_start[3]),
        .I_column_odd  (1'b1),
        .I_cfg_slope   (S_col_cfg_slope[3]),
        .I_cfg_trunc   (S_col_cfg_trunc[3]),
        .O_perf_read   (S_col_perf_read[3]),
        .O_perf_write  (S_col_perf_write[3]),
        .I_load_valid  (S_col_load_valid[3]),
        .I_load_kind   (S_col_load_kind[3]),
        .I_load_row    (S_col_load_row[3]),
        .I_load_data   (S_col_load_data[3]),
        .I_left_valid  (S_col_left_valid[3]),
        .I_left_row    (S_col_left_row[3]),
        .I_left_msg    (S_col_left_msg[3]),
        .O_left_valid  (S_out_left_valid[3]),
        .O_left_row    (S_out_left_row[3]),
        .O_left_msg    (S_out_left_msg[3]),
        .I_right_valid (S_col_right_valid[3]),
        .I_right_row   (S_col_right_row[3]),
        .I_right_msg   (S_col_right_msg[3]),
        .O_right_valid (S_out_right_valid[3]),
        .O_right_row   (S_out_right_row[3]),
        .O_right_msg   (S_out_right_msg[3]),
        .O_down_valid  (S_col_down_valid[3]),
        .O_down_msg    (S_col_down_msg[3]),
        .O_depth_valid (S_col_depth_valid[3]),
        .O_depth_data  (S_col_depth_data[3])
    );

    // TOP SCAN CHAINS
    // Chains 8 and 9 are stitched by the flow, which drives these outputs.
    assign IO_scan_out[9:8] = 2'b00;

    // TURNAROUND CHECK
    // A figure k for a link must match a read strobe k + 2 cycles and a write
    // strobe 3 cycles before the figure, seen at the column ports. The wrap
    // is checked at its register-file write, one cycle before its strobe.
    localparam int C_TURN_CHECK = 16;

    for (genvar i = 0; i < 3; i++) begin : G_link_check
        for (genvar k = 2; k < C_TURN_CHECK; k++) begin : G_count
            assert property (@(posedge IO_core_clk) disable iff (!S_core_rst_n)
                (S_turn_valid[i] && S_turn_count[i] == k) |-> ($past(S_col_perf_write[i + 1], 3) && $past(S_col_perf_read[i], k + 2)));
        end
    end

    for (genvar k = 2; k < C_TURN_CHECK; k++) begin : G_wrap_check
        assert property (@(posedge IO_core_clk) disable iff (!S_core_rst_n)
            (S_turn_valid[3] && S_turn_count[3] == k) |-> ($past(S_out_right_valid[3], 4) && $past(S_col_perf_read[3], k + 2)));
    end

    for (genvar i = 0; i < 4; i++) begin : G_range_check
        assert property (@(posedge IO_core_clk) disable iff (!S_core_rst_n)
            S_turn_valid[i] |-> (S_turn_count[i] >= 8'd2 && S_turn_count[i] < 8'(C_TURN_CHECK)));
    end

endmodule
