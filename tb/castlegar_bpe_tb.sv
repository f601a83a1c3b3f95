// Self-checking top-level testbench of the stereo engine.
`timescale 1ns/1ps

module castlegar_bpe_tb;

    // REGISTER MAP
    localparam logic [11:0] C_ADDR_ID        = 12'h000;
    localparam logic [11:0] C_ADDR_CTRL      = 12'h004;
    localparam logic [11:0] C_ADDR_STATUS    = 12'h008;
    localparam logic [11:0] C_ADDR_SMOOTH    = 12'h00C;
    localparam logic [11:0] C_ADDR_COST      = 12'h010;
    localparam logic [11:0] C_ADDR_TILE_LAST = 12'h020;
    localparam logic [11:0] C_ADDR_TILE_MAX  = 12'h024;
    localparam logic [11:0] C_ADDR_TURN_MAX  = 12'h028;
    localparam logic [11:0] C_ADDR_FRAMES    = 12'h02C;

    localparam logic [31:0] C_ID_VALUE     = 32'hB9E0_0100;
    localparam logic [31:0] C_SMOOTH_RESET = 32'h0000_0602;
    localparam logic [31:0] C_COST_RESET   = 32'h0000_0F01;
    localparam logic [31:0] C_PARAM_MASK   = 32'h0000_0F0F;
    localparam logic [31:0] C_STATUS_MASK  = 32'h0000_001F;

    localparam int C_REGISTERS = 9;
    localparam logic [11:0] A_REG_ADDRESS [C_REGISTERS] = '{
        C_ADDR_ID, C_ADDR_CTRL, C_ADDR_STATUS, C_ADDR_SMOOTH, C_ADDR_COST,
        C_ADDR_TILE_LAST, C_ADDR_TILE_MAX, C_ADDR_TURN_MAX, C_ADDR_FRAMES
    };
    localparam logic [31:0] A_REG_RESET [C_REGISTERS] = '{
        C_ID_VALUE, 32'h0, 32'h0, C_SMOOTH_RESET, C_COST_RESET, 32'h0, 32'h0, 32'h0, 32'h0
    };
    localparam bit A_REG_READ_ONLY [C_REGISTERS] = '{1, 0, 0, 0, 0, 1, 1, 1, 1};

    // STATUS BITS
    localparam logic [31:0] C_STATUS_SHORT_LINE = 32'h01;
    localparam logic [31:0] C_STATUS_LONG_LINE  = 32'h02;
    localparam logic [31:0] C_STATUS_EARLY_END  = 32'h04;
    localparam logic [31:0] C_STATUS_LINES_PAST = 32'h08;
    localparam logic [31:0] C_STATUS_DROPPED    = 32'h10;

    // FRAME GEOMETRY
    localparam int C_WIDTH = 320;
    localparam int C_HEIGHT = 240;
    localparam int C_LINEBUF_ROWS = 18;
    localparam int C_FIRST_TILE_ROW_LINES = 9;      // image rows 0 to 8 complete tile row 0
    localparam int C_TILE_ROW_BEATS = 320;
    localparam int C_FRAME_BEATS = 9600;

    // TIMING OF THE BENCH
    localparam real C_APB_PERIOD_NS = 40.0;
    localparam real C_RESET_MIN_NS = 120.0;         // 3 apb_clk periods
    localparam real C_WRITE_SETTLE_NS = 2000.0;
    localparam real C_STATUS_SETTLE_NS = 10000.0;
    localparam int C_PIXEL_STALL_LIMIT = 1500000;   // an early frame end holds the input for a whole frame
    localparam int C_APB_WAIT_LIMIT = 256;
    localparam int C_BEAT_IDLE_LIMIT = 150000;
    localparam int C_DRAIN_CYCLES = 3000;

    // INTERFACE TIMING
    // Edge counts start at the clock's first rising edge after the event, which is edge 1.
    localparam int  C_PIXEL_READY_EDGES = 3;        // IO_pix_ready rises after a core reset
    localparam int  C_APB_READY_EDGES = 3;          // IO_apb_pready rises after an APB reset
    localparam int  C_CTRL_READY_EDGES = 4;         // IO_apb_pready for a CTRL write after either reset
    localparam int  C_PARAM_APB_EDGES = 2;          // a completed write to the request flop
    localparam int  C_PARAM_CORE_EDGES = 5;         // request to the core shadow
    localparam int  C_PARAM_ACK_APB_EDGES = 3;      // commit to the request falling
    localparam int  C_PARAM_DROP_CORE_EDGES = 3;    // request falling to the acknowledge falling
    localparam int  C_PARAM_IDLE_APB_EDGES = 3;     // acknowledge falling to the next request
    localparam int  C_STATUS_APB_EDGES = 14;        // a core event to the STATUS read that returns it
    localparam int  C_STATUS_PROBES = 128;
    localparam int  C_EARLY_STALL_BEATS = 27 * 320; // depth beats before the copies of a frame can end

    // CASE STORAGE
    localparam int C_STREAM_REGION = 1 << 19;
    localparam int C_EXPECT_REGION = 1 << 16;
    localparam logic [23:0] C_STREAM_EMPTY = 24'hFF_FFFF;
    localparam logic [35:0] C_EXPECT_EMPTY = 36'hF_FFFF_FFFF;

    logic [23:0] A_stream [2 * C_STREAM_REGION];
    logic [35:0] A_expect [2 * C_EXPECT_REGION];
    int          A_stream_count [2];
    int          A_expect_count [2];
    string       A_case_name [2];

    // RUN SETTINGS
    string test_name;
    string case_folder;
    int    seed;
    real   period_ns;
    real   apb_phase_ns;
    real   watchdog_us;
    int    pixel_gap;                               // idle cycles after each pixel beat, -1 for random
    int    sweep_cycles;
    int    sweep_beats;

    // CLOCKS AND RESETS
    logic   core_clk = 1'b0;
    logic   apb_clk = 1'b0;
    logic   core_rst_n = 1'b1;
    logic   apb_rst_n = 1'b1;
    longint core_cycle = 0;
    longint apb_cycle = 0;
    longint core_cycle_at_release = 0;
    longint apb_cycle_at_release = 0;
    longint apb_cycle_at_done = 0;

    always @(posedge core_clk) core_cycle++;
    always @(posedge apb_clk) apb_cycle++;

    // PORT SIGNALS
    logic        pix_valid = 1'b0;
    logic        pix_frame_start = 1'b0;
    logic        pix_line_start = 1'b0;
    logic [7:0]  pix_left = 8'h00;
    logic [7:0]  pix_right = 8'h00;
    logic        depth_ready = 1'b1;
    logic [11:0] apb_paddr = 12'h000;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'h0;

    wire         pix_ready;
    wire         depth_valid;
    wire  [31:0] depth_data;
    wire         depth_frame_start;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [9:0]  scan_out;

    castlegar_bpe_top dut (
        .IO_core_clk          (core_clk),
        .IO_core_rst_n        (core_rst_n),
        .IO_apb_clk           (apb_clk),
        .IO_apb_rst_n         (apb_rst_n),
        .IO_scan_en           (1'b0),
        .IO_scan_mode         (1'b0),
        .IO_scan_in           (10'b0),
        .IO_scan_out          (scan_out),
        .IO_pix_valid         (pix_valid),
        .IO_pix_ready         (pix_ready),
        .IO_pix_left_data     (pix_left),
        .IO_pix_right_data    (pix_right),
        .IO_pix_frame_start   (pix_frame_start),
        .IO_pix_line_start    (pix_line_start),
        .IO_apb_paddr         (apb_paddr),
        .IO_apb_psel          (apb_psel),
        .IO_apb_penable       (apb_penable),
        .IO_apb_pwrite        (apb_pwrite),
        .IO_apb_pwdata        (apb_pwdata),
        .IO_apb_prdata        (apb_prdata),
        .IO_apb_pready        (apb_pready),
        .IO_apb_pslverr       (apb_pslverr),
        .IO_depth_valid       (depth_valid),
        .IO_depth_ready       (depth_ready),
        .IO_depth_data        (depth_data),
        .IO_depth_frame_start (depth_frame_start)
    );

    int checker_errors;

    castlegar_bpe_checker port_checker (
        .core_clk    (core_clk),
        .apb_clk     (apb_clk),
        .core_rst_n  (core_rst_n),
        .apb_rst_n   (apb_rst_n),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_beat    ({pix_frame_start, pix_line_start, pix_left, pix_right}),
        .depth_valid (depth_valid),
        .depth_ready (depth_ready),
        .depth_beat  ({depth_frame_start, depth_data}),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .error_count (checker_errors)
    );

    // ERRORS AND THE END OF A RUN
    int error_count = 0;
    bit run_complete = 1'b0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 30) begin
            $display("BENCH FAIL %t %s", $realtime, message);
        end
    endfunction

    task automatic finish_run();
        int total;
        total = error_count + checker_errors;
        $display("RUN %s seed %0d: %0d core cycles, %0d errors", test_name, seed, core_cycle, total);
        if (total == 0 && run_complete) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s", run_complete ? "errors above" : "run did not complete");
        end
        $finish;
        // the run ends within this time step, so nothing after an abort may run
        #1;
    endtask

    task automatic abort(string message);
        fail(message);
        finish_run();
    endtask

    // RANDOM NUMBERS
    // A generator of our own keeps every run the same in both simulators.
    logic [31:0] random_state = 32'h1234_5678;

    function automatic int random_below(int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % limit);
    endfunction

    // CORE CYCLE HELPERS
    // Inputs change 1 ns after a rising edge and outputs are sampled at the falling edge.
    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    task automatic wait_ns(input real delay_ns);
        #(delay_ns);
        core_wait(1);
    endtask

    // CASE FILES
    task automatic load_case(input int slot, input string name);
        string stream_path;
        string expect_path;
        int    handle;
        int    stream_base;
        int    expect_base;
        int    count;

        stream_path = {case_folder, "/", name, "/stream.hex"};
        expect_path = {case_folder, "/", name, "/expect.hex"};
        stream_base = slot * C_STREAM_REGION;
        expect_base = slot * C_EXPECT_REGION;

        handle = $fopen(stream_path, "r");
        if (handle == 0) abort({"cannot open ", stream_path});
        $fclose(handle);
        handle = $fopen(expect_path, "r");
        if (handle == 0) abort({"cannot open ", expect_path});
        $fclose(handle);

        for (int index = 0; index < C_STREAM_REGION; index++) A_stream[stream_base + index] = C_STREAM_EMPTY;
        for (int index = 0; index < C_EXPECT_REGION; index++) A_expect[expect_base + index] = C_EXPECT_EMPTY;
        $readmemh(stream_path, A_stream, stream_base);
        $readmemh(expect_path, A_expect, expect_base);

        count = 0;
        while (count < C_STREAM_REGION && A_stream[stream_base + count] !== C_STREAM_EMPTY) begin
            if ($isunknown(A_stream[stream_base + count]) || A_stream[stream_base + count][23:20] != 4'h0) begin
                abort($sformatf("%s: record %0d is not a 20-bit record", stream_path, count));
            end
            count++;
        end
        if (count == 0) abort({stream_path, " holds no records"});
        if (count == C_STREAM_REGION) abort({stream_path, " is too long for the bench"});
        A_stream_count[slot] = count;

        count = 0;
        while (count < C_EXPECT_REGION && A_expect[expect_base + count] !== C_EXPECT_EMPTY) begin
            if ($isunknown(A_expect[expect_base + count]) || A_expect[expect_base + count][35:33] != 3'h0) begin
                abort($sformatf("%s: beat %0d is not a 33-bit beat", expect_path, count));
            end
            count++;
        end
        if (count == C_EXPECT_REGION) abort({expect_path, " is too long for the bench"});
        A_expect_count[slot] = count;
        A_case_name[slot] = name;
        $display("CASE %s: %0d records, %0d expected beats", name, A_stream_count[slot], count);
    endtask

    function automatic logic [19:0] stream_record(input int slot, input int index);
        return A_stream[slot * C_STREAM_REGION + index][19:0];
    endfunction

    function automatic logic [32:0] expected_beat(input int slot, input int index);
        return A_expect[slot * C_EXPECT_REGION + index][32:0];
    endfunction

    // Index of the first frame-start beat at or after a record.
    function automatic int find_frame_start(input int slot, input int first);
        for (int index = first; index < A_stream_count[slot]; index++) begin
            logic [19:0] record;
            record = stream_record(slot, index);
            if (record[19:18] == 2'd0 && record[17]) return index;
        end
        return -1;
    endfunction

    // Index of the record that begins line number `lines` of the frame starting at `first`.
    function automatic int find_line_end(input int slot, input int first, input int lines);
        int seen;
        seen = 0;
        for (int index = first; index < A_stream_count[slot]; index++) begin
            logic [19:0] record;
            record = stream_record(slot, index);
            if (record[19:18] == 2'd0 && (record[17] || record[16])) begin
                if (seen == lines) return index;
                seen++;
            end
        end
        return A_stream_count[slot];
    endfunction

    // Fields of the last parameter write before a case's first frame start.
    function automatic logic [15:0] first_parameters(input int slot);
        logic [15:0] fields;
        fields = 16'h0;
        for (int index = 0; index < A_stream_count[slot]; index++) begin
            logic [19:0] record;
            record = stream_record(slot, index);
            if (record[19:18] == 2'd0 && record[17]) return fields;
            if (record[19:18] == 2'd1) fields = record[15:0];
        end
        return fields;
    endfunction

    // PIXEL SOURCE
    int pixels_accepted = 0;
    int frame_pixels = 0;                           // beats taken since the last frame start
    longint first_pixel_cycle = -1;

    task automatic send_pixel(input logic [17:0] beat);
        int  waited;
        bit  taken;

        pix_frame_start = beat[17];
        pix_line_start = beat[16];
        pix_left = beat[15:8];
        pix_right = beat[7:0];
        pix_valid = 1'b1;

        waited = 0;
        taken = 1'b0;
        while (!taken) begin
            if (core_clk === 1'b1) @(negedge core_clk);
            else #0.01;
            taken = (pix_ready === 1'b1);
            @(posedge core_clk);
            #1;
            waited++;
            if (!taken && waited > C_PIXEL_STALL_LIMIT) abort("pixel input stalled without end");
        end

        pix_valid = 1'b0;
        pixels_accepted++;
        frame_pixels = beat[17] ? 1 : frame_pixels + 1;
        if (first_pixel_cycle < 0) first_pixel_cycle = core_cycle;

        if (pixel_gap > 0) begin
            core_wait(pixel_gap);
        end else if (pixel_gap < 0 && random_below(4) == 0) begin
            core_wait(1 + random_below(6));
        end
    endtask

    // Synthetic rows for the stall test. No tile row that the case checks needs them.
    task automatic send_extra_rows(input int first_row, input int rows);
        for (int row = first_row; row < first_row + rows; row++) begin
            for (int column = 0; column < C_WIDTH; column++) begin
                logic [7:0] left;
                logic [7:0] right;
                left = 8'((row * 37 + column * 11) & 255);
                right = 8'((row * 37 + column * 11 + 29) & 255);
                send_pixel({1'b0, column == 0, left, right});
            end
        end
    endtask

    // DEPTH SINK
    localparam int C_RECEIVE_SIZE = 1 << 16;
    logic [32:0] A_received [C_RECEIVE_SIZE];
    longint      A_received_cycle [C_RECEIVE_SIZE];
    int          received_count = 0;
    bit          monitor_on = 1'b0;
    bit          compare_on = 1'b0;
    int          window_start = 0;                  // received index of the window's first beat
    int          window_slot = 0;
    int          window_base = 0;                   // expected index of the window's first beat
    int          window_limit = 0;                  // beats that the window may hold
    int          mismatches = 0;

    int     depth_mode = 0;                         // 0 ready, 1 random with long stalls, 2 held low
    int     stall_left = 0;

    always @(posedge core_clk) if (depth_mode != 0 || depth_ready !== 1'b1) begin
        #1;
        case (depth_mode)
            0: depth_ready = 1'b1;
            2: depth_ready = 1'b0;
            default: begin
                if (stall_left > 0) begin
                    stall_left--;
                    depth_ready = 1'b0;
                end else if (random_below(2000) == 0) begin
                    stall_left = 200 + random_below(1500);
                    depth_ready = 1'b0;
                end else begin
                    depth_ready = random_below(2) == 1;
                end
            end
        endcase
    end

    function automatic string beat_place(input int index);
        int in_frame;
        in_frame = index % C_FRAME_BEATS;
        return $sformatf("beat %0d (tile row %0d, tile %0d, column %0d)", index,
                         in_frame / C_TILE_ROW_BEATS, (in_frame % C_TILE_ROW_BEATS) / 4, in_frame % 4);
    endfunction

    always @(negedge core_clk) begin
        if (monitor_on && core_rst_n === 1'b1 && depth_ready === 1'b1 && depth_valid === 1'b1) begin
            take_beat({depth_frame_start, depth_data});
        end
    end

    function automatic void take_beat(input logic [32:0] beat);
        int index;
        logic [32:0] expected;

        if (received_count >= C_RECEIVE_SIZE) begin
            fail("more depth beats than the bench can hold");
            return;
        end
        A_received[received_count] = beat;
        A_received_cycle[received_count] = core_cycle;
        index = received_count - window_start;
        received_count++;

        if (compare_on) begin
            if (index >= window_limit) begin
                fail($sformatf("%s: unexpected depth beat %0d after the %0d expected, %09h",
                               A_case_name[window_slot], index, window_limit, beat));
            end else begin
                expected = expected_beat(window_slot, window_base + index);
                if (beat !== expected) begin
                    mismatches++;
                    fail($sformatf("%s %s: got %09h, expected %09h", A_case_name[window_slot],
                                   beat_place(window_base + index), beat, expected));
                end
            end
        end
    endfunction

    task automatic open_window(input int slot, input int base, input int limit, input bit live);
        window_start = received_count;
        window_slot = slot;
        window_base = base;
        window_limit = limit;
        compare_on = live;
        mismatches = 0;
        monitor_on = 1'b1;
    endtask

    function automatic int window_beats();
        return received_count - window_start;
    endfunction

    // Waits on rising edges alone and takes the 1 ns step once at the end, to save a time step in
    // every 16 cycles of a long wait.
    task automatic wait_for_beats(input int count, input string what);
        int last_count;
        int idle_cycles;
        int step;
        bit waited;

        last_count = received_count;
        idle_cycles = 0;
        waited = 1'b0;
        while (window_beats() < count) begin
            step = window_beats() + 16 < count ? 16 : 1;
            repeat (step) @(posedge core_clk);
            waited = 1'b1;
            if (received_count != last_count) begin
                last_count = received_count;
                idle_cycles = 0;
            end else begin
                idle_cycles += step;
                if (idle_cycles > C_BEAT_IDLE_LIMIT) begin
                    fail($sformatf("%s: %0d of %0d depth beats, then none for %0d cycles",
                                   what, window_beats(), count, C_BEAT_IDLE_LIMIT));
                    break;
                end
            end
        end
        if (waited) #1;
    endtask

    task automatic close_window(input int count, input string what);
        core_wait(C_DRAIN_CYCLES);
        if (window_beats() != count) begin
            fail($sformatf("%s: %0d depth beats, expected %0d", what, window_beats(), count));
        end
        compare_on = 1'b0;
    endtask

    // APB MASTER
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit start_now, output logic [31:0] read_data, output logic error);
        int waited;

        if (!start_now) begin
            @(posedge apb_clk);
            #1;
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 32'h0;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;

        waited = 0;
        forever begin
            @(negedge apb_clk);
            if (apb_pready === 1'b1) break;
            waited++;
            if (waited > C_APB_WAIT_LIMIT) abort($sformatf("APB access to %03h never completes", address));
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        #1;
        apb_cycle_at_done = apb_cycle;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit start_now = 1'b0);
        logic [31:0] unused;
        logic        error;
        apb_transfer(1'b1, address, data, start_now, unused, error);
        if (error !== 1'b0) fail($sformatf("APB write to %03h: pslverr %b", address, error));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit start_now = 1'b0);
        logic error;
        apb_transfer(1'b0, address, 32'h0, start_now, data, error);
        if (error !== 1'b0) fail($sformatf("APB read of %03h: pslverr %b", address, error));
    endtask

    task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input bit start_now = 1'b0);
        logic [31:0] data;
        apb_read(address, data, start_now);
        if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h",
                                              what, address, data, expected));
    endtask

    // Perf figures come back after an APB reset once the core refreshes them, and STATUS once an
    // event crosses, so callers leave out what may already have changed.
    task automatic check_reset_values(input string what, input bit with_status = 1'b1, input bit with_perf = 1'b1);
        for (int index = 0; index < C_REGISTERS; index++) begin
            if ((A_REG_ADDRESS[index] != C_ADDR_STATUS || with_status) && (index < 5 || with_perf)) begin
                apb_check(A_REG_ADDRESS[index], A_REG_RESET[index], what);
            end
        end
    endtask

    task automatic write_parameters(input logic [15:0] fields);
        apb_write(C_ADDR_SMOOTH, {20'h0, fields[11:8], 4'h0, fields[15:12]});
        apb_write(C_ADDR_COST, {20'h0, fields[3:0], 4'h0, fields[7:4]});
    endtask

    function automatic logic [31:0] smooth_value(input logic [15:0] fields);
        return {20'h0, fields[11:8], 4'h0, fields[15:12]};
    endfunction

    function automatic logic [31:0] cost_value(input logic [15:0] fields);
        return {20'h0, fields[3:0], 4'h0, fields[7:4]};
    endfunction

    task automatic check_status(input logic [31:0] required, input logic [31:0] allowed, input string what);
        logic [31:0] status;
        apb_read(C_ADDR_STATUS, status);
        if ((status & required) != required || (status & ~(required | allowed)) != 0) begin
            fail($sformatf("%s: STATUS reads %02h, bits %02h must be set and only %02h may be",
                           what, status, required, required | allowed));
        end
    endtask

    // Reads STATUS with a setup phase that ends at APB edge C_STATUS_APB_EDGES after the core edge of
    // an event, where the event must show.
    task automatic check_status_after(input realtime event_edge, input logic [31:0] required,
                                      input logic [31:0] allowed, input string what);
        realtime     first_edge;
        realtime     setup_end;
        logic [31:0] status;
        logic        error;

        // the first rising edge of apb_clk comes half a period after its start
        first_edge = apb_phase_ns + C_APB_PERIOD_NS / 2.0;
        setup_end = first_edge + C_APB_PERIOD_NS * ($floor((event_edge - first_edge) / C_APB_PERIOD_NS) + C_STATUS_APB_EDGES);
        if ($realtime > setup_end - C_APB_PERIOD_NS + 1.0) abort({what, ": STATUS read started too late"});
        #(setup_end - C_APB_PERIOD_NS + 1.0 - $realtime);
        apb_transfer(1'b0, C_ADDR_STATUS, 32'h0, 1'b1, status, error);
        if (error !== 1'b0 || (status & required) !== required || (status & ~(required | allowed)) !== 0) begin
            fail($sformatf("%s: STATUS reads %02h at APB edge %0d, %0.3f ns after the event, bits %02h must be set and only %02h may be",
                           what, status, C_STATUS_APB_EDGES, setup_end - event_edge, required, required | allowed));
        end
    endtask

    // Offers a frame-start beat at the core edge that follows `edges` more rising edges, and returns
    // the time of the edge that took it.
    task automatic offer_frame_start(input int edges, output realtime taken_edge);
        repeat (edges) @(posedge core_clk);
        #1;
        send_pixel({2'b10, 16'h5A5A});
        taken_edge = $realtime - 1.0;
    endtask

    // STREAM PLAYBACK
    task automatic play_records(input int slot, input int first, input int stop, input bit skip_writes);
        for (int index = first; index < stop; index++) begin
            logic [19:0] record;
            record = stream_record(slot, index);
            case (record[19:18])
                2'd0: send_pixel(record[17:0]);
                2'd1: begin
                    if (!skip_writes) begin
                        write_parameters(record[15:0]);
                        wait_ns(C_WRITE_SETTLE_NS);
                    end
                end
                2'd2: begin
                    if (!skip_writes) begin
                        apb_write(C_ADDR_CTRL, {31'h0, record[0]});
                        wait_ns(C_WRITE_SETTLE_NS);
                    end
                end
                default: core_wait(int'(record[15:0]));
            endcase
        end
    endtask

    // STATUS PREDICTION
    // Sticky bits that a stream must leave under the pixel input rules. Events that the rules leave
    // open go into the allowed set only.
    task automatic predict_status(input int slot, input int stop, output logic [31:0] required,
                                  output logic [31:0] allowed);
        bit enable;
        bit in_frame;
        bit line_open;
        bit line_past;
        int line_pixels;
        int lines_done;

        required = 0;
        allowed = 0;
        enable = 1'b0;
        in_frame = 1'b0;
        line_open = 1'b0;
        line_past = 1'b0;
        line_pixels = 0;
        lines_done = 0;

        for (int index = 0; index < stop; index++) begin
            logic [19:0] record;
            record = stream_record(slot, index);
            if (record[19:18] == 2'd2) begin
                enable = record[0];
            end else if (record[19:18] == 2'd0 && record[17]) begin
                if (in_frame) begin
                    if (line_open && line_pixels < C_WIDTH) begin
                        required |= C_STATUS_SHORT_LINE;
                        lines_done++;
                        if (lines_done == C_HEIGHT) allowed |= C_STATUS_EARLY_END;
                    end
                    if (lines_done < C_HEIGHT) required |= C_STATUS_EARLY_END;
                end
                in_frame = enable;
                line_past = 1'b0;
                if (enable) begin
                    line_open = 1'b1;
                    line_pixels = 1;
                    lines_done = 0;
                end else begin
                    line_open = 1'b0;
                    required |= C_STATUS_DROPPED;
                end
            end else if (record[19:18] == 2'd0 && !in_frame) begin
                required |= C_STATUS_DROPPED;
            end else if (record[19:18] == 2'd0 && record[16]) begin
                if (line_open && line_pixels < C_WIDTH) begin
                    required |= C_STATUS_SHORT_LINE;
                    lines_done++;
                end
                if (lines_done >= C_HEIGHT) begin
                    required |= C_STATUS_LINES_PAST;
                    allowed |= C_STATUS_DROPPED;
                    line_open = 1'b0;
                    line_past = 1'b1;
                end else begin
                    line_open = 1'b1;
                    line_pixels = 1;
                end
            end else if (record[19:18] == 2'd0) begin
                if (line_past) begin
                    required |= C_STATUS_LINES_PAST;
                end else if (line_open && line_pixels == C_WIDTH && lines_done < C_HEIGHT) begin
                    required |= C_STATUS_LONG_LINE;
                end else if (line_open && line_pixels < C_WIDTH) begin
                    line_pixels++;
                    if (line_pixels == C_WIDTH) lines_done++;
                end else begin
                    allowed |= C_STATUS_LONG_LINE | C_STATUS_LINES_PAST | C_STATUS_DROPPED;
                end
            end
        end
    endtask

    // Frames that the first `beats` expected beats complete.
    function automatic int complete_frames(input int slot, input int beats);
        int frames;
        frames = 0;
        for (int index = 0; index < beats; index++) begin
            if (A_expect[slot * C_EXPECT_REGION + index][32] && index + C_FRAME_BEATS <= beats) begin
                frames++;
            end
        end
        return frames;
    endfunction

    // RESETS
    task automatic reset_pulse(input bit core, input bit apb, input real length_ns);
        if (core) core_rst_n = 1'b0;
        if (apb) apb_rst_n = 1'b0;
        #(length_ns);
        if (core) core_rst_n = 1'b1;
        if (apb) apb_rst_n = 1'b1;
        core_cycle_at_release = core_cycle;
        apb_cycle_at_release = apb_cycle;
    endtask

    // An access started at the release of a reset completes at the edge after IO_apb_pready rises.
    task automatic check_first_access(input int ready_edges, input string what);
        if (apb_cycle_at_done - apb_cycle_at_release != ready_edges + 1) begin
            fail($sformatf("%s: access completed at APB edge %0d after the reset, expected %0d", what,
                           apb_cycle_at_done - apb_cycle_at_release, ready_edges + 1));
        end
    endtask

    // Power-on: both resets for their minimum length from whatever state the design starts in.
    // They fall at 0.5 ns, before the first edge of either clock, because a reset that is low from
    // time 0 gives no edge and so clears nothing until the clocks run.
    task automatic start_design();
        #0.5;
        reset_pulse(1'b1, 1'b1, C_RESET_MIN_NS);
        monitor_on = 1'b1;
        apb_check(C_ADDR_ID, C_ID_VALUE, "first APB read after power-on reset", 1'b1);
        check_first_access(C_APB_READY_EDGES, "first APB read after power-on reset");
        core_wait(4);
    endtask

    // CASE RUN
    // Plays the records before `stop` and checks the first `beats` expected beats, STATUS and FRAMES.
    task automatic run_case(input int slot, input int stop, input int beats);
        logic [31:0] required;
        logic [31:0] allowed;
        string name;

        name = A_case_name[slot];
        open_window(slot, 0, beats, 1'b1);
        play_records(slot, 0, stop, 1'b0);
        wait_for_beats(beats, name);
        close_window(beats, name);

        wait_ns(C_STATUS_SETTLE_NS);
        predict_status(slot, stop, required, allowed);
        $display("%s: STATUS bits %02h required, %02h allowed", name, required, allowed);
        check_status(required, allowed, name);
        apb_check(C_ADDR_FRAMES, complete_frames(slot, beats), {name, " frames completed"});
    endtask

    // Record that ends image row 8 of the nth frame start of a case.
    function automatic int first_tile_row_end(input int slot, input int frame);
        int first;
        first = -1;
        for (int count = 0; count < frame; count++) begin
            first = find_frame_start(slot, first + 1);
            if (first < 0) return -1;
        end
        return find_line_end(slot, first, C_FIRST_TILE_ROW_LINES);
    endfunction

    // TEST: WORKLOAD
    task automatic test_workload();
        logic [31:0] tile_max;
        logic [31:0] tile_last;
        logic [31:0] turn_max;
        longint interval;
        longint interval_max;
        longint interval_last;
        int tiles;

        load_case(0, "workload");
        start_design();
        run_case(0, A_stream_count[0], A_expect_count[0]);

        // Tile starts within a tile row, seen at the port. The depth path has a fixed latency,
        // so the first beats of consecutive tiles are one tile period apart at full rate.
        tiles = A_expect_count[0] / 4;
        interval_max = 0;
        interval_last = 0;
        for (int tile = 1; tile < tiles; tile++) begin
            if (tile % 80 != 0) begin
                interval = A_received_cycle[window_start + 4 * tile] - A_received_cycle[window_start + 4 * tile - 4];
                if (interval > interval_max) interval_max = interval;
                interval_last = interval;
            end
        end

        apb_read(C_ADDR_TILE_MAX, tile_max);
        apb_read(C_ADDR_TILE_LAST, tile_last);
        apb_read(C_ADDR_TURN_MAX, turn_max);
        $display("FIGURE tile_cycles %0d", tile_max[15:0]);
        $display("FIGURE turnaround_cycles %0d", turn_max[7:0]);
        $display("FIGURE cycles %0d", A_received_cycle[received_count - 1] - first_pixel_cycle);
        $display("tile period at the depth port: largest %0d, last %0d", interval_max, interval_last);

        if (tile_max[31:16] != 0 || tile_last[31:16] != 0 || turn_max[31:8] != 0) fail("unused bits of a perf register set");
        if (tile_max[15:0] > interval_max + 2 || tile_max[15:0] + 2 < interval_max) begin
            fail($sformatf("TILE_MAX %0d disagrees with the largest tile period at the port, %0d", tile_max[15:0], interval_max));
        end
        if (tile_last[15:0] > interval_last + 2 || tile_last[15:0] + 2 < interval_last) begin
            fail($sformatf("TILE_LAST %0d disagrees with the last tile period at the port, %0d", tile_last[15:0], interval_last));
        end
        if (turn_max[7:0] == 0) fail("TURN_MAX is 0 after two tile rows");
        run_complete = 1'b1;
    endtask

    // TEST: ONE CASE AGAINST THE MODEL
    task automatic test_case(input string name);
        load_case(0, name);
        start_design();
        run_case(0, A_stream_count[0], A_expect_count[0]);
        run_complete = 1'b1;
    endtask

    // TEST: A CASE UP TO THE FIRST TILE ROW OF ONE OF ITS FRAMES
    // Whole frames do not fit the time of the sign-off runs, so these play a case only as far as
    // the tile row 0 of the frame that gives its first expected beat.
    task automatic test_case_tile_row(input string name, input int frame);
        int stop;
        load_case(0, name);
        stop = first_tile_row_end(0, frame);
        if (stop < 0) abort($sformatf("%s has no frame %0d", name, frame));
        if (A_expect_count[0] < C_TILE_ROW_BEATS) abort({name, " expects less than a tile row"});
        start_design();
        run_case(0, stop, C_TILE_ROW_BEATS);
        run_complete = 1'b1;
    endtask

    // TEST: SEVERAL CASES, EACH AFTER BOTH RESETS
    task automatic test_cases(input string names [2]);
        foreach (names[index]) begin
            load_case(0, names[index]);
            start_design();
            run_case(0, A_stream_count[0], A_expect_count[0]);
        end
        run_complete = 1'b1;
    endtask

    // TEST: A FRAME ENDED AFTER ITS FIRST ROW
    // Frame 1 of early_rows is completed with 239 copies of row 0. The beat after the next frame
    // start must wait until the copy of row 239 is written, which the line buffer allows only once
    // tile row 27 is under way, and the frame must count in FRAMES.
    task automatic test_early_rows();
        int          stop;
        int          beats;
        logic [19:0] record;
        logic [31:0] required;
        logic [31:0] allowed;

        load_case(0, "early_rows");
        stop = find_line_end(0, find_frame_start(0, 0), 1);
        record = stream_record(0, stop + 2);
        if (record[19:16] != 4'b0000) abort("early_rows: frame 2 does not start with three pixel beats");
        start_design();
        open_window(0, 0, C_FRAME_BEATS, 1'b1);
        play_records(0, 0, stop + 2, 1'b0);

        pix_frame_start = record[17];
        pix_line_start = record[16];
        pix_left = record[15:8];
        pix_right = record[7:0];
        pix_valid = 1'b1;
        // Checked every 16 cycles, at the falling edge so that the check adds no time step. A beat
        // taken too early would be taken again in every cycle after it, because valid stays high.
        beats = window_beats();
        while (beats < C_EARLY_STALL_BEATS) begin
            repeat (16) @(posedge core_clk);
            beats = window_beats();
            @(negedge core_clk);
            if (pix_ready === 1'b1) begin
                fail($sformatf("pixel input ready after %0d depth beats, before the copies of the early frame end",
                               beats));
                break;
            end
        end
        send_pixel(record[17:0]);

        wait_for_beats(C_FRAME_BEATS, "early_rows frame 1");
        close_window(C_FRAME_BEATS, "early_rows frame 1");
        wait_ns(C_STATUS_SETTLE_NS);
        predict_status(0, stop + 3, required, allowed);
        check_status(required, allowed, "early_rows frame 1");
        apb_check(C_ADDR_FRAMES, 32'h1, "FRAMES after the early frame");
        run_complete = 1'b1;
    endtask

    // TEST: BACKPRESSURE
    task automatic test_backpressure();
        bit     played;
        int     taken;
        longint last_change;
        int     last_taken;

        load_case(0, "workload");
        start_design();
        depth_mode = 2;
        open_window(0, 0, A_expect_count[0], 1'b1);

        played = 1'b0;
        fork
            begin
                play_records(0, 0, A_stream_count[0], 1'b0);
                send_extra_rows(17, 5);
                played = 1'b1;
            end
        join_none

        // The line buffer must stop the input once every slot holds a row that tile row 0 needs.
        last_taken = pixels_accepted;
        last_change = core_cycle;
        while (core_cycle - last_change < 2000) begin
            core_wait(1);
            if (played) abort("input never stalled with the depth stream held");
            if (pixels_accepted != last_taken) begin
                last_taken = pixels_accepted;
                last_change = core_cycle;
            end
        end
        taken = frame_pixels;
        $display("input stalled after %0d beats of the frame", taken);
        if (taken < C_LINEBUF_ROWS * C_WIDTH || taken > C_LINEBUF_ROWS * C_WIDTH + 16) begin
            fail($sformatf("input stalled after %0d beats, expected %0d (18 rows) with tile row 0 unfinished",
                           taken, C_LINEBUF_ROWS * C_WIDTH));
        end
        if (pix_valid !== 1'b1) fail("the stall check ran without a pixel waiting");

        core_wait(5000);
        if (frame_pixels != taken) fail("pixels taken while the line buffer was full");
        if (window_beats() != 0) fail("depth beats taken while IO_depth_ready was low");

        depth_mode = 1;
        pixel_gap = -1;
        wait_for_beats(A_expect_count[0], "backpressure");
        while (!played) core_wait(100);
        depth_mode = 0;
        close_window(A_expect_count[0], "backpressure");
        run_complete = 1'b1;
    endtask

    // TEST: APB REGISTERS
    task automatic test_apb();
        logic [31:0] data;
        logic        error;
        logic [31:0] smooth;
        logic [31:0] cost;
        logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
        longint      first_probe;

        start_design();
        check_reset_values("reset value");

        // byte address bits 1:0 are ignored
        apb_check(12'h003, C_ID_VALUE, "ID at 003");
        apb_check(12'h00E, C_SMOOTH_RESET, "SMOOTH at 00E");

        // read-write registers
        for (int round = 0; round < 6; round++) begin
            smooth = {16'(random_below(65536)), 16'(random_below(65536))};
            cost = {16'(random_below(65536)), 16'(random_below(65536))};
            apb_write(C_ADDR_SMOOTH, smooth);
            apb_write(C_ADDR_COST, cost);
            apb_check(C_ADDR_SMOOTH, smooth & C_PARAM_MASK, "SMOOTH read back");
            apb_check(C_ADDR_COST, cost & C_PARAM_MASK, "COST read back");
        end
        apb_write(C_ADDR_CTRL, 32'hFFFF_FFFE);
        apb_check(C_ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFE");
        apb_write(C_ADDR_CTRL, 32'hFFFF_FFFF);
        apb_check(C_ADDR_CTRL, 32'h1, "CTRL after writing FFFFFFFF");
        apb_write(C_ADDR_CTRL, 32'h0);
        apb_check(C_ADDR_CTRL, 32'h0, "CTRL after writing 0");
        apb_write(C_ADDR_SMOOTH, 32'h0000_0A05);
        apb_write(C_ADDR_COST, 32'h0000_0C03);

        // read-only registers ignore writes without an error
        for (int index = 0; index < C_REGISTERS; index++) begin
            if (A_REG_READ_ONLY[index]) begin
                apb_write(A_REG_ADDRESS[index], 32'hFFFF_FFFF);
                apb_check(A_REG_ADDRESS[index], A_REG_RESET[index], "read-only register after a write");
            end
        end

        // unmapped addresses answer with an error and change nothing
        foreach (unmapped[index]) begin
            apb_transfer(1'b1, unmapped[index], 32'hFFFF_FFFF, 1'b0, data, error);
            if (error !== 1'b1) fail($sformatf("write to unmapped %03h: pslverr %b", unmapped[index], error));
            apb_transfer(1'b0, unmapped[index], 32'h0, 1'b0, data, error);
            if (error !== 1'b1) fail($sformatf("read of unmapped %03h: pslverr %b", unmapped[index], error));
        end
        apb_check(C_ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
        apb_check(C_ADDR_SMOOTH, 32'h0000_0A05, "SMOOTH after unmapped writes");
        apb_check(C_ADDR_COST, 32'h0000_0C03, "COST after unmapped writes");
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after unmapped writes");

        // STATUS events: beats dropped before a frame, a short line and a long line
        core_wait(1);
        for (int beat = 0; beat < 3; beat++) send_pixel({2'b00, 8'(beat), 8'(beat)});
        apb_write(C_ADDR_CTRL, 32'h1);
        wait_ns(C_WRITE_SETTLE_NS);
        send_pixel({2'b10, 16'h1111});
        for (int beat = 0; beat < 4; beat++) send_pixel({2'b00, 16'h2222});
        send_pixel({2'b01, 16'h3333});
        for (int beat = 0; beat < C_WIDTH; beat++) send_pixel({2'b00, 16'h4444});
        wait_ns(C_STATUS_SETTLE_NS);
        apb_check(C_ADDR_STATUS, C_STATUS_DROPPED | C_STATUS_SHORT_LINE | C_STATUS_LONG_LINE, "STATUS after three events");

        // a core reset ends the frame and keeps STATUS
        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        wait_ns(C_STATUS_SETTLE_NS);
        apb_check(C_ADDR_STATUS, 32'h13, "STATUS after a core reset");
        apb_check(C_ADDR_CTRL, 32'h0, "CTRL after a core reset");
        apb_check(C_ADDR_SMOOTH, 32'h0000_0A05, "SMOOTH after a core reset");

        // write one to clear
        apb_write(C_ADDR_STATUS, 32'hFFFF_FFE0);
        apb_check(C_ADDR_STATUS, 32'h13, "STATUS after writing ones to unused bits");
        apb_write(C_ADDR_STATUS, 32'h0);
        apb_check(C_ADDR_STATUS, 32'h13, "STATUS after writing 0");
        apb_write(C_ADDR_STATUS, 32'h01);
        apb_check(C_ADDR_STATUS, 32'h12, "STATUS after clearing bit 0");
        wait_ns(C_STATUS_SETTLE_NS);
        apb_check(C_ADDR_STATUS, 32'h12, "STATUS bit 0 stays clear without a new event");
        apb_write(C_ADDR_STATUS, 32'h12);
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after clearing bits 1 and 4");

        // parameter handshake, alone and behind another write
        for (int round = 0; round < 6; round++) begin
            for (int behind = 0; behind < 2; behind++) begin
                param_probe(behind, 1'b1, round * 3);
                param_probe(behind, 1'b0, round * 3 + 1);
            end
        end

        // STATUS staleness at shifting phases of the status transfers
        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        wait_ns(C_WRITE_SETTLE_NS);
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);
        first_probe = core_cycle + 10;
        for (int probe = 0; probe < C_STATUS_PROBES; probe++) begin
            // Gaps of 101 and 103 cycles, primes, put the events at every offset of the status
            // transfers and at many phases of apb_clk.
            while (core_cycle < first_probe - 1) core_wait(1);
            first_probe += probe % 2 == 0 ? 101 : 103;
            send_pixel({2'b00, 16'h5555});
            check_status_after($realtime - 1.0, C_STATUS_DROPPED, 32'h0, $sformatf("dropped beat %0d", probe));
            apb_write(C_ADDR_STATUS, C_STATUS_MASK);
        end

        // an APB reset returns every register to its reset value
        core_wait(1);
        send_pixel({2'b00, 16'h5555});
        check_status_after($realtime - 1.0, C_STATUS_DROPPED, 32'h0, "STATUS after a dropped beat");
        reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
        check_reset_values("after an APB reset");
        run_complete = 1'b1;
    endtask

    // TEST STEP: PARAMETER HANDSHAKE
    // A frame start taken one core edge before CTRL's enable reaches the core shadow must be dropped,
    // and one taken at the next edge accepted. Behind a SMOOTH write, the CTRL write waits for the
    // whole handshake of the first one.
    task automatic param_probe(input bit behind, input bit early, input int delay);
        string   what;
        realtime taken_edge;

        what = early ? "frame start one core edge before enable reaches the core"
                     : "frame start as enable reaches the core";
        if (behind) what = {what, ", behind a SMOOTH write"};
        core_wait(1 + delay);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        wait_ns(C_WRITE_SETTLE_NS);
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);

        if (behind) begin
            apb_write(C_ADDR_SMOOTH, 32'h0000_0A05);
            fork
                begin
                    repeat (C_PARAM_APB_EDGES) @(posedge apb_clk);
                    repeat (C_PARAM_CORE_EDGES) @(posedge core_clk);
                    repeat (C_PARAM_ACK_APB_EDGES) @(posedge apb_clk);
                    repeat (C_PARAM_DROP_CORE_EDGES) @(posedge core_clk);
                    repeat (C_PARAM_IDLE_APB_EDGES) @(posedge apb_clk);
                    offer_frame_start(C_PARAM_CORE_EDGES - early, taken_edge);
                end
                apb_write(C_ADDR_CTRL, 32'h1);
            join
        end else begin
            apb_write(C_ADDR_CTRL, 32'h1);
            repeat (C_PARAM_APB_EDGES) @(posedge apb_clk);
            offer_frame_start(C_PARAM_CORE_EDGES - early, taken_edge);
        end
        check_status_after(taken_edge, early ? C_STATUS_DROPPED : 32'h0, 32'h0, what);
    endtask

    // RESET HELPERS
    // Offers one pixel beat from the release of a core reset on. It must transfer at the edge after
    // IO_pix_ready rises.
    task automatic first_pixel_after_reset(input logic [17:0] beat, input string what);
        send_pixel(beat);
        if (core_cycle - core_cycle_at_release != C_PIXEL_READY_EDGES + 1) begin
            fail($sformatf("%s: first pixel beat taken at core edge %0d after the reset, expected %0d", what,
                           core_cycle - core_cycle_at_release, C_PIXEL_READY_EDGES + 1));
        end
    endtask

    // Plays the first rows of the nth frame of a case and the frame start that ends it early,
    // without the case's register writes.
    task automatic play_early_end(input int slot, input int frame, input int rows);
        int          first;
        int          stop;
        logic [19:0] record;

        first = -1;
        for (int count = 0; count < frame; count++) begin
            first = find_frame_start(slot, first + 1);
            if (first < 0) abort($sformatf("%s has no frame %0d", A_case_name[slot], frame));
        end
        stop = find_line_end(slot, first, rows);
        record = stop < A_stream_count[slot] ? stream_record(slot, stop) : 20'h0;
        if (record[19:17] != 3'b001) abort($sformatf("frame %0d of %s does not end after %0d rows", frame, A_case_name[slot], rows));
        play_records(slot, first, stop + 1, 1'b1);
    endtask

    // Plays image rows 0 to 8 of a case's first frame without its register writes.
    task automatic play_first_tile_row(input int slot);
        int first;
        int stop;
        first = find_frame_start(slot, 0);
        if (first < 0) abort({A_case_name[slot], " has no frame start"});
        stop = find_line_end(slot, first, C_FIRST_TILE_ROW_LINES);
        play_records(slot, first, stop, 1'b1);
    endtask

    // TEST: RESETS ALONE, TOGETHER AND IN MID-TRAFFIC
    // The workload case gives a frame with the reset parameters, the first frame of the params case
    // one with a written set.
    task automatic test_resets();
        logic [31:0] data;
        logic [15:0] written;
        int          taken_before;
        bit          played;

        load_case(0, "workload");
        load_case(1, "params");
        written = first_parameters(1);
        if (written == 16'h0) abort("params case writes no parameters before its first frame");
        start_design();
        check_reset_values("after both resets from the start state");

        // Core reset alone while pixels and depth beats flow. A write during the frame must not
        // change it, and the core must fetch the written set again after its reset.
        open_window(0, 0, A_expect_count[0], 1'b1);
        played = 1'b0;
        fork
            begin
                play_records(0, 0, A_stream_count[0], 1'b0);
                played = 1'b1;
            end
        join_none
        while (window_beats() < 4) core_wait(1);
        write_parameters(written);
        while (window_beats() < 12) core_wait(1);
        if (played) abort("workload stream ended before the mid-traffic core reset");
        apb_read(C_ADDR_TILE_MAX, data);
        if (data[15:0] == 0) fail("TILE_MAX is 0 after three tiles");
        core_wait(1);
        taken_before = window_beats();
        window_limit = taken_before;
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        apb_write(C_ADDR_CTRL, 32'h1, 1'b1);
        check_first_access(C_CTRL_READY_EDGES, "CTRL write in the first APB cycle after a core reset");
        apb_check(C_ADDR_CTRL, 32'h1, "enable written in the first APB cycle after a core reset");
        while (!played) core_wait(100);
        wait_ns(C_STATUS_SETTLE_NS);
        if (window_beats() != taken_before) fail("depth beats after a core reset with no new frame");
        apb_check(C_ADDR_STATUS, C_STATUS_DROPPED, "STATUS after a core reset in mid-frame");
        apb_check(C_ADDR_SMOOTH, smooth_value(written), "SMOOTH after a core reset");
        apb_check(C_ADDR_COST, cost_value(written), "COST after a core reset");
        apb_check(C_ADDR_TILE_MAX, 32'h0, "TILE_MAX after a core reset");
        apb_check(C_ADDR_TURN_MAX, 32'h0, "TURN_MAX after a core reset");
        apb_check(C_ADDR_FRAMES, 32'h0, "FRAMES after a core reset");
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);

        // Next frame uses the written set. Two APB resets alone while it runs must not change it,
        // one with a pixel beat and one with a depth beat waiting as the reset ends.
        open_window(1, 0, C_TILE_ROW_BEATS, 1'b1);
        taken_before = pixels_accepted;
        fork
            begin
                while (pixels_accepted < taken_before + 1500) core_wait(1);
                reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
                apb_check(C_ADDR_CTRL, 32'h0, "CTRL read in the first APB cycle after an APB reset", 1'b1);
                check_first_access(C_APB_READY_EDGES, "CTRL read in the first APB cycle after an APB reset");
                check_reset_values("after an APB reset in mid-frame", 1'b1, 1'b0);
                apb_write(C_ADDR_CTRL, 32'h1);

                while (window_beats() < 100) core_wait(1);
                depth_mode = 2;
                for (int cycle = 0; cycle < 2000 && depth_valid !== 1'b1; cycle++) core_wait(1);
                if (depth_valid !== 1'b1) fail("no depth beat waiting for the second APB reset");
                reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
                depth_ready = 1'b1;
                depth_mode = 0;
                apb_write(C_ADDR_CTRL, 32'h1, 1'b1);
                check_first_access(C_CTRL_READY_EDGES, "CTRL write in the first APB cycle after an APB reset");
                apb_check(C_ADDR_CTRL, 32'h1, "enable written in the first APB cycle after an APB reset");
            end
        join_none
        core_wait(1);
        play_first_tile_row(1);
        wait_for_beats(C_TILE_ROW_BEATS, "tile row with written parameters after a core reset");
        close_window(C_TILE_ROW_BEATS, "tile row with written parameters after a core reset");

        // An APB access held across the APB reset completes only after it, with the reset value.
        apb_write(C_ADDR_SMOOTH, 32'h0000_0A05);
        fork
            reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
            begin
                #(C_APB_PERIOD_NS);
                apb_check(C_ADDR_SMOOTH, C_SMOOTH_RESET, "SMOOTH read issued during an APB reset");
            end
        join

        // Both resets together in mid-frame, then a pixel beat in the first core cycle.
        core_wait(1);
        reset_pulse(1'b1, 1'b1, C_RESET_MIN_NS);
        fork
            begin
                apb_check(C_ADDR_ID, C_ID_VALUE, "ID read in the first APB cycle after both resets", 1'b1);
                check_first_access(C_APB_READY_EDGES, "ID read in the first APB cycle after both resets");
            end
            first_pixel_after_reset({2'b10, 16'h0}, "both resets");
        join
        check_reset_values("after both resets in mid-frame", 1'b0, 1'b1);
        apb_write(C_ADDR_CTRL, 32'h1);
        wait_ns(C_WRITE_SETTLE_NS);
        check_status(C_STATUS_DROPPED, 32'h0, "a frame start taken before enable after both resets");
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);

        // Frame 3 of early_rows ends after rows 0 to 7, and its copies complete tile rows 0 and 1.
        // The rest of that frame keeps coming and is compared until the run ends.
        load_case(0, "early_rows");
        open_window(0, 2 * C_FRAME_BEATS, C_FRAME_BEATS, 1'b1);
        play_early_end(0, 3, 8);
        wait_for_beats(2 * C_TILE_ROW_BEATS, "frame ended after 8 rows, after both resets");
        apb_check(C_ADDR_STATUS, C_STATUS_EARLY_END, "STATUS after a frame ended after 8 rows");
        run_complete = 1'b1;
    endtask

    // TEST: RESETS ACROSS A PARAMETER AND A STATUS TRANSFER
    // Each step writes the parameters and drops one beat, which starts a status transfer, then
    // asserts a reset at its minimum length a given number of core cycles later. Kind 0 is the
    // core reset alone, 1 the APB reset alone and 2 both.
    task automatic sweep_step(input int kind, input int offset, input int slot, input logic [15:0] fields);
        logic [31:0] smooth_expect;
        logic [31:0] cost_expect;
        realtime     enabled_at;
        string       what;

        what = $sformatf("%s reset %0d cycles into a transfer",
                         kind == 0 ? "core" : kind == 1 ? "APB" : "both", offset);

        core_wait(1);
        reset_pulse(1'b1, 1'b1, C_RESET_MIN_NS);
        core_wait(8);

        write_parameters(fields);
        send_pixel({2'b00, 16'h0F0F});
        core_wait(offset);
        reset_pulse(kind != 1, kind != 0, C_RESET_MIN_NS);
        apb_write(C_ADDR_CTRL, 32'h1, 1'b1);
        check_first_access(C_CTRL_READY_EDGES, {"CTRL write in the first APB cycle after the ", what});
        enabled_at = $realtime;

        // An event in flight at a one-sided reset may arrive or be lost. Nothing else may appear.
        smooth_expect = kind == 0 ? smooth_value(fields) : C_SMOOTH_RESET;
        cost_expect = kind == 0 ? cost_value(fields) : C_COST_RESET;
        apb_check(C_ADDR_SMOOTH, smooth_expect, what);
        apb_check(C_ADDR_COST, cost_expect, what);
        apb_check(C_ADDR_CTRL, 32'h1, what);
        check_status(32'h0, kind == 2 ? 32'h0 : C_STATUS_DROPPED, what);

        // the status handshake still works: a beat before the frame start is dropped
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);
        send_pixel({2'b00, 16'hF0F0});
        check_status_after($realtime - 1.0, C_STATUS_DROPPED, 32'h0, {what, ", then one dropped beat"});
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);

        if ($realtime < enabled_at + C_WRITE_SETTLE_NS) #(enabled_at + C_WRITE_SETTLE_NS - $realtime);
        open_window(slot, 0, sweep_beats, 1'b1);
        core_wait(1);
        play_first_tile_row(slot);
        wait_for_beats(sweep_beats, what);
        if (mismatches != 0) $display("BENCH FAIL %t depth beats wrong after the %s", $realtime, what);
        compare_on = 1'b0;
    endtask

    task automatic test_reset_sweep();
        logic [15:0] reset_fields;
        logic [15:0] written;

        load_case(0, "workload");
        load_case(1, "params");
        written = first_parameters(1);
        if (written == 16'h0) abort("params case writes no parameters before its first frame");
        start_design();

        // After a core reset alone the written set must reach the frame, so that step plays the
        // params case. A step with an APB reset writes the reset values, the only legal outcome.
        reset_fields = {C_SMOOTH_RESET[3:0], C_SMOOTH_RESET[11:8], C_COST_RESET[3:0], C_COST_RESET[11:8]};
        for (int offset = 0; offset < sweep_cycles; offset++) begin
            sweep_step(0, offset, 1, written);
            sweep_step(1, offset, 0, reset_fields);
            if (offset % 8 == 0) sweep_step(2, offset, 0, reset_fields);
        end
        run_complete = 1'b1;
    endtask

    // SETTINGS AND CLOCKS
    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.904;
        if (!$value$plusargs("pixel_gap=%d", pixel_gap)) pixel_gap = 0;
        if (!$value$plusargs("sweep_cycles=%d", sweep_cycles)) sweep_cycles = 64;
        if (!$value$plusargs("sweep_beats=%d", sweep_beats)) sweep_beats = 8;
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
            case (test_name)
                "apb":          watchdog_us = 2000.0;
                "workload":     watchdog_us = 5000.0;
                "params_tile_row", "errors_tile_row", "disable_tile_row": watchdog_us = 5000.0;
                "resets":       watchdog_us = 10000.0;
                "backpressure": watchdog_us = 20000.0;
                "reset_sweep":  watchdog_us = 30000.0;
                "early_rows":   watchdog_us = 20000.0;
                default:        watchdog_us = 80000.0;
            endcase
        end
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (random_state == 0) random_state = 32'h1;

        // An odd number of picoseconds keeps APB edges off the core clock's even grid.
        apb_phase_ns = (1001 + 2 * ((seed * 7919) % 18000)) / 1000.0;
        $display("RUN %s seed %0d: core clock %0.3f ns, APB clock %0.1f ns from %0.3f ns",
                 test_name, seed, period_ns, C_APB_PERIOD_NS, apb_phase_ns);

        fork
            forever #(period_ns / 2.0) core_clk = ~core_clk;
            begin
                #(apb_phase_ns);
                forever #(C_APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
            end
            begin
                #(watchdog_us * 1000.0);
                abort($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
            end
        join_none

        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "apb":          test_apb();
            "resets":       test_resets();
            "reset_sweep":  test_reset_sweep();
            "wrap", "messages", "messages_odd", "messages_flat", "params", "errors", "early_frame", "disable": test_case(test_name);
            "messages_odd_flat": test_cases('{"messages_odd", "messages_flat"});
            "early_rows":   test_early_rows();
            "params_tile_row":  test_case_tile_row("params", 1);
            "errors_tile_row":  test_case_tile_row("errors", 1);
            "disable_tile_row": test_case_tile_row("disable", 3);
            default:        abort({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
