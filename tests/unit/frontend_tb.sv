// Front-end testbench: pixel stream through the line buffer to the cost words.
module frontend_tb;

    localparam int C_WIDTH  = 320;
    localparam int C_HEIGHT = 240;
    localparam int C_SENT_ROWS = 17;
    localparam int C_SHORT_ROW = 3;
    localparam int C_SHORT_LENGTH = 200;
    localparam int C_LONG_ROW = 5;
    localparam int C_LONG_LENGTH = 330;
    localparam int C_STRAY_BEATS = 3;
    localparam int C_FRAME_TILES = 2400;
    localparam int C_CHECK_TILES = C_FRAME_TILES + 160;
    localparam longint C_TIMEOUT = 2000000;
    localparam int C_LOAD_LIMIT = 350;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;

    // PIXEL PORTS
    logic        pix_valid = 1'b0;
    logic        pix_ready;
    logic [7:0]  pix_left = 8'd0;
    logic [7:0]  pix_right = 8'd0;
    logic        pix_frame_start = 1'b0;
    logic        pix_line_start = 1'b0;

    // PARAMETERS
    logic        enable = 1'b1;
    logic [3:0]  cfg_slope = 4'd2;
    logic [3:0]  cfg_trunc = 4'd6;
    logic [3:0]  cfg_scale = 4'd2;
    logic [3:0]  cfg_cap = 4'd11;
    logic [3:0]  frame_slope [2];
    logic [3:0]  frame_trunc [2];
    logic [3:0]  frame_scale [2];
    logic [3:0]  frame_cap [2];

    // FRONT END WIRING
    logic [1:0][15:0] frame_cfg;
    logic [4:0]  status_event;
    logic        write_valid;
    logic        write_ready;
    logic        write_copy;
    logic [6:0]  write_word;
    logic [31:0] write_left_data;
    logic [31:0] write_right_data;
    logic [8:0]  write_seq;
    logic [8:0]  free_seq;
    logic        read_valid;
    logic [4:0]  read_slot;
    logic [6:0]  read_word;
    logic [31:0] read_left_data;
    logic [31:0] read_right_data;

    // LOAD BUS AND TILE REPORT
    logic        load_valid;
    logic [1:0]  load_col;
    logic [2:0]  load_row;
    logic [63:0] load_data;
    logic        load_ready = 1'b0;
    logic        tile_loaded;
    logic [4:0]  tile_row;
    logic [6:0]  tile_index;
    logic        tile_frame_first;
    logic [3:0]  tile_slope;
    logic [3:0]  tile_trunc;
    logic        bank_free = 1'b0;

    // EXPECTED IMAGES
    logic [7:0] image_left [2][C_HEIGHT][C_WIDTH];
    logic [7:0] image_right [2][C_HEIGHT][C_WIDTH];
    logic [7:0] census_left [C_HEIGHT][C_WIDTH];
    logic [7:0] census_right [C_HEIGHT][C_WIDTH];
    int         census_frame = -1;

    // SCOREBOARD
    int         tiles_checked = 0;
    int         words_checked = 0;
    int         errors = 0;
    logic [31:0] words_seen = 32'd0;
    int         free_delay = 0;
    int         event_count [5] = '{0, 0, 0, 0, 0};
    longint     cycle = 0;
    longint     free_cycle = 0;
    int         load_cycles_max = 0;

    always #5 core_clk = !core_clk;

    pixel_module U_pix_pixel_module (
        .I_core_clk         (core_clk),
        .I_rst_n            (rst_n),
        .I_pix_valid        (pix_valid),
        .O_pix_ready        (pix_ready),
        .I_pix_left_data    (pix_left),
        .I_pix_right_data   (pix_right),
        .I_pix_frame_start  (pix_frame_start),
        .I_pix_line_start   (pix_line_start),
        .I_enable           (enable),
        .I_cfg_slope        (cfg_slope),
        .I_cfg_trunc        (cfg_trunc),
        .I_cfg_scale        (cfg_scale),
        .I_cfg_cap          (cfg_cap),
        .O_frame_cfg        (frame_cfg),
        .O_status_event     (status_event),
        .O_write_valid      (write_valid),
        .I_write_ready      (write_ready),
        .O_write_copy       (write_copy),
        .O_write_word       (write_word),
        .O_write_left_data  (write_left_data),
        .O_write_right_data (write_right_data)
    );

    linebuf_module U_buffer_linebuf_module (
        .I_core_clk         (core_clk),
        .I_rst_n            (rst_n),
        .I_write_valid      (write_valid),
        .O_write_ready      (write_ready),
        .I_write_copy       (write_copy),
        .I_write_word       (write_word),
        .I_write_left_data  (write_left_data),
        .I_write_right_data (write_right_data),
        .O_write_seq        (write_seq),
        .I_free_seq         (free_seq),
        .I_read_valid       (read_valid),
        .I_read_slot        (read_slot),
        .I_read_word        (read_word),
        .O_read_left_data   (read_left_data),
        .O_read_right_data  (read_right_data)
    );

    census_module U_cost_census_module (
        .I_core_clk         (core_clk),
        .I_rst_n            (rst_n),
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

    // REFERENCE
    function automatic int clamp(input int value, input int limit);
        if (value < 0) begin
            return 0;
        end
        if (value > limit - 1) begin
            return limit - 1;
        end
        return value;
    endfunction

    function automatic logic [7:0] census_of(input int frame, input bit use_right, input int y, input int x);
        logic [7:0] code;
        logic [7:0] centre;
        logic [7:0] neighbour;
        int bit_index;
        code = 8'd0;
        bit_index = 7;
        centre = use_right ? image_right[frame][y][x] : image_left[frame][y][x];
        for (int dy = -1; dy <= 1; dy++) begin
            for (int dx = -1; dx <= 1; dx++) begin
                if ((dy != 0) || (dx != 0)) begin
                    if (use_right) begin
                        neighbour = image_right[frame][clamp(y + dy, C_HEIGHT)][clamp(x + dx, C_WIDTH)];
                    end else begin
                        neighbour = image_left[frame][clamp(y + dy, C_HEIGHT)][clamp(x + dx, C_WIDTH)];
                    end
                    code[bit_index] = neighbour < centre;
                    bit_index--;
                end
            end
        end
        return code;
    endfunction

    task automatic prepare_census(input int frame);
        for (int y = 0; y < C_HEIGHT; y++) begin
            for (int x = 0; x < C_WIDTH; x++) begin
                census_left[y][x]  = census_of(frame, 0, y, x);
                census_right[y][x] = census_of(frame, 1, y, x);
            end
        end
        census_frame = frame;
    endtask

    function automatic logic [63:0] expected_word(input int frame, input int y, input int x);
        logic [63:0] word;
        int distance;
        int cost;
        for (int d = 0; d < 16; d++) begin
            if (x - d < 0) begin
                distance = 8;
            end else begin
                distance = $countones(census_left[y][x] ^ census_right[y][x - d]);
            end
            cost = distance * int'(frame_scale[frame]);
            if (cost > int'(frame_cap[frame])) begin
                cost = int'(frame_cap[frame]);
            end
            word[4 * d +: 4] = 4'(cost);
        end
        return word;
    endfunction

    // LOAD BUS CHECK
    always @(posedge core_clk) begin
        int frame;
        int n;
        int t;
        cycle <= cycle + 1;
        frame = tiles_checked / C_FRAME_TILES;
        n = (tiles_checked % C_FRAME_TILES) / 80;
        t = tiles_checked % 80;
        if (!rst_n && pix_ready) begin
            $error("pixel ready high during reset");
            errors <= errors + 1;
        end
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            if (status_event[bit_index]) begin
                event_count[bit_index] <= event_count[bit_index] + 1;
            end
        end
        if (load_valid && load_ready) begin
            if (census_frame != frame) begin
                prepare_census(frame);
            end
            if (words_seen[{load_col, load_row}]) begin
                $error("tile %0d: word col %0d row %0d sent twice", tiles_checked, load_col, load_row);
                errors <= errors + 1;
            end
            words_seen[{load_col, load_row}] <= 1'b1;
            if (load_data !== expected_word(frame, 8 * n + int'(load_row), 4 * t + int'(load_col))) begin
                $error("frame %0d tile (%0d,%0d) col %0d row %0d: got %h expected %h", frame, n, t,
                       load_col, load_row, load_data, expected_word(frame, 8 * n + int'(load_row), 4 * t + int'(load_col)));
                errors <= errors + 1;
            end
            words_checked <= words_checked + 1;
        end
        if (tile_loaded) begin
            if (words_seen != 32'hFFFF_FFFF) begin
                $error("tile %0d reported loaded with words %h", tiles_checked, words_seen);
                errors <= errors + 1;
            end
            if ((tile_row != 5'(n)) || (tile_index != 7'(t)) || (tile_frame_first != ((n == 0) && (t == 0))) ||
                (tile_slope != frame_slope[frame]) || (tile_trunc != frame_trunc[frame])) begin
                $error("tile %0d report row %0d index %0d first %0d slope %0d trunc %0d", tiles_checked,
                       tile_row, tile_index, tile_frame_first, tile_slope, tile_trunc);
                errors <= errors + 1;
            end
            // Tiles after the first of a tile row never wait for image rows.
            if ((t != 0) && (cycle - free_cycle > longint'(load_cycles_max))) begin
                load_cycles_max <= int'(cycle - free_cycle);
            end
            if ((t != 0) && (cycle - free_cycle > longint'(C_LOAD_LIMIT))) begin
                $error("tile %0d loaded %0d cycles after the bank was freed", tiles_checked, cycle - free_cycle);
                errors <= errors + 1;
            end
            words_seen <= 32'd0;
            tiles_checked <= tiles_checked + 1;
            free_delay <= 1 + $urandom_range(0, 30);
        end
        if (free_delay > 0) begin
            free_delay <= free_delay - 1;
        end
        bank_free <= (free_delay == 1);
        if (bank_free) begin
            free_cycle <= cycle;
        end
        load_ready <= ($urandom_range(0, 3) != 0);
    end

    // PIXEL DRIVER
    task automatic send_beat(input logic frame_start, input logic line_start,
                             input logic [7:0] left, input logic [7:0] right);
        pix_valid       = 1'b1;
        pix_frame_start = frame_start;
        pix_line_start  = line_start;
        pix_left        = left;
        pix_right       = right;
        while (!pix_ready) begin
            @(negedge core_clk);
        end
        @(negedge core_clk);
        pix_valid = 1'b0;
        if ($urandom_range(0, 3) == 0) begin
            repeat ($urandom_range(1, 4)) @(negedge core_clk);
        end
    endtask

    function automatic int line_length(input int frame, input int y);
        if ((frame == 0) && (y == C_SHORT_ROW)) begin
            return C_SHORT_LENGTH;
        end
        if ((frame == 0) && (y == C_LONG_ROW)) begin
            return C_LONG_LENGTH;
        end
        return C_WIDTH;
    endfunction

    // The whole expected frame is drawn before it is sent, with short lines
    // and missing rows completed as the specification asks.
    task automatic draw_frame(input int frame);
        int length;
        for (int y = 0; y < C_SENT_ROWS; y++) begin
            length = (line_length(frame, y) < C_WIDTH) ? line_length(frame, y) : C_WIDTH;
            for (int x = 0; x < C_WIDTH; x++) begin
                if (x < length) begin
                    image_left[frame][y][x]  = 8'($urandom_range(0, 255));
                    image_right[frame][y][x] = 8'($urandom_range(0, 255));
                    if ($urandom_range(0, 7) == 0) begin
                        image_right[frame][y][x] = image_left[frame][y][x];
                    end
                end else begin
                    image_left[frame][y][x]  = image_left[frame][y][length - 1];
                    image_right[frame][y][x] = image_right[frame][y][length - 1];
                end
            end
        end
        for (int y = C_SENT_ROWS; y < C_HEIGHT; y++) begin
            image_left[frame][y]  = image_left[frame][C_SENT_ROWS - 1];
            image_right[frame][y] = image_right[frame][C_SENT_ROWS - 1];
        end
    endtask

    task automatic send_frame(input int frame);
        logic [7:0] left;
        logic [7:0] right;
        for (int y = 0; y < C_SENT_ROWS; y++) begin
            for (int x = 0; x < line_length(frame, y); x++) begin
                if (x < C_WIDTH) begin
                    left  = image_left[frame][y][x];
                    right = image_right[frame][y][x];
                end else begin
                    left  = 8'($urandom_range(0, 255));
                    right = 8'($urandom_range(0, 255));
                end
                send_beat((y == 0) && (x == 0), (y != 0) && (x == 0), left, right);
                if ((frame == 0) && (y == 0) && (x == 0)) begin
                    cfg_slope = 4'd5;
                    cfg_trunc = 4'd9;
                    cfg_scale = 4'd3;
                    cfg_cap   = 4'd13;
                end
            end
        end
    endtask

    // STIMULUS
    initial begin
        if (!$value$plusargs("seed=%d", cycle)) begin
            cycle = 1;
        end
        void'($urandom(int'(cycle)));
        cycle = 0;
        frame_slope = '{4'd2, 4'd5};
        frame_trunc = '{4'd6, 4'd9};
        frame_scale = '{4'd2, 4'd3};
        frame_cap   = '{4'd11, 4'd13};
        draw_frame(0);
        draw_frame(1);
        repeat (5) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        for (int beat = 0; beat < C_STRAY_BEATS; beat++) begin
            send_beat(1'b0, 1'b0, 8'(beat), 8'(beat));
        end
        send_frame(0);
        send_frame(1);
        wait (tiles_checked == C_CHECK_TILES);
        repeat (10) @(negedge core_clk);
        if ((event_count[4] != C_STRAY_BEATS) || (event_count[0] != 1) ||
            (event_count[1] != C_LONG_LENGTH - C_WIDTH) || (event_count[2] != 1) || (event_count[3] != 0)) begin
            $error("status events %0d %0d %0d %0d %0d", event_count[0], event_count[1], event_count[2],
                   event_count[3], event_count[4]);
            errors = errors + 1;
        end
        $display("frontend: %0d tiles, %0d words checked in %0d cycles", tiles_checked, words_checked, cycle);
        $display("frontend: tile loaded at most %0d cycles after the bank was freed", load_cycles_max);
        if (errors != 0) begin
            $fatal(1, "frontend: %0d errors", errors);
        end
        $display("1 passed, 0 failed");
        $finish;
    end

    initial begin
        wait (cycle == C_TIMEOUT);
        $fatal(1, "frontend: timeout after %0d tiles", tiles_checked);
    end

endmodule
