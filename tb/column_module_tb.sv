// Self-checking testbench of the column partition at its own ports.
`timescale 1ns/1ps

module column_module_tb;

    // PORT TIMING AT 16 LANES
    // Cycles count from the cycle in which I_tile_start is 1 at the port.
    localparam int C_SLOT_CYCLES   = 1;                                  // 16 / C_LANES
    localparam int C_TURNAROUND    = 9;
    localparam int C_PHASES        = 16;
    localparam int C_PHASE_CYCLES  = 16 * C_SLOT_CYCLES + C_TURNAROUND;  // 25
    localparam int C_FIRST_PHASE   = 2;
    localparam int C_DEPTH_CYCLE   = C_FIRST_PHASE + C_PHASES * C_PHASE_CYCLES + 8 + 3;   // 413: reads, clear, 3 cycles
    localparam int C_TILE_PERIOD   = C_DEPTH_CYCLE + 1;                  // 414, without a wrap copy
    localparam int C_TOP_PERIOD    = 425;                                // the top's pace at full input rate
    localparam int C_TOP_ROW_START = 422;                                // first tile of a tile row, no copy
    localparam int C_TOP_COPY      = 2;                                  // column 0 takes the copy from cycle 415
    localparam int C_TOP_LEAD_IN   = 9 * 320;                            // image rows 0 to 8 at one pixel a cycle
    localparam int C_PERF_READ     = 3 * C_SLOT_CYCLES + 1;              // read of slot 3, one register
    localparam int C_LEFT_OUT      = 2 * C_SLOT_CYCLES + C_TURNAROUND - 2;   // slot 4i+2 leaves
    localparam int C_RIGHT_OUT     = 3 * C_SLOT_CYCLES + C_TURNAROUND - 2;   // slot 4i+3 leaves
    localparam int C_RIGHT_IN      = C_LEFT_OUT;                         // the neighbour's O_left_* cycle
    localparam int C_LEFT_IN       = C_RIGHT_OUT;
    localparam int C_PERF_WRITE    = 2;                                  // after the first L write at the port
    localparam int C_SLOT_STEP     = 4 * C_SLOT_CYCLES;

    // RESET
    localparam int C_RESET_EDGES   = 8;                                  // minimum length at the port
    localparam int C_FUNC_FIRST    = 2;                                  // edge 3: cycles after the release
    localparam int C_TEST_FIRST    = 0;                                  // edge 1 with the bypass

    // TILE RECORD (model/gen_column_cases.py)
    localparam int C_ROWS          = 8;
    localparam int C_SLOTS         = 4;
    localparam int C_WRAP_ENTRIES  = 10;
    localparam int C_CONTROL       = 0;
    localparam int C_COST          = 1;
    localparam int C_NEXT          = C_COST + C_ROWS;
    localparam int C_WRAP          = C_NEXT + 1;
    localparam int C_WRITES        = C_WRAP + C_WRAP_ENTRIES;
    localparam int C_EXPECT        = C_WRITES + 8 * C_PHASES;
    localparam int C_DEPTH         = C_EXPECT + 8 * C_PHASES;
    localparam int C_DOWN          = C_DEPTH + 1;
    localparam int C_STRIDE        = C_DOWN + 1;
    localparam int C_MAX_TILES     = 160;

    localparam logic [1:0] C_KIND_COST = 2'd0;
    localparam logic [1:0] C_KIND_TOP  = 2'd1;

    // SCHEDULE WINDOW
    localparam int C_WINDOW        = 1024;

    // RUN SETTINGS
    string  test_name;
    string  mode_name;
    string  case_folder;
    int     seed;
    int     parity;
    real    period_ns;
    real    watchdog_us;

    // CLOCK AND PORTS
    logic        core_clk = 1'b0;
    longint      cycle = 0;

    always @(posedge core_clk) cycle++;

    logic        rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [1:0]  scan_in = 2'b00;
    logic        tile_start = 1'b0;
    logic        column_odd = 1'b0;
    logic [3:0]  cfg_slope = 4'd0;
    logic [3:0]  cfg_trunc = 4'd0;
    logic        load_valid = 1'b0;
    logic [1:0]  load_kind = 2'd0;
    logic [2:0]  load_row = 3'd0;
    logic [63:0] load_data = 64'd0;
    logic        left_valid = 1'b0;
    logic [2:0]  left_row = 3'd0;
    logic [63:0] left_msg = 64'd0;
    logic        right_valid = 1'b0;
    logic [2:0]  right_row = 3'd0;
    logic [63:0] right_msg = 64'd0;

    wire  [1:0]  scan_out;
    wire         perf_read;
    wire         perf_write;
    wire         out_left_valid;
    wire  [2:0]  out_left_row;
    wire  [63:0] out_left_msg;
    wire         out_right_valid;
    wire  [2:0]  out_right_row;
    wire  [63:0] out_right_msg;
    wire         down_valid;
    wire  [63:0] down_msg;
    wire         depth_valid;
    wire  [31:0] depth_data;

    column_module dut (
        .I_core_clk    (core_clk),
        .I_rst_n       (rst_n),
        .I_scan_en     (scan_en),
        .I_scan_mode   (scan_mode),
        .I_scan_in     (scan_in),
        .O_scan_out    (scan_out),
        .I_tile_start  (tile_start),
        .I_column_odd  (column_odd),
        .I_cfg_slope   (cfg_slope),
        .I_cfg_trunc   (cfg_trunc),
        .O_perf_read   (perf_read),
        .O_perf_write  (perf_write),
        .I_load_valid  (load_valid),
        .I_load_kind   (load_kind),
        .I_load_row    (load_row),
        .I_load_data   (load_data),
        .I_left_valid  (left_valid),
        .I_left_row    (left_row),
        .I_left_msg    (left_msg),
        .O_left_valid  (out_left_valid),
        .O_left_row    (out_left_row),
        .O_left_msg    (out_left_msg),
        .I_right_valid (right_valid),
        .I_right_row   (right_row),
        .I_right_msg   (right_msg),
        .O_right_valid (out_right_valid),
        .O_right_row   (out_right_row),
        .O_right_msg   (out_right_msg),
        .O_down_valid  (down_valid),
        .O_down_msg    (down_msg),
        .O_depth_valid (depth_valid),
        .O_depth_data  (depth_data)
    );

    // ERRORS AND THE END OF A RUN
    int error_count = 0;
    bit run_complete = 1'b0;
    int checked_messages = 0;
    int checked_beats = 0;
    int checked_writes = 0;
    int checked_reads = 0;
    int checked_holds = 0;
    int checked_resets = 0;
    int tiles_started = 0;
    longint read_strobe_cycle = -1;
    int turnaround_max = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 30) begin
            $display("BENCH FAIL %t cycle %0d: %s", $realtime, cycle, message);
        end
    endfunction

    task automatic finish_run();
        $display("RUN %s seed %0d: %0d core cycles, %0d tiles started, %0d messages, %0d beats, %0d perf writes, %0d perf reads, %0d held cycles, %0d resets checked, %0d errors",
                 test_name, seed, cycle, tiles_started, checked_messages, checked_beats, checked_writes,
                 checked_reads, checked_holds, checked_resets, error_count);
        if (error_count == 0 && run_complete) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s", run_complete ? "errors above" : "run did not complete");
        end
        $finish;
        #1;
    endtask

    task automatic abort(string message);
        fail(message);
        finish_run();
    endtask

    // RANDOM NUMBERS
    // A generator of our own, because gate-level runs reseed the simulator's.
    logic [31:0] random_state = 32'h1234_5678;

    function automatic int random_below(int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % limit);
    endfunction

    function automatic logic [63:0] random_word();
        logic [63:0] word;
        word[31:0]  = 32'(random_below(32'h7FFF_FFFF)) ^ (32'(random_below(2)) << 31);
        word[63:32] = 32'(random_below(32'h7FFF_FFFF)) ^ (32'(random_below(2)) << 31);
        return word;
    endfunction

    // TILE CASES
    logic [67:0] A_tile [C_STRIDE * C_MAX_TILES];
    int          tile_count;

    task automatic load_tiles(input string name);
        string path;
        int    handle;
        path = {case_folder, "/", name, "/tiles.hex"};
        handle = $fopen(path, "r");
        if (handle == 0) abort({"cannot open ", path});
        $fclose(handle);
        for (int index = 0; index < C_STRIDE * C_MAX_TILES; index++) A_tile[index] = '1;
        $readmemh(path, A_tile);
        tile_count = 0;
        while (tile_count < C_MAX_TILES && A_tile[tile_count * C_STRIDE] !== '1) begin
            if ($isunknown(A_tile[tile_count * C_STRIDE + C_DOWN])) abort($sformatf("%s: tile %0d is short", path, tile_count));
            tile_count++;
        end
        if (tile_count == 0) abort({path, " holds no tiles"});
        $display("CASE %s: %0d tiles", name, tile_count);
    endtask

    function automatic logic [67:0] tile_word(input int tile, input int offset);
        return A_tile[tile * C_STRIDE + offset];
    endfunction

    function automatic int wrap_count(input int tile);
        int count;
        count = 0;
        for (int index = 0; index < C_WRAP_ENTRIES; index++) begin
            if (tile_word(tile, C_WRAP + index)[67]) count++;
        end
        return count;
    endfunction

    // DRIVE SCHEDULE
    // Every input event is written into a window indexed by cycle before its cycle comes. Cycles
    // without an event drive the valids low and either hold the other fields or randomize them.
    bit          A_drive_start      [C_WINDOW];
    logic [3:0]  A_drive_slope      [C_WINDOW];
    logic [3:0]  A_drive_trunc      [C_WINDOW];
    bit          A_drive_left       [C_WINDOW];
    logic [2:0]  A_drive_left_row   [C_WINDOW];
    logic [63:0] A_drive_left_msg   [C_WINDOW];
    bit          A_drive_right      [C_WINDOW];
    logic [2:0]  A_drive_right_row  [C_WINDOW];
    logic [63:0] A_drive_right_msg  [C_WINDOW];
    bit          A_drive_load       [C_WINDOW];
    logic [1:0]  A_drive_load_kind  [C_WINDOW];
    logic [2:0]  A_drive_load_row   [C_WINDOW];
    logic [63:0] A_drive_load_data  [C_WINDOW];

    bit random_idle = 1'b0;                  // random fields while the valids are low
    bit random_cfg = 1'b0;                   // random parameters outside the tile-start cycle
    longint release_cycle = -1;

    // EXPECTED OUTPUTS
    bit          A_expect_left      [C_WINDOW];
    bit          A_expect_left_data [C_WINDOW];
    logic [2:0]  A_expect_left_row  [C_WINDOW];
    logic [63:0] A_expect_left_msg  [C_WINDOW];
    bit          A_expect_right     [C_WINDOW];
    bit          A_expect_right_data[C_WINDOW];
    logic [2:0]  A_expect_right_row [C_WINDOW];
    logic [63:0] A_expect_right_msg [C_WINDOW];
    bit          A_expect_read      [C_WINDOW];
    bit          A_expect_write     [C_WINDOW];
    bit          A_expect_done      [C_WINDOW];
    bit          A_expect_done_data [C_WINDOW];
    logic [31:0] A_expect_depth     [C_WINDOW];
    logic [63:0] A_expect_down      [C_WINDOW];

    logic [2:0]  held_left_row = 3'd0;
    logic [63:0] held_left_msg = 64'd0;
    logic [2:0]  held_right_row = 3'd0;
    logic [63:0] held_right_msg = 64'd0;
    bit          judge = 1'b0;               // outputs are judged from the first reset on

    function automatic int slot_of(input longint at);
        return int'(at % C_WINDOW);
    endfunction

    function automatic void clear_schedule();
        for (int slot = 0; slot < C_WINDOW; slot++) begin
            A_drive_start[slot] = 1'b0;
            A_drive_left[slot] = 1'b0;
            A_drive_right[slot] = 1'b0;
            A_drive_load[slot] = 1'b0;
            A_expect_left[slot] = 1'b0;
            A_expect_right[slot] = 1'b0;
            A_expect_read[slot] = 1'b0;
            A_expect_write[slot] = 1'b0;
            A_expect_done[slot] = 1'b0;
        end
    endfunction

    function automatic void check_future(input longint at, input string what);
        if (at <= cycle || at >= cycle + C_WINDOW) fail($sformatf("bench schedules %s at cycle %0d from cycle %0d", what, at, cycle));
    endfunction

    // TILE SCHEDULE
    // The tile's link writes, its parameters in the start cycle and every output event that
    // follows from them. Without known data (a tile started before its banks could be loaded)
    // rows and valids are still checked, and the held values follow what the port showed.
    task automatic schedule_tile(input int tile, input longint start, input bit data_known);
        logic [67:0] word;
        longint      base;
        int          first_write;

        check_future(start, "a tile start");
        A_drive_start[slot_of(start)] = 1'b1;
        A_drive_slope[slot_of(start)] = tile_word(tile, C_CONTROL)[3:0];
        A_drive_trunc[slot_of(start)] = tile_word(tile, C_CONTROL)[7:4];
        if (tile_word(tile, C_CONTROL)[8] != column_odd) abort($sformatf("tile %0d has the other parity", tile));

        for (int phase = 0; phase < C_PHASES; phase++) begin
            base = start + C_FIRST_PHASE + phase * C_PHASE_CYCLES;
            A_expect_read[slot_of(base + C_PERF_READ)] = 1'b1;
            first_write = -1;
            for (int index = 0; index < C_SLOTS; index++) begin
                word = tile_word(tile, C_WRITES + 8 * phase + index);
                if (data_known && word[67]) begin
                    A_drive_left[slot_of(base + C_LEFT_IN + C_SLOT_STEP * index)] = 1'b1;
                    A_drive_left_row[slot_of(base + C_LEFT_IN + C_SLOT_STEP * index)] = word[66:64];
                    A_drive_left_msg[slot_of(base + C_LEFT_IN + C_SLOT_STEP * index)] = word[63:0];
                    if (first_write < 0) first_write = index;
                end
                word = tile_word(tile, C_WRITES + 8 * phase + C_SLOTS + index);
                if (data_known && word[67]) begin
                    A_drive_right[slot_of(base + C_RIGHT_IN + C_SLOT_STEP * index)] = 1'b1;
                    A_drive_right_row[slot_of(base + C_RIGHT_IN + C_SLOT_STEP * index)] = word[66:64];
                    A_drive_right_msg[slot_of(base + C_RIGHT_IN + C_SLOT_STEP * index)] = word[63:0];
                end
                word = tile_word(tile, C_EXPECT + 8 * phase + index);
                A_expect_left[slot_of(base + C_LEFT_OUT + C_SLOT_STEP * index)] = 1'b1;
                A_expect_left_data[slot_of(base + C_LEFT_OUT + C_SLOT_STEP * index)] = data_known;
                A_expect_left_row[slot_of(base + C_LEFT_OUT + C_SLOT_STEP * index)] = word[66:64];
                A_expect_left_msg[slot_of(base + C_LEFT_OUT + C_SLOT_STEP * index)] = word[63:0];
                word = tile_word(tile, C_EXPECT + 8 * phase + C_SLOTS + index);
                A_expect_right[slot_of(base + C_RIGHT_OUT + C_SLOT_STEP * index)] = 1'b1;
                A_expect_right_data[slot_of(base + C_RIGHT_OUT + C_SLOT_STEP * index)] = data_known;
                A_expect_right_row[slot_of(base + C_RIGHT_OUT + C_SLOT_STEP * index)] = word[66:64];
                A_expect_right_msg[slot_of(base + C_RIGHT_OUT + C_SLOT_STEP * index)] = word[63:0];
            end
            if (first_write >= 0) begin
                A_expect_write[slot_of(base + C_LEFT_IN + C_SLOT_STEP * first_write + C_PERF_WRITE)] = 1'b1;
            end
        end

        A_expect_done[slot_of(start + C_DEPTH_CYCLE)] = 1'b1;
        A_expect_done_data[slot_of(start + C_DEPTH_CYCLE)] = data_known;
        A_expect_depth[slot_of(start + C_DEPTH_CYCLE)] = tile_word(tile, C_DEPTH)[31:0];
        A_expect_down[slot_of(start + C_DEPTH_CYCLE)] = tile_word(tile, C_DOWN)[63:0];
        tiles_started++;
    endtask

    // LOADS OF A TILE
    // The eight cost rows and the next-tile message, in cycles first to last. With random times
    // the words come in random order at random cycles, after junk: ignored kinds 2 and 3 and
    // wrong words for rows and the next-tile register that the real words then replace.
    function automatic void place_load(input longint at, input logic [1:0] kind, input logic [2:0] row,
                                       input logic [63:0] data);
        A_drive_load[slot_of(at)] = 1'b1;
        A_drive_load_kind[slot_of(at)] = kind;
        A_drive_load_row[slot_of(at)] = row;
        A_drive_load_data[slot_of(at)] = data;
    endfunction

    task automatic schedule_loads(input int tile, input longint first, input longint last, input bit random_times);
        int     order [9];
        int     junk;
        longint at;
        longint span;
        int     swap;
        int     other;

        check_future(first, "a load");
        for (int index = 0; index < 9; index++) order[index] = index;
        junk = 0;
        if (random_times) begin
            for (int index = 8; index > 0; index--) begin
                other = random_below(index + 1);
                swap = order[index];
                order[index] = order[other];
                order[other] = swap;
            end
            junk = random_below(6);
        end
        span = last - first + 1;
        if (span < 9 + junk) abort($sformatf("no room for the loads of tile %0d", tile));

        at = first;
        for (int index = 0; index < junk + 9; index++) begin
            if (random_times) begin
                // leave room for the words still to come
                at = at + random_below(int'((last - at + 1) - (junk + 9 - index)) / 4 + 1);
            end
            if (index < junk) begin
                place_load(at, 2'(random_below(4)), 3'(random_below(8)), random_word());
            end else if (order[index - junk] < 8) begin
                place_load(at, C_KIND_COST, 3'(order[index - junk]), tile_word(tile, C_COST + order[index - junk])[63:0]);
            end else begin
                place_load(at, C_KIND_TOP, 3'(random_below(8)), tile_word(tile, C_NEXT)[63:0]);
            end
            at++;
        end
        if (random_times && random_below(2) == 1 && at <= last) begin
            place_load(at + random_below(int'(last - at + 1)), 2'd2 + 2'(random_below(2)), 3'(random_below(8)), random_word());
        end
    endtask

    // WRAP COPY
    // Idle L writes of the tile in their file order, from cycle first and ending no later than last.
    task automatic schedule_wrap(input int tile, input longint first, input longint last, input bit random_times);
        longint at;
        int     count;
        int     placed;
        logic [67:0] word;

        count = wrap_count(tile);
        if (count == 0) return;
        check_future(first, "a wrap copy");
        if (last - first + 1 < count) abort($sformatf("no room for the wrap copy of tile %0d", tile));
        at = first;
        placed = 0;
        for (int index = 0; index < C_WRAP_ENTRIES; index++) begin
            word = tile_word(tile, C_WRAP + index);
            if (!word[67]) continue;
            if (random_times) at = at + random_below(int'((last - at + 1) - (count - placed)) / 2 + 1);
            A_drive_left[slot_of(at)] = 1'b1;
            A_drive_left_row[slot_of(at)] = word[66:64];
            A_drive_left_msg[slot_of(at)] = word[63:0];
            placed++;
            at++;
        end
    endtask

    // OUTPUT CHECKS
    function automatic void check_reset_values(input string when);
        if (out_left_valid !== 1'b0 || out_right_valid !== 1'b0 || down_valid !== 1'b0 || depth_valid !== 1'b0)
            fail($sformatf("%s: a valid is not 0 (left %b right %b down %b depth %b)", when, out_left_valid,
                           out_right_valid, down_valid, depth_valid));
        if (perf_read !== 1'b0 || perf_write !== 1'b0)
            fail($sformatf("%s: O_perf_read %b, O_perf_write %b", when, perf_read, perf_write));
        if (out_left_row !== 3'd0 || out_left_msg !== 64'd0 || out_right_row !== 3'd0 || out_right_msg !== 64'd0)
            fail($sformatf("%s: link outputs not 0 (left %0d %h right %0d %h)", when, out_left_row, out_left_msg,
                           out_right_row, out_right_msg));
        checked_resets++;
    endfunction

    function automatic void check_link(input string name, input bit expected, input bit data_known,
                                       input logic [2:0] row, input logic [63:0] msg,
                                       input logic valid, input logic [2:0] port_row, input logic [63:0] port_msg,
                                       inout logic [2:0] held_row, inout logic [63:0] held_msg);
        if (expected) begin
            if (valid !== 1'b1) begin
                fail($sformatf("%s: no valid, expected row %0d %h", name, row, msg));
            end else if (port_row !== row || (data_known && port_msg !== msg)) begin
                fail($sformatf("%s: row %0d %h, expected row %0d %h", name, port_row, port_msg, row, msg));
            end else begin
                checked_messages++;
            end
            held_row = row;
            held_msg = data_known ? msg : port_msg;
        end else begin
            if (valid !== 1'b0) fail($sformatf("%s: valid outside its cycle (row %0d %h)", name, port_row, port_msg));
            if (port_row !== held_row || port_msg !== held_msg) begin
                fail($sformatf("%s: row %0d %h between valids, held row %0d %h", name, port_row, port_msg, held_row, held_msg));
            end else begin
                checked_holds++;
            end
        end
    endfunction

    function automatic void check_outputs();
        int slot;
        slot = slot_of(cycle);
        check_link("O_left", A_expect_left[slot], A_expect_left_data[slot], A_expect_left_row[slot],
                   A_expect_left_msg[slot], out_left_valid, out_left_row, out_left_msg, held_left_row, held_left_msg);
        check_link("O_right", A_expect_right[slot], A_expect_right_data[slot], A_expect_right_row[slot],
                   A_expect_right_msg[slot], out_right_valid, out_right_row, out_right_msg, held_right_row, held_right_msg);

        // turnaround: the read is one cycle before its strobe, the neighbour's write one after the port
        if (perf_read === 1'b1) read_strobe_cycle = cycle;
        if (out_right_valid === 1'b1 && read_strobe_cycle >= 0) begin
            if (int'(cycle - read_strobe_cycle) + 3 > turnaround_max) turnaround_max = int'(cycle - read_strobe_cycle) + 3;
            read_strobe_cycle = -1;
        end

        if (perf_read !== A_expect_read[slot]) fail($sformatf("O_perf_read %b, expected %b", perf_read, A_expect_read[slot]));
        else if (A_expect_read[slot]) checked_reads++;
        if (perf_write !== A_expect_write[slot]) fail($sformatf("O_perf_write %b, expected %b", perf_write, A_expect_write[slot]));
        else if (A_expect_write[slot]) checked_writes++;

        if (depth_valid !== A_expect_done[slot] || down_valid !== A_expect_done[slot]) begin
            fail($sformatf("O_depth_valid %b, O_down_valid %b, expected %b", depth_valid, down_valid, A_expect_done[slot]));
        end else if (A_expect_done[slot] && A_expect_done_data[slot]) begin
            if (depth_data !== A_expect_depth[slot]) fail($sformatf("O_depth_data %h, expected %h", depth_data, A_expect_depth[slot]));
            else checked_beats++;
            if (down_msg !== A_expect_down[slot]) fail($sformatf("O_down_msg %h, expected %h", down_msg, A_expect_down[slot]));
        end

        A_expect_left[slot] = 1'b0;
        A_expect_right[slot] = 1'b0;
        A_expect_read[slot] = 1'b0;
        A_expect_write[slot] = 1'b0;
        A_expect_done[slot] = 1'b0;
    endfunction

    // INPUT DRIVE
    function automatic void drive_inputs();
        int slot;
        slot = slot_of(cycle);

        tile_start = A_drive_start[slot];
        if (A_drive_start[slot]) begin
            cfg_slope = A_drive_slope[slot];
            cfg_trunc = A_drive_trunc[slot];
        end else if (random_cfg) begin
            cfg_slope = 4'(random_below(16));
            cfg_trunc = 4'(random_below(16));
        end

        left_valid = A_drive_left[slot];
        if (A_drive_left[slot]) begin
            left_row = A_drive_left_row[slot];
            left_msg = A_drive_left_msg[slot];
        end else if (random_idle) begin
            left_row = 3'(random_below(8));
            left_msg = random_word();
        end

        right_valid = A_drive_right[slot];
        if (A_drive_right[slot]) begin
            right_row = A_drive_right_row[slot];
            right_msg = A_drive_right_msg[slot];
        end else if (random_idle) begin
            right_row = 3'(random_below(8));
            right_msg = random_word();
        end

        load_valid = A_drive_load[slot];
        if (A_drive_load[slot]) begin
            load_kind = A_drive_load_kind[slot];
            load_row = A_drive_load_row[slot];
            load_data = A_drive_load_data[slot];
        end else if (random_idle) begin
            load_kind = 2'(random_below(4));
            load_row = 3'(random_below(8));
            load_data = random_word();
        end
        if (random_idle) scan_in = 2'(random_below(4));

        A_drive_start[slot] = 1'b0;
        A_drive_left[slot] = 1'b0;
        A_drive_right[slot] = 1'b0;
        A_drive_load[slot] = 1'b0;
    endfunction

    // CYCLES
    // Outputs are judged and inputs driven at the falling edge, so cycle c's inputs meet the
    // rising edge that ends it.
    task automatic step();
        @(negedge core_clk);
        if (judge) check_outputs();
        drive_inputs();
        if (!rst_n && cycle == release_cycle) rst_n = 1'b1;
    endtask

    task automatic run_to(input longint last);
        while (cycle < last) step();
    endtask

    // RESET
    // Asserted in the current cycle after its inputs, so the reset meets whatever the cycle
    // drives. The outputs must fall at once, and the column is released C_RESET_EDGES edges later.
    task automatic reset_now(input string when);
        rst_n = 1'b0;
        clear_schedule();
        tile_start = 1'b0;
        left_valid = 1'b0;
        right_valid = 1'b0;
        load_valid = 1'b0;
        held_left_row = 3'd0;
        held_left_msg = 64'd0;
        held_right_row = 3'd0;
        held_right_msg = 64'd0;
        read_strobe_cycle = -1;
        #1;
        check_reset_values(when);
        judge = 1'b1;
        release_cycle = cycle + C_RESET_EDGES;
    endtask

    function automatic longint first_cycle();
        return release_cycle + (scan_mode ? C_TEST_FIRST : C_FUNC_FIRST);
    endfunction

    // Loads and wrap copy after a release, and the tile start right after them.
    task automatic start_after_reset(input int tile, input bit random_times, output longint start);
        longint first;
        first = first_cycle();
        if (first <= cycle) first = cycle + 1;
        start = first + (random_times ? 15 + random_below(8) : 9);    // up to six junk loads with random times
        if (wrap_count(tile) > start - first + 1) start = first + wrap_count(tile) - 1;
        schedule_loads(tile, first, start - 1, random_times);
        schedule_wrap(tile, first, start, random_times);
        schedule_tile(tile, start, 1'b1);
    endtask

    // Schedules the loads and wrap copy of tile next during the tile that starts at start, and
    // returns the next start: the cycle after O_depth_valid, or the last copy cycle.
    task automatic schedule_next(input int next, input longint start, input bit random_times, input bit workload,
                                 output longint next_start);
        longint done;
        int     copies;
        done = start + C_DEPTH_CYCLE;
        copies = wrap_count(next);
        next_start = done + ((copies > 1) ? copies : 1);
        if (random_times && random_below(2) == 1) next_start += 1 + random_below(40);

        // The workload keeps the top's pace (Sequencer), so that its power compares with the
        // column's share of the top's workload run.
        if (workload) next_start = start + ((copies > 0) ? C_TOP_PERIOD : C_TOP_ROW_START);
        if (workload) begin
            // column 0's station: the cost unit sends a column's word every fourth cycle
            for (int row = 0; row < C_ROWS; row++) place_load(start + 8 + 4 * row, C_KIND_COST, 3'(row), tile_word(next, C_COST + row)[63:0]);
            place_load(start + 44, C_KIND_TOP, 3'd0, tile_word(next, C_NEXT)[63:0]);
        end else begin
            schedule_loads(next, start + random_below(2), next_start - 1, random_times);
        end
        schedule_wrap(next, done + (workload ? C_TOP_COPY : 1), next_start, random_times);
    endtask

    // CORE PERIOD AS SIMULATED
    task automatic print_core_period();
        realtime first_edge;
        @(posedge core_clk);
        first_edge = $realtime;
        @(posedge core_clk);
        $display("FIGURE core_period_ps %0d", longint'(($realtime - first_edge) * 1000.0));
    endtask

    // TESTS
    // Tiles back to back from one reset.
    task automatic run_tiles(input int first, input int count, input bit random_times, input bit workload);
        longint start;
        longint next_start;
        step();
        reset_now("reset before the tiles");

        // At the top the first tile row waits for its image rows (Line buffer), and the column
        // idles meanwhile. The workload keeps that lead-in, as the top's workload run has it.
        if (workload) run_to(first_cycle() + C_TOP_LEAD_IN);
        start_after_reset(first, random_times, start);
        for (int tile = first; tile < first + count; tile++) begin
            if (tile + 1 < first + count) begin
                schedule_next(tile + 1, start, random_times, workload, next_start);
                run_to(next_start - 1);
                schedule_tile(tile + 1, next_start, 1'b1);
                start = next_start;
            end else begin
                run_to(start + C_DEPTH_CYCLE + 4);
            end
        end
    endtask

    task automatic test_workload();
        load_tiles("column_workload");
        run_tiles(0, tile_count, 1'b0, 1'b1);
        print_core_period();
        $display("FIGURE turnaround_cycles %0d", turnaround_max);
        if (checked_beats != tile_count) fail($sformatf("%0d depth beats checked of %0d", checked_beats, tile_count));
        run_complete = 1'b1;
    endtask

    task automatic test_tiles();
        load_tiles("column_tiles");
        random_idle = 1'b1;
        random_cfg = 1'b1;
        run_tiles(parity * tile_count / 2, tile_count / 2, 1'b1, 1'b0);
        if (checked_beats != tile_count / 2) fail($sformatf("%0d depth beats checked of %0d", checked_beats, tile_count / 2));
        run_complete = 1'b1;
    endtask

    // A reset in every cycle of a tile, 0 to C_TILE_PERIOD. The tile also carries the next
    // tile's loads and the first row of its wrap copy, and after each reset the banks are loaded
    // again before the next tile starts.
    task automatic test_reset_sweep();
        longint start;
        longint next_start;
        int     base;
        int     tile;
        load_tiles("column_tiles");
        random_idle = 1'b1;
        random_cfg = 1'b1;
        base = parity * tile_count / 2;
        step();
        reset_now("first reset");
        for (int offset = 0; offset <= C_TILE_PERIOD; offset++) begin
            tile = base + offset % 4;
            start_after_reset(tile, 1'b0, start);
            schedule_loads(tile + 1, start, start + C_DEPTH_CYCLE - 1, 1'b1);
            schedule_wrap(tile + 1, start + C_TILE_PERIOD, start + C_TILE_PERIOD + C_WRAP_ENTRIES, 1'b0);
            run_to(start + offset);
            reset_now($sformatf("reset in tile cycle %0d", offset));
        end
        run_to(release_cycle + 4);
        if (checked_resets != C_TILE_PERIOD + 2) fail($sformatf("%0d resets checked", checked_resets));
        run_complete = 1'b1;
    endtask

    // Tile starts at edges 1, 2 and 3 after the release, in both modes, then a scan shift
    // followed by a checked tile in test mode and one in functional mode.
    task automatic test_reset_edges();
        longint start;
        bit     taken;
        load_tiles("column_tiles");
        random_idle = 1'b1;
        random_cfg = 1'b1;
        for (int mode = 0; mode < 2; mode++) begin
            for (int edge_number = 1; edge_number <= 3; edge_number++) begin
                step();
                reset_now($sformatf("reset before a start at edge %0d", edge_number));
                scan_mode = 1'(mode);
                start = release_cycle + edge_number - 1;
                taken = (mode == 1) || (edge_number - 1 >= C_FUNC_FIRST);
                $display("%s mode: tile start at edge %0d after the release, %s", mode ? "test" : "functional",
                         edge_number, taken ? "taken" : "dropped");
                if (taken) begin
                    schedule_tile(parity * tile_count / 2, start, 1'b0);
                    run_to(start + C_FIRST_PHASE + 3 * C_PHASE_CYCLES);
                end else begin
                    // the column must then run a loaded tile as if the dropped start had not come
                    A_drive_start[slot_of(start)] = 1'b1;
                    start_after_reset(parity * tile_count / 2 + 3 + edge_number, 1'b1, start);
                    run_to(start + C_DEPTH_CYCLE + 2);
                end
            end
        end

        // scan shift with random chain data, which leaves every flop unknown until a reset
        step();
        scan_mode = 1'b1;
        judge = 1'b0;
        clear_schedule();
        scan_en = 1'b1;
        repeat (200) step();
        scan_en = 1'b0;
        step();
        reset_now("reset after the scan shift");
        start_after_reset(parity * tile_count / 2 + 1, 1'b1, start);
        run_to(start + C_DEPTH_CYCLE + 2);

        step();
        reset_now("reset into functional mode");
        scan_mode = 1'b0;
        start_after_reset(parity * tile_count / 2 + 2, 1'b1, start);
        run_to(start + C_DEPTH_CYCLE + 2);
        if (checked_beats != 4) fail($sformatf("%0d depth beats checked of 4", checked_beats));
        run_complete = 1'b1;
    endtask

    // SETTINGS AND CLOCK
    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("mode=%s", mode_name)) mode_name = "func";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("parity=%d", parity)) parity = 0;
        if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.416;
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 5000.0;
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (random_state == 0) random_state = 32'h1;
        clear_schedule();
        column_odd = 1'(parity);
        scan_mode = (mode_name == "test");
        $display("RUN %s seed %0d: core clock %0.3f ns, %s mode, column parity %0d", test_name, seed, period_ns,
                 scan_mode ? "test" : "functional", parity);

        fork
            forever #(period_ns / 2.0) core_clk = ~core_clk;
            begin
                #(watchdog_us * 1000.0);
                abort($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
            end
        join_none

        // The first reset falls after time 0, so that every flop sees its edge.
        #0.5;
        case (test_name)
            "workload":    test_workload();
            "tiles":       test_tiles();
            "reset_sweep": test_reset_sweep();
            "reset_edges": test_reset_edges();
            default:       abort({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
