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
    localparam logic [11:0] C_ADDR_IRQ_ENABLE = 12'h030;
    localparam logic [11:0] C_ADDR_IRQ_TEST  = 12'h034;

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
    localparam logic [31:0] C_STATUS_FRAME_DONE = 32'h20;

    // FRAME GEOMETRY
    localparam int C_WIDTH = 320;
    localparam int C_HEIGHT = 240;
    localparam int C_LINEBUF_ROWS = 18;
    localparam int C_FIRST_TILE_ROW_LINES = 9;      // image rows 0 to 8 complete tile row 0
    // Beats the input can hold once the line buffer is full: one word at its write port, three
    // pixels of the next word and the two entries of the skid buffer.
    localparam int C_INPUT_HELD_BEATS = 4 + 3 + 2;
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
    localparam int  C_CORE_RESET_READY_EDGES = 1;   // IO_apb_pready for other accesses after a core reset alone
    localparam int  C_PARAM_APB_EDGES = 2;          // a completed write to the request flop
    localparam int  C_PARAM_CORE_EDGES = 5;         // request to the core shadow
    localparam int  C_PARAM_ACK_APB_EDGES = 3;      // commit to the request falling
    localparam int  C_PARAM_DROP_CORE_EDGES = 3;    // request falling to the acknowledge falling
    localparam int  C_PARAM_IDLE_APB_EDGES = 3;     // acknowledge falling to the next request
    localparam int  C_STATUS_APB_EDGES = 14;        // a core event to the STATUS read that returns it
    localparam int  C_RESET_STATUS_EDGES = 16;      // a reset release to that read, second status transfer
    localparam int  C_STATUS_PROBES = 128;
    localparam int  C_FIGURE_COMMIT_EDGE = 7;       // first status transfer after a reset commits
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

    // EDGES OF ONE CLOCK FOR EVENTS ON THE OTHER
    int    status_transfer_edges;                   // core edges from one status request to the next
    int    reset_probe_edges;                       // beats dropped up to this core edge after a reset
    int    transfer_core_edges;                     // random start of a force collision's beat

    // CLOCKS AND RESETS
    logic   core_clk = 1'b0;
    logic   apb_clk = 1'b0;
    logic   core_rst_n = 1'b1;
    logic   apb_rst_n = 1'b1;
    logic   test_mode = 1'b0;                       // IO_scan_mode, with IO_scan_en held low
    longint core_cycle = 0;
    longint apb_cycle = 0;
    longint core_cycle_at_release = 0;
    longint apb_cycle_at_release = 0;
    realtime released_at = 0.0;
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
    wire         apb_irq;

    castlegar_bpe_top dut (
        .IO_core_clk          (core_clk),
        .IO_core_rst_n        (core_rst_n),
        .IO_apb_clk           (apb_clk),
        .IO_apb_rst_n         (apb_rst_n),
        .IO_scan_en           (1'b0),
        .IO_scan_mode         (test_mode),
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
        .IO_apb_irq           (apb_irq),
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

    int irq_checker_errors;

    castlegar_bpe_irq_checker irq_checker (
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_irq     (apb_irq),
        .error_count (irq_checker_errors)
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
        total = error_count + checker_errors + irq_checker_errors;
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

    // The sink takes a beat at the falling edge and the design at the next rising edge, so
    // IO_depth_ready may change only while the clock is high.
    always @(depth_ready) begin
        if (monitor_on && core_clk === 1'b0) fail("IO_depth_ready changed between a falling and a rising edge");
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
    // BUS SHARING
    // The tile-figure reads (poll_tile_figures) run beside the playback, which writes parameters
    // and CTRL. A transfer that finds the bus taken waits for a rising edge of IO_apb_clk at which
    // it is free, and the reads give way to any transfer that waits. Without a second process on
    // the bus this takes no time.
    bit apb_bus_taken = 1'b0;
    int apb_waiting = 0;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit start_now, output logic [31:0] read_data, output logic error);
        int waited;

        if (apb_bus_taken) begin
            apb_waiting++;
            while (apb_bus_taken) @(posedge apb_clk);
            apb_waiting--;
        end
        apb_bus_taken = 1'b1;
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
        apb_bus_taken = 1'b0;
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
        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, what);
        apb_check(C_ADDR_IRQ_TEST, 32'h0, what);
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

    // The same read for an event after the release of a reset. It ends at the later of APB edge
    // C_RESET_STATUS_EDGES after the release and edge C_STATUS_APB_EDGES after the event.
    task automatic check_status_after_reset(input realtime event_edge, input logic [31:0] required,
                                            input logic [31:0] allowed, input string what);
        realtime     first_edge;
        realtime     release_end;
        realtime     event_end;
        realtime     setup_end;
        logic [31:0] status;
        logic        error;

        first_edge = apb_phase_ns + C_APB_PERIOD_NS / 2.0;
        release_end = first_edge + C_APB_PERIOD_NS * ($floor((released_at - first_edge) / C_APB_PERIOD_NS) + C_RESET_STATUS_EDGES);
        event_end = first_edge + C_APB_PERIOD_NS * ($floor((event_edge - first_edge) / C_APB_PERIOD_NS) + C_STATUS_APB_EDGES);
        setup_end = release_end > event_end ? release_end : event_end;
        if ($realtime > setup_end - C_APB_PERIOD_NS + 1.0) abort({what, ": STATUS read started too late"});
        #(setup_end - C_APB_PERIOD_NS + 1.0 - $realtime);
        apb_transfer(1'b0, C_ADDR_STATUS, 32'h0, 1'b1, status, error);
        if (error !== 1'b0 || (status & required) !== required || (status & ~(required | allowed)) !== 0) begin
            fail($sformatf("%s: STATUS reads %02h at APB edge %0.0f after the release, %0.3f ns after the event, bits %02h must be set and only %02h may be",
                           what, status, (setup_end - release_end) / C_APB_PERIOD_NS + C_RESET_STATUS_EDGES,
                           setup_end - event_edge, required, required | allowed));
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
    // open go into the allowed set only. Both sets start again at record `cleared`, where the
    // bench clears STATUS.
    task automatic predict_status(input int slot, input int stop, output logic [31:0] required,
                                  output logic [31:0] allowed, input int cleared = 0);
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
            if (index == cleared) begin
                required = 0;
                allowed = 0;
            end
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
        released_at = $realtime;
    endtask

    // A figure read whose setup phase ends at the APB edge after the first commit that follows a
    // reset, which must return the core's figure (Castlegar-BPE interface, Crossing times).
    task automatic figure_after_commit(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        int          edges;

        // Counted 1 ns after an edge, where the counter has taken it. A process woken by the edge
        // itself may still read the old count.
        edges = C_FIGURE_COMMIT_EDGE - int'(apb_cycle - apb_cycle_at_release);
        if (edges < 0) abort({what, ": the read comes too late for the first commit"});
        if (edges > 0) begin
            repeat (edges) @(posedge apb_clk);
            #1;
        end
        apb_read(address, data, 1'b1);
        if (apb_cycle_at_done - apb_cycle_at_release != C_FIGURE_COMMIT_EDGE + 2) begin
            fail($sformatf("%s: read completed at APB edge %0d after the reset, expected %0d", what,
                           apb_cycle_at_done - apb_cycle_at_release, C_FIGURE_COMMIT_EDGE + 2));
        end
        if (data !== expected) begin
            fail($sformatf("%s: register %03h reads %08h with its setup phase ending at APB edge %0d, expected %08h",
                           what, address, data, C_FIGURE_COMMIT_EDGE + 1, expected));
        end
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

        // The simulator clears an RTL flop on the falling edge of its reset, where the netlist
        // clears it while the reset is low. From a random start a synchronized reset that starts
        // low never falls, and the flops behind a shut clock gate keep their start values. Such a
        // run (+random_start) applies both resets again once every synchronizer has released, the
        // partitions' two edges later. Every other run, netlists from random starts included,
        // keeps a single power-on reset.
        if ($test$plusargs("random_start")) begin
            fork
                repeat (4) @(posedge core_clk);
                repeat (2) @(posedge apb_clk);
            join
            #1;
            reset_pulse(1'b1, 1'b1, C_RESET_MIN_NS);
        end
        monitor_on = 1'b1;
        apb_check(C_ADDR_ID, C_ID_VALUE, "first APB read after power-on reset", 1'b1);
        check_first_access(C_APB_READY_EDGES, "first APB read after power-on reset");
        core_wait(4);
    endtask

    // CASE RUN
    // Plays the records before `stop` and checks the first `beats` expected beats, STATUS and FRAMES.
    // With poll_tiles set, TILE_LAST and TILE_MAX are read back to back while the case plays
    // (poll_tile_figures), and the reads stop before the checks that use the bus.
    task automatic run_case(input int slot, input int stop, input int beats, input bit poll_tiles = 1'b0);
        logic [31:0] required;
        logic [31:0] allowed;
        string name;

        name = A_case_name[slot];
        open_window(slot, 0, beats, 1'b1);
        if (poll_tiles) begin
            tile_poll_stop = 1'b0;
            tile_poll_done = 1'b0;
            tile_poll_name = name;
            fork
                poll_tile_figures();
            join_none
        end
        play_records(slot, 0, stop, 1'b0);
        wait_for_beats(beats, name);
        if (poll_tiles) begin
            tile_poll_stop = 1'b1;
            wait (tile_poll_done);
        end
        close_window(beats, name);

        wait_ns(C_STATUS_SETTLE_NS);
        predict_status(slot, stop, required, allowed);
        if (complete_frames(slot, beats) > 0) required |= C_STATUS_FRAME_DONE;
        $display("%s: STATUS bits %02h required, %02h allowed", name, required, allowed);
        check_status(required, allowed, name);
        irq_walk(name);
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

    // CORE PERIOD AS SIMULATED
    task automatic print_core_period();
        realtime first_edge;
        @(posedge core_clk);
        first_edge = $realtime;
        @(posedge core_clk);
        $display("FIGURE core_period_ps %0d", longint'(($realtime - first_edge) * 1000.0));
    endtask

    // TEST: WORKLOAD
    task automatic test_workload();
        logic [31:0] tile_max;
        logic [31:0] tile_last;
        logic [31:0] turn_max;
        longint interval;
        longint interval_max;
        longint interval_last;
        longint interval_min;
        int tiles;

        load_case(0, "workload");
        start_design();
        fork
            print_core_period();
        join_none
        run_case(0, A_stream_count[0], A_expect_count[0], 1'b1);

        // Tile starts within a tile row, seen at the port. The depth path has a fixed latency,
        // so the first beats of consecutive tiles are one tile period apart at full rate.
        tiles = A_expect_count[0] / 4;
        interval_max = 0;
        interval_last = 0;
        interval_min = 0;
        for (int tile = 1; tile < tiles; tile++) begin
            if (tile % 80 != 0) begin
                interval = A_received_cycle[window_start + 4 * tile] - A_received_cycle[window_start + 4 * tile - 4];
                if (interval > interval_max) interval_max = interval;
                if (interval < interval_min || interval_min == 0) interval_min = interval;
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
        check_turnaround(turn_max[7:0], interval_min, interval_max, "workload");
        check_tile_timing(tiles, tile_max[15:0], tile_last[15:0]);
        run_complete = 1'b1;
    endtask

    // EXACT TILE TIMING AT FULL INPUT RATE
    // Tile starts are C_TILE_PERIOD cycles apart within a tile row and C_TILE_ROW_TURN from the
    // last tile of a tile row to the first of the next (specification, Sequencer). The depth path
    // has a fixed latency, so the first beats of the tiles are as far apart at the port.
    localparam int C_TILE_PERIOD = 425;
    localparam int C_TILE_ROW_TURN = 422;

    // TILE FIGURES WHILE A FULL-RATE CASE PLAYS
    // At full rate every tile within a tile row starts C_TILE_PERIOD cycles after the one before.
    // The interval that ends at tile index 0 is not recorded (specification, Performance figures):
    // not at the first tile of a tile row (C_TILE_ROW_TURN after the last tile of the row above),
    // and not at the first tile after the reset, whose count runs from the release. TILE_MAX is
    // the largest recorded count since reset (interface, register map). So every read of either
    // register returns 0 or C_TILE_PERIOD, TILE_MAX never falls, and it is never below the
    // TILE_LAST read just before it. One pair of reads takes about 24 core cycles, and a status
    // transfer follows the last every 33 or fewer (interface, crossing times), so the 425 cycles
    // between the first and second tile of each tile row hold about a dozen reads.
    bit    tile_poll_stop = 1'b1;
    bit    tile_poll_done = 1'b1;
    string tile_poll_name;

    task automatic poll_tile_figures();
        logic [31:0] tile_last;
        logic [31:0] tile_max;
        logic [31:0] max_before;
        logic [31:0] last_before;
        bit          off_before;
        bit          off;
        int          reads;
        int          reads_zero;
        int          reads_period;
        int          wrong;

        max_before = 32'h0;
        last_before = 32'h0;
        off_before = 1'b0;
        reads = 0;
        reads_zero = 0;
        reads_period = 0;
        wrong = 0;
        while (!tile_poll_stop) begin
            if (apb_waiting != 0 || apb_bus_taken) begin
                @(posedge apb_clk);
                continue;
            end
            apb_read(C_ADDR_TILE_LAST, tile_last);
            apb_read(C_ADDR_TILE_MAX, tile_max);
            reads++;
            if (tile_max == 32'h0) reads_zero++;
            if (tile_max == C_TILE_PERIOD) reads_period++;
            off = (tile_last != 32'h0 && tile_last != C_TILE_PERIOD) || (tile_max != 32'h0 && tile_max != C_TILE_PERIOD)
                  || tile_max < max_before || tile_max < tile_last;
            // Every read that is off counts, and the first of each run of equal reads is printed.
            if (off) begin
                wrong++;
                if (!off_before || tile_last != last_before || tile_max != max_before) begin
                    fail($sformatf("%s: read %0d at core cycle %0d gives TILE_LAST %0d and TILE_MAX %0d after TILE_MAX %0d; at full rate each is 0 or %0d, TILE_MAX never falls and is not below TILE_LAST (specification, Performance figures)",
                                   tile_poll_name, reads, core_cycle, tile_last, tile_max, max_before, C_TILE_PERIOD));
                end
            end
            off_before = off;
            last_before = tile_last;
            max_before = tile_max;
        end
        $display("%s: %0d reads of TILE_LAST and TILE_MAX while the case played, TILE_MAX 0 in %0d and %0d in %0d, %0d off",
                 tile_poll_name, reads, reads_zero, C_TILE_PERIOD, reads_period, wrong);
        // The first reads come before the second tile of tile row 0 starts, and the last after it.
        if (reads_zero == 0 || reads_period == 0) begin
            fail($sformatf("%s: the reads did not see TILE_MAX both at 0 and at %0d", tile_poll_name, C_TILE_PERIOD));
        end
        tile_poll_done = 1'b1;
    endtask

    task automatic check_tile_timing(input int tiles, input int tile_max, input int tile_last);
        longint interval;
        longint expected;
        int     wrong;

        wrong = 0;
        for (int tile = 1; tile < tiles; tile++) begin
            interval = A_received_cycle[window_start + 4 * tile] - A_received_cycle[window_start + 4 * tile - 4];
            expected = tile % 80 == 0 ? C_TILE_ROW_TURN : C_TILE_PERIOD;
            if (tile % 80 == 0) $display("workload: tile row %0d starts %0d cycles after the last tile of the row above", tile / 80, interval);
            if (interval != expected) begin
                wrong++;
                fail($sformatf("workload: tile %0d of tile row %0d starts %0d cycles after the tile before at the depth port, expected %0d (specification, Sequencer)",
                               tile % 80, tile / 80, interval, expected));
            end
        end
        if (tile_max != C_TILE_PERIOD || tile_last != C_TILE_PERIOD) begin
            fail($sformatf("workload: TILE_MAX %0d and TILE_LAST %0d, expected the tile period %0d at full rate (specification, Sequencer)",
                           tile_max, tile_last, C_TILE_PERIOD));
        end
        $display("workload: %0d of %0d tile intervals off the specification's %0d and %0d cycles", wrong, tiles - 1, C_TILE_PERIOD, C_TILE_ROW_TURN);
    endtask

    // TURNAROUND AGAINST THE TILE PERIOD
    // A tile is 16 phases of 16k + T cycles, with k = 16 / C_LANES cycles a message, followed by the
    // decision, the clear and the hand-over. The column alone takes 14 of those cycles before it
    // accepts the next tile start (Partition behaviour, Port timing), and the 500-cycle tile at the
    // largest T, 13, leaves at most 36 for all of them. TURN_MAX must be the T for which the tile
    // periods seen at the depth port fit both bounds. The lane count is not visible at the ports,
    // so k may be 1 or 2.
    localparam int C_TILE_HANDOVER_MIN = 14;
    localparam int C_TILE_HANDOVER_MAX = 500 - 16 * (16 + 13);

    task automatic check_turnaround(input int turn, input longint period_min, input longint period_max,
                                    input string what);
        bit fits;

        fits = 1'b0;
        for (int k = 1; k <= 2; k++) begin
            longint phases;
            phases = 16 * (16 * k + turn);
            if (period_min >= phases + C_TILE_HANDOVER_MIN && period_max <= phases + C_TILE_HANDOVER_MAX) fits = 1'b1;
        end
        $display("%s: TURN_MAX %0d, tile periods at the depth port %0d to %0d", what, turn, period_min, period_max);
        if (!fits) begin
            fail($sformatf("%s: TURN_MAX %0d does not fit tile periods of %0d to %0d cycles, which need 16 x (16k + T) + %0d to %0d",
                           what, turn, period_min, period_max, C_TILE_HANDOVER_MIN, C_TILE_HANDOVER_MAX));
        end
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
    localparam int C_LAST_BEAT_WAIT = 20;
    localparam int C_FIFO_STALL_CYCLES = 2000;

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
        irq_enable_write(C_STATUS_FRAME_DONE, "early_rows frame 1");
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

        // The two last tiles wait in the depth FIFO with IO_depth_ready low while frame 2 has
        // begun, so each group keeps its own last-tile flag and the frame counts once.
        wait_for_beats(C_FRAME_BEATS - 8, "early_rows frame 1");
        depth_mode = 2;
        depth_ready = 1'b0;
        core_wait(C_FIFO_STALL_CYCLES);
        depth_mode = 0;

        // The last beat waits at the port with IO_depth_ready low, so its frame flag must hold.
        wait_for_beats(C_FRAME_BEATS - 1, "early_rows frame 1");
        depth_mode = 2;
        depth_ready = 1'b0;
        for (int cycle = 0; cycle < 2000 && depth_valid !== 1'b1; cycle++) core_wait(1);
        if (depth_valid !== 1'b1) fail("no last depth beat of early_rows frame 1 waiting");
        core_wait(C_LAST_BEAT_WAIT);
        depth_mode = 0;
        wait_for_beats(C_FRAME_BEATS, "early_rows frame 1");
        irq_frame_done_check("early_rows frame 1");
        close_window(C_FRAME_BEATS, "early_rows frame 1");
        wait_ns(C_STATUS_SETTLE_NS);
        predict_status(0, stop + 3, required, allowed);
        check_status(required | C_STATUS_FRAME_DONE, allowed, "early_rows frame 1");
        apb_check(C_ADDR_FRAMES, 32'h1, "FRAMES after the early frame");
        irq_after_frame(required);
        run_complete = 1'b1;
    endtask

    // TEST: BACKPRESSURE
    task automatic test_backpressure();
        bit          played;
        int          taken;
        longint      last_change;
        int          last_taken;
        longint      held_from;
        longint      held_cycles;
        logic [31:0] tile_last;
        logic [31:0] tile_max;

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
        if (taken < C_LINEBUF_ROWS * C_WIDTH || taken > C_LINEBUF_ROWS * C_WIDTH + C_INPUT_HELD_BEATS) begin
            fail($sformatf("input stalled after %0d beats, expected %0d (18 rows) with tile row 0 unfinished",
                           taken, C_LINEBUF_ROWS * C_WIDTH));
        end
        if (pix_valid !== 1'b1) fail("the stall check ran without a pixel waiting");

        held_from = core_cycle;
        core_wait(5000);
        if (frame_pixels != taken) fail("pixels taken while the line buffer was full");
        if (window_beats() != 0) fail("depth beats taken while IO_depth_ready was low");

        depth_mode = 1;
        held_cycles = core_cycle - held_from;
        pixel_gap = -1;
        wait_for_beats(A_expect_count[0], "backpressure");
        while (!played) core_wait(100);
        depth_mode = 0;
        close_window(A_expect_count[0], "backpressure");

        // TILE_MAX after a held depth stream. Image rows 0 to 8 complete tile row 0, so tiles 0
        // and 1 had started long before the input stalled, and each reserved a group of the depth
        // FIFO. Tile 2 may start only with at most four slots reserved or full (specification,
        // Depth output), so it started after IO_depth_ready rose, and its interval within the
        // tile row is longer than the held_cycles for which the ready stayed low after the stall.
        // TILE_MAX is the largest recorded interval since reset, so it can fall neither below
        // that nor below TILE_LAST, whatever the intervals of the random stalls that follow.
        apb_read(C_ADDR_TILE_LAST, tile_last);
        apb_read(C_ADDR_TILE_MAX, tile_max);
        $display("backpressure: TILE_LAST %0d, TILE_MAX %0d, IO_depth_ready held low %0d cycles after the stall",
                 tile_last, tile_max, held_cycles);
        if (tile_max[15:0] < held_cycles) begin
            fail($sformatf("backpressure: TILE_MAX %0d is below the %0d cycles for which tile 2 of tile row 0 waited for IO_depth_ready",
                           tile_max[15:0], held_cycles));
        end
        if (tile_max[15:0] < tile_last[15:0]) begin
            fail($sformatf("backpressure: TILE_MAX %0d is below TILE_LAST %0d", tile_max[15:0], tile_last[15:0]));
        end
        run_complete = 1'b1;
    endtask

    // TEST: APB REGISTERS
    task automatic test_apb();
        logic [31:0] data;
        logic        error;
        logic [31:0] smooth;
        logic [31:0] cost;
        logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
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
        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after unmapped writes");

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
        irq_enable_write(C_STATUS_DROPPED, "STATUS probes");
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
        irq_register_checks();
        irq_force_register_checks();
        irq_source_checks();
        irq_force_checks();
        irq_collisions();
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

    // Drops one beat at core edge `beat_edge` after the release of a reset, or at the first edge
    // after it that takes a beat, and reads STATUS at the bound. Kind 0 is the core reset alone, 1
    // the APB reset alone and 2 both.
    task automatic reset_event_probe(input int kind, input int beat_edge);
        string what;
        string reset_name;

        if (kind == 0) reset_name = "a core reset";
        else if (kind == 1) reset_name = "an APB reset";
        else reset_name = "both resets";
        what = $sformatf("beat dropped at core edge %0d after %s", beat_edge, reset_name);
        core_wait(1 + beat_edge % 3);
        reset_pulse(kind != 1, kind != 0, C_RESET_MIN_NS);
        while (core_cycle - core_cycle_at_release < beat_edge - 1) core_wait(1);
        send_pixel({2'b00, 16'h3C3C});
        check_status_after_reset($realtime - 1.0, C_STATUS_DROPPED, 32'h0, what);
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);
    endtask

    // A write of 1 to CTRL whose access phase meets the assertion of a core reset, `offset_ns`
    // after the edge that ends its setup phase. IO_apb_pready must be 0 from the assertion on, the
    // write completes at APB edge C_CTRL_READY_EDGES + 1 after the release, and the enable shows in
    // CTRL and in the next frame start. A core reset at the end clears the enable and the frame, so
    // that every offset starts from the same state.
    localparam int C_CTRL_RESET_STEPS = 10;
    localparam int A_CTRL_RESET_OFFSET_PS [C_CTRL_RESET_STEPS] = '{
        1500, 5500, 9500, 13500, 16000, 19500, 20500, 26500, 32500, 39000
    };
    localparam int A_CTRL_RESET_LENGTH_NS [C_CTRL_RESET_STEPS] = '{
        120, 157, 140, 145, 160, 123, 146, 127, 151, 132
    };

    task automatic ctrl_write_at_core_reset(input real offset_ns, input real length_ns);
        string   what;
        realtime setup_end;
        realtime asserted_at;
        int      edges;
        bit      in_reset;
        longint  offered_cycle;
        realtime taken_edge;

        what = $sformatf("CTRL write at core reset: reset %0.1f ns into the access phase, %0.0f ns long",
                         offset_ns, length_ns);
        wait_ns(C_WRITE_SETTLE_NS);
        apb_check(C_ADDR_CTRL, 32'h0, {what, ", enable before the write"});

        // setup phase
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = C_ADDR_CTRL;
        apb_pwdata = 32'h1;
        @(posedge apb_clk);
        setup_end = $realtime;
        asserted_at = setup_end + offset_ns;
        #1;
        apb_penable = 1'b1;

        // The access is driven here rather than by apb_transfer, which samples IO_apb_pready at the
        // falling edge and would miss a response taken back later in the cycle. IO_apb_pready is
        // sampled 0.1 ns after the reset falls and 0.1 ns before every rising edge.
        fork
            begin
                #(asserted_at - $realtime);
                reset_pulse(1'b1, 1'b0, length_ns);
            end
            begin
                #(asserted_at + 0.1 - $realtime);
                if (apb_pready !== 1'b0) begin
                    fail($sformatf("%s: IO_apb_pready %b as IO_core_rst_n falls", what, apb_pready));
                end
                edges = 1;
                forever begin
                    #(setup_end + edges * C_APB_PERIOD_NS - 0.1 - $realtime);
                    if (apb_pready === 1'b1) break;
                    if (edges > C_APB_WAIT_LIMIT) abort({what, ": the write never completes"});
                    edges++;
                end
                in_reset = (core_rst_n !== 1'b1);
                @(posedge apb_clk);
                #1;
                apb_cycle_at_done = apb_cycle;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                apb_pwrite = 1'b0;
            end
        join
        if (in_reset) begin
            fail($sformatf("%s: write completed at APB edge %0d after the setup phase, inside the reset",
                           what, edges));
        end else begin
            check_first_access(C_CTRL_READY_EDGES, what);
        end
        apb_check(C_ADDR_CTRL, 32'h1, {what, ", enable read back"});

        // next frame start
        wait_ns(C_WRITE_SETTLE_NS);
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);
        core_wait(1);
        offered_cycle = core_cycle;
        offer_frame_start(0, taken_edge);
        if (core_cycle - offered_cycle != 1) begin
            fail($sformatf("%s: frame start transferred %0d core edges after it was offered, expected 1",
                           what, core_cycle - offered_cycle));
        end
        check_status_after(taken_edge, 32'h0, 32'h0, {what, ", frame start after the write"});

        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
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
        logic [31:0] turn_settled;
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
        irq_enable_write(6'h3F, "before a core reset in mid-frame");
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
        apb_check(C_ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after a core reset in mid-frame");
        irq_level_check(1'b1, "after a core reset in mid-frame with STATUS bit 4 set");

        // Force alone through a core reset
        irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b1, 1'b1, "force set before a core reset");
        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b1, "enables cleared before a core reset with force set");
        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        apb_check(C_ADDR_IRQ_TEST, 32'h1, "IRQ_TEST read in the first APB cycle after a core reset", 1'b1);
        check_first_access(C_CORE_RESET_READY_EDGES, "IRQ_TEST read in the first APB cycle after a core reset");
        irq_level_check(1'b1, "after a core reset with force set");
        irq_write_check(C_ADDR_IRQ_TEST, 32'h0, 1'b1, 1'b0, "force cleared after a core reset");
        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h3F, 1'b0, 1'b1, "enables restored after a core reset");
        apb_write(C_ADDR_CTRL, 32'h1);
        wait_ns(C_WRITE_SETTLE_NS);

        // Next frame uses the written set. Two APB resets alone while it runs must not change it,
        // one with a pixel beat and one with a depth beat waiting as the reset ends.
        open_window(1, 0, C_TILE_ROW_BEATS, 1'b1);
        taken_before = pixels_accepted;
        fork
            begin
                while (pixels_accepted < taken_before + 1500) core_wait(1);
                irq_level_check(1'b1, "before an APB reset in mid-frame");
                reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
                apb_check(C_ADDR_CTRL, 32'h0, "CTRL read in the first APB cycle after an APB reset", 1'b1);
                check_first_access(C_APB_READY_EDGES, "CTRL read in the first APB cycle after an APB reset");
                check_reset_values("after an APB reset in mid-frame", 1'b1, 1'b0);

                // Force alone through an APB reset
                irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set in mid-frame");
                reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
                apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST read in the first APB cycle after an APB reset", 1'b1);
                check_first_access(C_APB_READY_EDGES, "IRQ_TEST read in the first APB cycle after an APB reset");
                irq_level_check(1'b0, "after an APB reset with force set");
                apb_write(C_ADDR_CTRL, 32'h1);

                while (window_beats() < 100) core_wait(1);
                apb_read(C_ADDR_TURN_MAX, turn_settled);
                if (turn_settled == 0) fail("TURN_MAX is 0 after 100 depth beats");
                depth_mode = 2;
                for (int cycle = 0; cycle < 2000 && depth_valid !== 1'b1; cycle++) core_wait(1);
                if (depth_valid !== 1'b1) fail("no depth beat waiting for the second APB reset");
                reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
                depth_mode = 0;
                apb_write(C_ADDR_CTRL, 32'h1, 1'b1);
                check_first_access(C_CTRL_READY_EDGES, "CTRL write in the first APB cycle after an APB reset");
                figure_after_commit(C_ADDR_TURN_MAX, turn_settled, "TURN_MAX after an APB reset in mid-frame");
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
        irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set before an APB reset");
        fork
            reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
            begin
                #(C_APB_PERIOD_NS);
                apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST read issued during an APB reset");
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

        // Events of the first status transfers after each reset, and a few that follow them
        for (int beat_edge = C_PIXEL_READY_EDGES + 1; beat_edge <= reset_probe_edges; beat_edge++) begin
            reset_event_probe(0, beat_edge);
        end
        for (int beat_edge = 1; beat_edge <= reset_probe_edges; beat_edge += 4) begin
            reset_event_probe(1, beat_edge);
            reset_event_probe(2, beat_edge + C_PIXEL_READY_EDGES);
        end

        // CTRL write as the core reset falls, over its access phase
        for (int step = 0; step < C_CTRL_RESET_STEPS; step++) begin
            ctrl_write_at_core_reset(A_CTRL_RESET_OFFSET_PS[step] / 1000.0, A_CTRL_RESET_LENGTH_NS[step]);
        end
        test_mode_resets();
        apb_write(C_ADDR_CTRL, 32'h1);
        wait_ns(C_WRITE_SETTLE_NS);

        // Frame 3 of early_rows ends after rows 0 to 7, and its copies complete tile rows 0 and 1.
        // The rest of that frame keeps coming and is compared until the run ends.
        load_case(0, "early_rows");
        open_window(0, 2 * C_FRAME_BEATS, C_FRAME_BEATS, 1'b1);
        play_early_end(0, 3, 8);
        wait_for_beats(2 * C_TILE_ROW_BEATS, "frame ended after 8 rows, after both resets");
        apb_check(C_ADDR_STATUS, C_STATUS_EARLY_END, "STATUS after a frame ended after 8 rows");
        run_complete = 1'b1;
    endtask

    // TEST STEP: RESETS IN TEST MODE
    // IO_scan_mode bypasses every reset synchronizer to its port, so each port opens two edges
    // sooner after a reset than in functional mode. A core reset must still clear every column: one
    // in mid-tile is followed by tiles that must match the model. Slot 0 holds the workload case.
    localparam int C_BYPASS_EDGES = 2;
    localparam int C_TEST_MODE_BEATS = 16;

    task automatic test_mode_resets();
        bit played;
        int taken_before;

        core_wait(1);
        test_mode = 1'b1;

        // core reset alone
        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        fork
            begin
                apb_write(C_ADDR_CTRL, 32'h1, 1'b1);
                check_first_access(C_CTRL_READY_EDGES - C_BYPASS_EDGES, "CTRL write in the first APB cycle after a core reset in test mode");
            end
            begin
                send_pixel({2'b00, 16'hC3C3});
                if (core_cycle - core_cycle_at_release != C_PIXEL_READY_EDGES - C_BYPASS_EDGES + 1) begin
                    fail($sformatf("first pixel beat taken at core edge %0d after a core reset in test mode, expected %0d",
                                   core_cycle - core_cycle_at_release, C_PIXEL_READY_EDGES - C_BYPASS_EDGES + 1));
                end
            end
        join

        // APB reset alone, with written values to clear
        apb_write(C_ADDR_SMOOTH, 32'h0000_0A05);
        apb_write(C_ADDR_COST, 32'h0000_0C03);
        irq_enable_write(6'h3F, "before an APB reset in test mode");
        reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
        apb_check(C_ADDR_SMOOTH, C_SMOOTH_RESET, "SMOOTH read in the first APB cycle after an APB reset in test mode", 1'b1);
        check_first_access(C_APB_READY_EDGES - C_BYPASS_EDGES, "SMOOTH read in the first APB cycle after an APB reset in test mode");
        check_reset_values("after an APB reset in test mode", 1'b1, 1'b0);

        // core reset alone in mid-tile
        apb_write(C_ADDR_CTRL, 32'h1);
        wait_ns(C_WRITE_SETTLE_NS);
        open_window(0, 0, A_expect_count[0], 1'b1);
        played = 1'b0;
        fork
            begin
                play_first_tile_row(0);
                played = 1'b1;
            end
        join_none
        while (window_beats() < 8) core_wait(1);
        core_wait(200);
        while (!played) core_wait(1);
        taken_before = window_beats();
        window_limit = taken_before;
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        wait_ns(C_WRITE_SETTLE_NS);
        if (window_beats() != taken_before) fail("depth beats after a core reset in mid-tile in test mode");
        apb_check(C_ADDR_TURN_MAX, 32'h0, "TURN_MAX after a core reset in mid-tile in test mode");
        apb_check(C_ADDR_TILE_MAX, 32'h0, "TILE_MAX after a core reset in mid-tile in test mode");

        apb_write(C_ADDR_CTRL, 32'h1);
        wait_ns(C_WRITE_SETTLE_NS);
        open_window(0, 0, C_TEST_MODE_BEATS, 1'b1);
        core_wait(1);
        play_first_tile_row(0);
        wait_for_beats(C_TEST_MODE_BEATS, "tile row after a core reset in mid-tile in test mode");
        compare_on = 1'b0;

        // functional mode again, where the synchronizers count their edges
        core_wait(1);
        test_mode = 1'b0;
        core_wait(1);
        reset_pulse(1'b1, 1'b1, C_RESET_MIN_NS);
        fork
            begin
                apb_check(C_ADDR_ID, C_ID_VALUE, "ID read in the first APB cycle after both resets, out of test mode", 1'b1);
                check_first_access(C_APB_READY_EDGES, "ID read in the first APB cycle after both resets, out of test mode");
            end
            first_pixel_after_reset({2'b00, 16'hC3C3}, "both resets, out of test mode");
        join
        wait_ns(C_STATUS_SETTLE_NS);
        check_status(C_STATUS_DROPPED, 32'h0, "a beat taken before enable after both resets, out of test mode");
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);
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

        // The parameters are written last, so that the transfer that carries them is under way
        // as the beat is dropped at either clock ratio.
        irq_enable_write(C_STATUS_DROPPED, what);
        apb_write(C_ADDR_IRQ_TEST, 32'h1);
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
        apb_check(C_ADDR_IRQ_ENABLE, kind == 0 ? C_STATUS_DROPPED : 32'h0, what);
        apb_check(C_ADDR_IRQ_TEST, kind == 0 ? 32'h1 : 32'h0, what);
        check_status(32'h0, kind == 2 ? 32'h0 : C_STATUS_DROPPED, what);

        // the status handshake still works: a beat before the frame start is dropped
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);
        send_pixel({2'b00, 16'hF0F0});
        check_status_after($realtime - 1.0, C_STATUS_DROPPED, 32'h0, {what, ", then one dropped beat"});
        apb_write(C_ADDR_STATUS, C_STATUS_MASK);

        if ($realtime < enabled_at + C_WRITE_SETTLE_NS) #(enabled_at + C_WRITE_SETTLE_NS - $realtime);
        open_window(slot, 0, sweep_beats, 1'b1);

        // The first tile starts `offset` core cycles later in each step, which sweeps it over
        // more than one status period while TURN_MAX is read back to back.
        core_wait(1 + offset);
        fork
            begin
                play_first_tile_row(slot);
                wait_for_beats(sweep_beats, what);
            end
            watch_turnaround(what);
        join
        if (mismatches != 0) $display("BENCH FAIL %t depth beats wrong after the %s", $realtime, what);
        compare_on = 1'b0;
    endtask

    // TURNAROUND IN THE FIRST PHASE
    // The wrap link counts T - 1, since the wrap file is written as the message leaves column 3,
    // and reports one cycle before the links between columns report T. A status transfer that
    // samples that cycle makes TURN_MAX read T - 1 until the next one (specification,
    // Performance figures). Reads go from the start of a step's tile row until its beats are in.
    int turn_final = 0;                             // T of the first step
    int turn_low_steps = 0;                         // steps with a read of T - 1
    int turn_steps = 0;

    task automatic watch_turnaround(input string what);
        logic [31:0] value;
        int          reads [$];
        int          last;
        bit          low_seen;

        while (window_beats() < sweep_beats) begin
            apb_read(C_ADDR_TURN_MAX, value);
            reads.push_back(int'(value));
        end
        last = reads.size() > 0 ? reads[reads.size() - 1] : 0;
        if (last == 0) begin
            fail($sformatf("%s: TURN_MAX still 0 once %0d depth beats are in", what, sweep_beats));
            return;
        end
        if (turn_final == 0) turn_final = last;
        if (last != turn_final) fail($sformatf("%s: TURN_MAX ends at %0d, the first step at %0d", what, last, turn_final));
        low_seen = 1'b0;
        foreach (reads[index]) begin
            if (reads[index] != 0 && reads[index] != last - 1 && reads[index] != last) begin
                fail($sformatf("%s: TURN_MAX reads %0d before it settles at %0d", what, reads[index], last));
            end
            if (index > 0 && reads[index] < reads[index - 1]) begin
                fail($sformatf("%s: TURN_MAX falls from %0d to %0d", what, reads[index - 1], reads[index]));
            end
            if (reads[index] == last - 1) low_seen = 1'b1;
        end
        turn_steps++;
        if (low_seen) turn_low_steps++;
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
        $display("reset_sweep: TURN_MAX read %0d before %0d in %0d of %0d steps", turn_final - 1, turn_final,
                 turn_low_steps, turn_steps);
        if (sweep_cycles < status_transfer_edges) fail("the tile starts cover less than one status period");
        if (turn_low_steps == 0) fail($sformatf("TURN_MAX never read %0d before %0d over tile starts swept across %0d core cycles",
                                                turn_final - 1, turn_final, sweep_cycles));
        run_complete = 1'b1;
    endtask

    // INTERRUPT
    // The falling edge of apb_clk after APB edge k sees the level that edge k gave, so the edges
    // below are counted like apb_cycle.
    localparam int C_FRAME_IRQ_EDGES = 14;          // last depth beat to IO_apb_irq with bit 5 enabled
    localparam int C_FRAME_IRQ_FIRST = 6;           // earliest such edge, after a request that follows the beat
    localparam int C_COLLISION_TRIALS = 40;
    localparam int C_FORCE_COLLISION_TRIALS = 64;

    logic [5:0] irq_enable_value = 6'h0;            // IRQ_ENABLE as last written
    logic       irq_level = 1'b0;
    int         irq_rises = 0;
    int         irq_falls = 0;
    longint     irq_rise_edge = -1;
    longint     irq_fall_edge = -1;

    always @(negedge apb_clk) begin
        if (apb_irq === 1'b1 && irq_level !== 1'b1) begin
            irq_rises++;
            irq_rise_edge = apb_cycle;
        end
        if (apb_irq !== 1'b1 && irq_level === 1'b1) begin
            irq_falls++;
            irq_fall_edge = apb_cycle;
        end
        irq_level = apb_irq;
    end

    always @(negedge apb_rst_n) irq_enable_value = 6'h0;

    // LAST BEAT OF EACH FRAME
    int      frame_beats_seen = 0;
    int      frames_done = 0;
    realtime frame_done_time = 0.0;                 // the accepting edge A
    longint  frame_done_apb_edge = 0;               // APB edges before A
    bit      frame_done_next = 1'b0;

    always @(negedge core_clk) begin
        frame_done_next = 1'b0;
        if (core_rst_n !== 1'b1) begin
            frame_beats_seen = 0;
        end else if (depth_valid === 1'b1 && depth_ready === 1'b1) begin
            frame_beats_seen = depth_frame_start === 1'b1 ? 1 : frame_beats_seen + 1;
            frame_done_next = (frame_beats_seen == C_FRAME_BEATS);
        end
    end

    always @(posedge core_clk) begin
        if (frame_done_next) begin
            frames_done++;
            frame_done_time = $realtime;
            frame_done_apb_edge = apb_cycle;
        end
    end

    // INTERRUPT HELPERS
    // Both checks leave 1 ns after the falling edge, so that a reset that follows is not
    // asserted at the edge where the port checkers sample.
    task automatic irq_level_check(input logic expected, input string what);
        @(negedge apb_clk);
        if (apb_irq !== expected) fail($sformatf("%s: IO_apb_irq %b, expected %b", what, apb_irq, expected));
        #1;
    endtask

    task automatic irq_enable_write(input logic [5:0] value, input string what);
        apb_write(C_ADDR_IRQ_ENABLE, {26'h0, value});
        irq_enable_value = value;
    endtask

    // Writes a register. IO_apb_irq must keep its level at the edge that completes the write and
    // take the new one at the next edge.
    task automatic irq_write_check(input logic [11:0] address, input logic [31:0] data, input logic held,
                                   input logic changed, input string what);
        longint done;
        apb_write(address, data);
        done = apb_cycle_at_done;
        if (address == C_ADDR_IRQ_ENABLE) irq_enable_value = data[5:0];
        @(negedge apb_clk);
        if (apb_irq !== held) begin
            fail($sformatf("%s: IO_apb_irq %b at the edge that completes the write, expected %b", what, apb_irq, held));
        end
        @(negedge apb_clk);
        if (apb_irq !== changed) begin
            fail($sformatf("%s: IO_apb_irq %b at the edge after the write, expected %b", what, apb_irq, changed));
        end
        #1;
    endtask

    // Each STATUS bit alone through its enable and each one masked, then the enables restored.
    task automatic irq_walk(input string what);
        logic [31:0] status;
        logic [5:0]  saved;
        logic [5:0]  mask;
        logic        level;

        saved = irq_enable_value;
        apb_read(C_ADDR_STATUS, status);
        level = |(status[5:0] & saved);
        for (int index = 0; index < 6; index++) begin
            mask = 6'(1) << index;
            irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, mask}, level, status[index],
                            $sformatf("%s, STATUS %02h, IRQ_ENABLE %02h", what, status, mask));
            level = status[index];
            irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, ~mask}, level, |(status[5:0] & ~mask),
                            $sformatf("%s, STATUS %02h, IRQ_ENABLE %02h", what, status, ~mask));
            level = |(status[5:0] & ~mask);
        end
        irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, saved}, level, |(status[5:0] & saved), {what, ", enables restored"});
    endtask

    // Starts from a core reset, which keeps STATUS and IRQ_ENABLE, and makes one event of a STATUS
    // bit. Returns the core edge of the beat that makes it.
    task automatic irq_event(input int index, output realtime event_edge);
        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        if (index != 4) apb_write(C_ADDR_CTRL, 32'h1);
        wait_ns(C_WRITE_SETTLE_NS);
        case (index)
            0: begin
                send_pixel({2'b10, 16'h1111});
                repeat (3) send_pixel({2'b00, 16'h2222});
                send_pixel({2'b01, 16'h3333});
            end
            1: begin
                send_pixel({2'b10, 16'h1111});
                repeat (C_WIDTH) send_pixel({2'b00, 16'h4444});
            end
            2: begin
                send_pixel({2'b10, 16'h1111});
                repeat (C_WIDTH - 1) send_pixel({2'b00, 16'h4444});
                send_pixel({2'b10, 16'h5555});
            end
            default: send_pixel({2'b00, 16'h6666});
        endcase
        event_edge = $realtime - 1.0;
    endtask

    // TEST STEP: INTERRUPT REGISTERS
    task automatic irq_register_checks();
        logic [31:0] value;

        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
        apb_write(C_ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
        apb_check(C_ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after writing FFFFFFFF");
        apb_write(C_ADDR_IRQ_ENABLE, 32'hFFFF_FFC0);
        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing FFFFFFC0");
        for (int round = 0; round < 4; round++) begin
            value = {16'(random_below(65536)), 16'(random_below(65536))};
            apb_write(C_ADDR_IRQ_ENABLE, value);
            apb_check(C_ADDR_IRQ_ENABLE, value & 32'h3F, "IRQ_ENABLE read back");
            apb_check(12'h033, value & 32'h3F, "IRQ_ENABLE at 033");
        end
        irq_enable_write(6'h0, "IRQ_ENABLE cleared");
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS bit 5 without a frame");
    endtask

    // TEST STEP: INTERRUPT TEST REGISTER
    // Bit 0 alone is held, and neither IRQ_TEST nor the other registers write into each other.
    task automatic irq_force_register_checks();
        logic [31:0] value;

        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST reset value");
        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFE, 1'b0, 1'b0, "IRQ_TEST written FFFFFFFE");
        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writing FFFFFFFE");
        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0002, 1'b0, 1'b0, "IRQ_TEST written 00000002");
        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writing 00000002");
        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFF, 1'b0, 1'b1, "IRQ_TEST written FFFFFFFF");
        apb_check(C_ADDR_IRQ_TEST, 32'h1, "IRQ_TEST after writing FFFFFFFF");
        apb_check(12'h037, 32'h1, "IRQ_TEST at 037");
        for (int index = 0; index < C_REGISTERS; index++) begin
            apb_check(A_REG_ADDRESS[index], A_REG_RESET[index], "register after IRQ_TEST was written FFFFFFFF");
        end
        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after IRQ_TEST was written FFFFFFFF");
        irq_write_check(12'h035, 32'h0000_0001, 1'b1, 1'b1, "IRQ_TEST written 1 at 035");
        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0000, 1'b1, 1'b0, "IRQ_TEST written 0");
        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writing 0");
        for (int round = 0; round < 4; round++) begin
            value = {16'(random_below(65536)), 16'(random_below(65536))};
            value[0] = ~round[0];
            apb_write(C_ADDR_IRQ_TEST, value);
            apb_check(C_ADDR_IRQ_TEST, value & 32'h1, "IRQ_TEST read back");
        end

        // writes of ones elsewhere leave force clear
        apb_write(C_ADDR_IRQ_ENABLE, 32'hFFFF_FFC0);
        apb_write(C_ADDR_STATUS, 32'hFFFF_FFFF);
        apb_write(C_ADDR_SMOOTH, 32'hFFFF_FFFF);
        apb_write(C_ADDR_COST, 32'hFFFF_FFFF);
        apb_write(C_ADDR_FRAMES, 32'hFFFF_FFFF);
        apb_check(C_ADDR_IRQ_TEST, 32'h0, "IRQ_TEST after writes of ones to other registers");
    endtask

    // TEST STEP: FORCE AGAINST STATUS AND IRQ_ENABLE
    // Force is set and cleared with STATUS bit 4 clear and set, under enables that leave it off,
    // cover other bits only, and cover it. The port must take force OR the enabled STATUS bits one
    // edge after each write.
    task automatic irq_force_step(input logic [5:0] status, input logic [5:0] enable, input string what);
        logic level;
        logic set;

        level = |(status & irq_enable_value);
        set = |(status & enable);
        what = $sformatf("%s, STATUS %02h, IRQ_ENABLE %02h", what, status, enable);
        irq_write_check(C_ADDR_IRQ_ENABLE, {26'h0, enable}, level, set, {what, ", enables written"});
        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0001, set, 1'b1, {what, ", force set"});
        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFF, 1'b1, 1'b1, {what, ", force set again"});
        apb_check(C_ADDR_IRQ_TEST, 32'h1, what);
        irq_write_check(C_ADDR_IRQ_TEST, 32'hFFFF_FFFE, 1'b1, set, {what, ", force cleared"});
        irq_write_check(C_ADDR_IRQ_TEST, 32'h0000_0000, set, set, {what, ", force cleared again"});
        apb_check(C_ADDR_IRQ_TEST, 32'h0, what);
    endtask

    task automatic irq_force_checks();
        logic [5:0] enables [5] = '{6'h00, 6'h3F, 6'h2F, 6'h10, 6'h00};
        realtime    event_edge;

        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        wait_ns(C_WRITE_SETTLE_NS);
        apb_write(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE);
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS before the force checks");
        foreach (enables[index]) irq_force_step(6'h00, enables[index], "force with STATUS clear");

        send_pixel({2'b00, 16'h6666});
        event_edge = $realtime - 1.0;
        check_status_after(event_edge, C_STATUS_DROPPED, 32'h0, "STATUS bit 4 for the force checks");
        foreach (enables[index]) irq_force_step(C_STATUS_DROPPED, enables[index], "force with STATUS bit 4 set");

        // with force set, STATUS and IRQ_ENABLE writes keep the port high
        irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set with STATUS bit 4 and no enable");
        irq_write_check(C_ADDR_IRQ_ENABLE, C_STATUS_DROPPED, 1'b1, 1'b1, "bit 4 enabled with force set");
        irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b1, "bit 4 cleared with force set");
        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b1, "enables cleared with force set");
        irq_write_check(C_ADDR_IRQ_TEST, 32'h0, 1'b1, 1'b0, "force cleared with STATUS and enables clear");
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after the force checks");
    endtask

    // TEST STEP: EACH STATUS SOURCE ON THE INTERRUPT
    // Bit 3 needs 240 lines and bit 5 a whole frame, so they are checked in the frame runs.
    task automatic irq_source_step(input int index);
        logic [31:0] mask;
        string       what;
        int          rises;
        realtime     event_edge;

        mask = 32'(1) << index;
        what = $sformatf("STATUS bit %0d", index);

        // event with its enable clear
        irq_enable_write(~mask[5:0], what);
        rises = irq_rises;
        irq_event(index, event_edge);
        if (index == 4) check_status_after(event_edge, mask, 32'h0, {what, " with its enable clear"});
        else begin
            wait_ns(C_STATUS_SETTLE_NS);
            check_status(mask, 32'h0, {what, " with its enable clear"});
        end
        if (irq_rises != rises || apb_irq !== 1'b0) fail({what, ": IO_apb_irq rose with the bit's enable clear"});

        // enable set while the bit is 1, then a write of 1
        irq_write_check(C_ADDR_IRQ_ENABLE, mask, 1'b0, 1'b1, {what, ": enable set while the bit is 1"});
        irq_write_check(C_ADDR_STATUS, mask, 1'b1, 1'b0, {what, ": write of 1 to the bit"});

        // event with its enable set, then the enable cleared
        rises = irq_rises;
        irq_event(index, event_edge);
        if (index == 4) check_status_after(event_edge, mask, 32'h0, {what, " with its enable set"});
        else begin
            wait_ns(C_STATUS_SETTLE_NS);
            check_status(mask, 32'h0, {what, " with its enable set"});
        end
        if (irq_rises != rises + 1 || apb_irq !== 1'b1) fail({what, ": IO_apb_irq did not rise once with the bit's enable set"});
        irq_write_check(C_ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b0, {what, ": enable cleared while the bit is 1"});
        apb_write(C_ADDR_STATUS, mask);
    endtask

    task automatic irq_source_checks();
        int sources [4] = '{0, 1, 2, 4};
        foreach (sources[index]) irq_source_step(sources[index]);
    endtask

    // TEST STEP: COLLISIONS AT ONE APB EDGE
    // A dropped beat sets STATUS bit 4 at the edge C of a status transfer, and a write to STATUS,
    // IRQ_ENABLE or IRQ_TEST completes at an edge W swept over the edges after the beat. Where
    // IO_apb_irq rises, it gives C as the edge before.
    task automatic irq_collision_step(input int kind, input int delay, output int order);
        int          rises;
        int          falls;
        longint      write_edge;
        longint      transfer_edge;
        realtime     event_edge;
        logic [31:0] status;
        string       what;
        string       names [5] = '{"write of 1 to STATUS bit 4", "IRQ_ENABLE set", "IRQ_ENABLE cleared",
                                   "force cleared with bit 4 enabled", "force set with bit 4 enabled"};

        // The beat of a force collision starts at a random core edge within about one status
        // transfer, because that outcome does not show which edge the transfer took.
        if (kind == 3) irq_write_check(C_ADDR_IRQ_TEST, 32'h1, 1'b0, 1'b1, "force set before a collision");
        if (kind >= 3) core_wait(random_below(transfer_core_edges));
        rises = irq_rises;
        falls = irq_falls;
        send_pixel({2'b00, 16'h7777});
        event_edge = $realtime - 1.0;
        repeat (delay) @(posedge apb_clk);
        case (kind)
            0: apb_write(C_ADDR_STATUS, C_STATUS_DROPPED);
            1: irq_enable_write(C_STATUS_DROPPED, "collision");
            2: irq_enable_write(6'h0, "collision");
            3: apb_write(C_ADDR_IRQ_TEST, 32'h0);
            default: apb_write(C_ADDR_IRQ_TEST, 32'h1);
        endcase
        write_edge = apb_cycle_at_done;
        while ($realtime < event_edge + (C_STATUS_APB_EDGES + 2) * C_APB_PERIOD_NS) @(posedge apb_clk);
        core_wait(1);
        transfer_edge = irq_rise_edge - 1;
        what = $sformatf("%s at APB edge %0d, transfer at %0d", names[kind], write_edge,
                         irq_rises == rises ? -1 : transfer_edge);
        order = -1;
        case (kind)
            // the bit stays set unless the write comes after the transfer
            0: begin
                if (irq_rises != rises + 1) begin
                    fail($sformatf("%s: IO_apb_irq rose %0d times, expected once", what, irq_rises - rises));
                end else if (write_edge <= transfer_edge) begin
                    order = write_edge == transfer_edge ? 1 : 0;
                    if (apb_irq !== 1'b1) fail({what, ": IO_apb_irq fell, the event was lost"});
                    check_status(C_STATUS_DROPPED, 32'h0, what);
                end else begin
                    order = 2;
                    if (apb_irq !== 1'b0 || irq_fall_edge != write_edge + 1) begin
                        fail($sformatf("%s: IO_apb_irq %b, fell at %0d, expected a fall at %0d", what, apb_irq,
                                       irq_fall_edge, write_edge + 1));
                    end
                    check_status(32'h0, 32'h0, what);
                end
            end
            // the write first, then the event
            1: begin
                if (irq_rises != rises + 1 || apb_irq !== 1'b1) begin
                    fail($sformatf("%s: IO_apb_irq rose %0d times and is %b, expected once and 1", what, irq_rises - rises, apb_irq));
                end else if (irq_rise_edge == write_edge + 1) begin
                    order = 1;
                end else if (irq_rise_edge > write_edge + 1) begin
                    order = 0;
                end else begin
                    fail({what, ": IO_apb_irq rose before the enable was written"});
                end
                check_status(C_STATUS_DROPPED, 32'h0, what);
                irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b0, {what, ", then a write of 1"});
                irq_enable_write(6'h0, what);
            end
            2: begin
                if (irq_rises == rises) begin
                    order = 1;
                end else if (irq_rises == rises + 1 && transfer_edge < write_edge && irq_fall_edge == write_edge + 1) begin
                    order = 0;
                end else begin
                    fail($sformatf("%s: IO_apb_irq rose %0d times and fell at %0d, expected no rise or a fall at %0d",
                                   what, irq_rises - rises, irq_fall_edge, write_edge + 1));
                end
                if (apb_irq !== 1'b0) fail({what, ": IO_apb_irq high after the enable was cleared"});
                check_status(C_STATUS_DROPPED, 32'h0, what);
                irq_write_check(C_ADDR_IRQ_ENABLE, C_STATUS_DROPPED, 1'b0, 1'b1, {what, ", then the enable set"});
            end
            // the port stays high if the bit was set at or before W, else it is low from W + 1 to C
            3: begin
                if (irq_falls == falls && irq_rises == rises) begin
                    order = 1;
                end else if (irq_falls == falls + 1 && irq_fall_edge == write_edge + 1
                             && irq_rises == rises + 1 && irq_rise_edge > irq_fall_edge) begin
                    order = 0;
                end else begin
                    fail($sformatf("%s: IO_apb_irq fell %0d times, last at %0d, and rose %0d times, last at %0d, expected no fall, or one fall at %0d and one rise after it",
                                   what, irq_falls - falls, irq_fall_edge, irq_rises - rises, irq_rise_edge, write_edge + 1));
                end
                if (apb_irq !== 1'b1) fail({what, ": IO_apb_irq low with bit 4 set and enabled"});
                check_status(C_STATUS_DROPPED, 32'h0, what);
                irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b0, {what, ", then a write of 1"});
            end
            // the port rises at the earlier of W + 1 and C + 1, once
            default: begin
                if (irq_rises != rises + 1 || irq_falls != falls || apb_irq !== 1'b1) begin
                    fail($sformatf("%s: IO_apb_irq rose %0d times, fell %0d times and is %b, expected one rise and 1",
                                   what, irq_rises - rises, irq_falls - falls, apb_irq));
                end else if (irq_rise_edge == write_edge + 1) begin
                    order = 0;
                end else if (irq_rise_edge < write_edge + 1) begin
                    order = 1;
                end else begin
                    fail($sformatf("%s: IO_apb_irq rose at %0d, after force was set", what, irq_rise_edge));
                end
                check_status(C_STATUS_DROPPED, 32'h0, what);
                irq_write_check(C_ADDR_IRQ_TEST, 32'h0, 1'b1, 1'b1, {what, ", then force cleared"});
                irq_write_check(C_ADDR_STATUS, C_STATUS_DROPPED, 1'b1, 1'b0, {what, ", then a write of 1"});
            end
        endcase
        apb_write(C_ADDR_STATUS, C_STATUS_DROPPED);
    endtask

    task automatic irq_collisions();
        int order;
        int count [5][3];

        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        apb_write(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE);
        foreach (count[kind, order]) count[kind][order] = 0;
        for (int kind = 0; kind < 5; kind++) begin
            irq_enable_write(kind == 1 ? 6'h0 : C_STATUS_DROPPED, "collisions");
            for (int trial = 0; trial < (kind >= 3 ? C_FORCE_COLLISION_TRIALS : C_COLLISION_TRIALS); trial++) begin
                irq_collision_step(kind, kind >= 3 ? trial % 12 : trial % 10, order);
                if (order >= 0) count[kind][order]++;
            end
        end
        $display("collisions, write before / at or after / after the transfer: STATUS %0d %0d %0d, enable set %0d %0d, enable cleared %0d %0d",
                 count[0][0], count[0][1], count[0][2], count[1][0], count[1][1], count[2][0], count[2][1]);
        if (count[0][0] == 0 || count[0][1] == 0 || count[0][2] == 0) begin
            fail("a write of 1 to STATUS was not seen before, at and after the transfer that sets the bit");
        end
        if (count[1][0] == 0 || count[1][1] == 0 || count[2][0] == 0 || count[2][1] == 0) begin
            fail("a write to IRQ_ENABLE was not seen on both sides of the transfer that sets the bit");
        end
        $display("collisions, force cleared before / at or after the transfer %0d %0d, force set at or before / after it %0d %0d",
                 count[3][0], count[3][1], count[4][0], count[4][1]);
        if (count[3][0] == 0 || count[3][1] == 0 || count[4][0] == 0 || count[4][1] == 0) begin
            fail("a write to IRQ_TEST was not seen on both sides of the transfer that sets the bit");
        end
        irq_enable_write(6'h0, "after the collisions");
    endtask

    // TEST STEP: BIT 5 AT THE END OF A WHOLE FRAME
    // Called as the last beat of the frame transfers, with only bit 5 enabled.
    task automatic irq_frame_done_check(input string what);
        longint edges;

        if (frames_done != 1) fail($sformatf("%s: %0d frames seen at the depth port, expected 1", what, frames_done));
        check_status_after(frame_done_time, C_STATUS_FRAME_DONE, C_STATUS_MASK, what);
        edges = irq_rise_edge - frame_done_apb_edge;
        $display("%s: last depth beat to IO_apb_irq %0d APB edges", what, edges);
        if (irq_rises != 1 || edges < C_FRAME_IRQ_FIRST || edges > C_FRAME_IRQ_EDGES) begin
            fail($sformatf("%s: IO_apb_irq rose %0d times, last at APB edge %0d after the last depth beat, expected once at edge %0d to %0d",
                           what, irq_rises, edges, C_FRAME_IRQ_FIRST, C_FRAME_IRQ_EDGES));
        end
    endtask

    // After the frame: bit 5 cleared by a write of 1, then an APB reset alone with the interrupt high
    // and a core reset alone, both while the next frame has begun and FRAMES is 1 in the core.
    task automatic irq_after_frame(input logic [31:0] others);
        int rises;

        irq_walk("after a whole frame");
        irq_write_check(C_ADDR_STATUS, C_STATUS_FRAME_DONE, 1'b1, 1'b0, "write of 1 to STATUS bit 5");
        apb_check(C_ADDR_STATUS, others, "STATUS after a write of 1 to bit 5");
        irq_write_check(C_ADDR_IRQ_ENABLE, others | C_STATUS_FRAME_DONE, 1'b0, |others[5:0], "enable of the bits left in STATUS");

        reset_pulse(1'b0, 1'b1, C_RESET_MIN_NS);
        apb_check(C_ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE read in the first APB cycle after an APB reset", 1'b1);
        check_first_access(C_APB_READY_EDGES, "IRQ_ENABLE read in the first APB cycle after an APB reset");
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after an APB reset");
        figure_after_commit(C_ADDR_FRAMES, 32'h1, "FRAMES after an APB reset");
        irq_enable_write(6'h3F, "after an APB reset");
        rises = irq_rises;
        wait_ns(C_STATUS_SETTLE_NS);
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after the release of an APB reset with FRAMES 1 in the core");
        apb_check(C_ADDR_FRAMES, 32'h1, "FRAMES after an APB reset");

        core_wait(1);
        reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
        wait_ns(C_STATUS_SETTLE_NS);
        apb_check(C_ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after a core reset");
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS after a core reset with FRAMES 1 in the core");
        apb_check(C_ADDR_FRAMES, 32'h0, "FRAMES after a core reset");
        if (irq_rises != rises) fail("IO_apb_irq rose after an APB reset or a core reset with no new event");
    endtask

    // TEST: BIT 5 ONCE PER FRAME
    // The two whole frames of early_frame follow each other. Bit 5 is cleared after each one and
    // must rise again only with the last beat of the next.
    task automatic test_frames_irq();
        int          first;
        int          frames;
        int          cleared;
        longint      edges;
        logic [31:0] required;
        logic [31:0] allowed;

        load_case(0, "early_frame");
        first = find_frame_start(0, 0);
        for (int index = first; index < A_stream_count[0]; index++) begin
            logic [19:0] record;
            record = stream_record(0, index);
            if (record[19:18] == 2'd1 || record[19:18] == 2'd2) abort("early_frame writes a register after its first frame start");
        end
        frames = complete_frames(0, A_expect_count[0]);
        if (frames < 2) abort("early_frame holds fewer than two whole frames");
        start_design();
        irq_enable_write(C_STATUS_FRAME_DONE, "frames");
        open_window(0, 0, A_expect_count[0], 1'b1);
        play_records(0, 0, first, 1'b0);
        fork
            play_records(0, first, A_stream_count[0], 1'b1);
        join_none

        cleared = 0;
        while (cleared < frames) begin
            while (irq_rises == cleared) core_wait(16);
            edges = irq_rise_edge - frame_done_apb_edge;
            $display("frame %0d: last depth beat to IO_apb_irq %0d APB edges", cleared + 1, edges);
            if (frames_done != cleared + 1 || edges < C_FRAME_IRQ_FIRST || edges > C_FRAME_IRQ_EDGES) begin
                fail($sformatf("IO_apb_irq rise %0d with %0d frames complete, at APB edge %0d after the last beat of the last one",
                               cleared + 1, frames_done, edges));
            end
            check_status(C_STATUS_FRAME_DONE, C_STATUS_MASK, $sformatf("STATUS after frame %0d", cleared + 1));
            irq_write_check(C_ADDR_STATUS, C_STATUS_FRAME_DONE, 1'b1, 1'b0, $sformatf("bit 5 cleared after frame %0d", cleared + 1));
            cleared++;
        end

        wait_for_beats(A_expect_count[0], "early_frame");
        close_window(A_expect_count[0], "early_frame");
        wait_ns(C_STATUS_SETTLE_NS);
        predict_status(0, A_stream_count[0], required, allowed);
        check_status(required, allowed, "early_frame after bit 5 was cleared");
        apb_check(C_ADDR_FRAMES, frames, "FRAMES after early_frame");
        if (irq_rises != frames) fail($sformatf("IO_apb_irq rose %0d times for %0d frames", irq_rises, frames));
        run_complete = 1'b1;
    endtask

    // TEST: A CORE RESET AFTER THE LAST BEAT OF A FRAME
    // Frame 1 of early_rows is played again after each core reset, which is asserted at the first
    // core edge after a time from the edge that takes the last beat, plus 1 ns. Inside the loss
    // window the frame may set bit 5 or be lost, never set it twice. Outside it the bit must be
    // set. The times are in nanoseconds, so the default 18 resets fall inside the window at
    // either core period (the last at 476 ns and one core period more).
    localparam real C_LOSS_WINDOW_NS = 520.0;

    task automatic test_frame_loss();
        int      stop;
        real     first_offset_ns;
        real     offset_step_ns;
        int      offsets;
        int      seen [2];
        int      frames;

        if (!$value$plusargs("loss_first_ns=%f", first_offset_ns)) first_offset_ns = 0.0;
        if (!$value$plusargs("loss_step_ns=%f", offset_step_ns)) offset_step_ns = 28.0;
        if (!$value$plusargs("loss_offsets=%d", offsets)) offsets = 18;
        load_case(0, "early_rows");
        stop = find_line_end(0, find_frame_start(0, 0), 1);
        start_design();
        seen = '{0, 0};

        for (int step = 0; step < offsets; step++) begin
            real         target_ns;
            int          rises;
            bit          reported;
            real         offset_ns;
            logic [31:0] status;
            string       what;

            target_ns = first_offset_ns + step * offset_step_ns;
            irq_enable_write(C_STATUS_FRAME_DONE, "frame loss");
            rises = irq_rises;
            frames = frames_done;
            received_count = 0;
            open_window(0, 0, C_FRAME_BEATS, 1'b1);
            play_records(0, 0, stop + 3, 1'b0);
            wait_for_beats(C_FRAME_BEATS, "early_rows frame 1");
            if (frames_done != frames + 1) abort("early_rows frame 1 did not complete after a core reset");
            while ($realtime < frame_done_time + target_ns) core_wait(1);
            offset_ns = $realtime - frame_done_time;
            reset_pulse(1'b1, 1'b0, C_RESET_MIN_NS);
            compare_on = 1'b0;
            wait_ns(C_STATUS_SETTLE_NS);

            apb_read(C_ADDR_STATUS, status);
            reported = status[5];
            what = $sformatf("core reset %0.3f ns after the last beat", offset_ns);
            if (reported) $display("%s: bit 5 set", what);
            else $display("%s: bit 5 lost", what);
            seen[reported]++;
            if (irq_rises != rises + reported) fail($sformatf("%s: IO_apb_irq rose %0d times", what, irq_rises - rises));
            if (!reported && offset_ns >= C_LOSS_WINDOW_NS) fail({what, ": frame lost outside the loss window"});
            irq_write_check(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE, reported, 1'b0, {what, ", STATUS cleared"});
            wait_ns(C_STATUS_SETTLE_NS);
            check_status(32'h0, 32'h0, {what, ", a second time"});
            if (irq_rises != rises + reported) fail({what, ": IO_apb_irq rose again"});
        end
        $display("frame loss: %0d frames lost, %0d set bit 5", seen[0], seen[1]);
        if (seen[0] == 0 || seen[1] == 0) fail("the offsets did not give both a lost and a reported frame");
        run_complete = 1'b1;
    endtask

    // TEST: LINES PAST 240 AFTER STATUS IS CLEARED
    // Frame 1 of errors runs ten lines past line 239. STATUS is cleared before the line start of
    // line 240, so the bits that the lines past the frame set stand alone: bit 3, and bit 0 for
    // the short row 239 that the line start completes, never bit 1. Frame 1 and frame 2 are
    // compared whole, and frame 2 starts in another line-buffer slot than frame 1.
    task automatic test_lines_past();
        int          first;
        int          cleared;
        int          next_frame;
        logic [31:0] required;
        logic [31:0] allowed;

        load_case(0, "errors");
        first = find_frame_start(0, 0);
        cleared = find_line_end(0, first, C_HEIGHT);
        next_frame = find_frame_start(0, first + 1);
        if (first < 0 || next_frame < 0 || cleared >= next_frame) abort("errors has no lines past 240 in frame 1 before frame 2");
        start_design();
        open_window(0, 0, A_expect_count[0], 1'b1);
        play_records(0, 0, cleared, 1'b0);
        wait_ns(C_STATUS_SETTLE_NS);
        apb_write(C_ADDR_STATUS, C_STATUS_MASK | C_STATUS_FRAME_DONE);
        apb_check(C_ADDR_STATUS, 32'h0, "STATUS cleared before line 240 of errors frame 1");

        play_records(0, cleared, next_frame, 1'b0);
        wait_ns(C_STATUS_SETTLE_NS);
        predict_status(0, next_frame, required, allowed, cleared);
        $display("lines past 240: STATUS bits %02h required, %02h allowed", required, allowed);
        check_status(required, allowed | C_STATUS_FRAME_DONE, "lines 240 to 249 of errors frame 1");

        play_records(0, next_frame, A_stream_count[0], 1'b0);
        wait_for_beats(A_expect_count[0], "errors");
        close_window(A_expect_count[0], "errors");
        wait_ns(C_STATUS_SETTLE_NS);
        predict_status(0, A_stream_count[0], required, allowed, cleared);
        check_status(required | C_STATUS_FRAME_DONE, allowed, "errors after STATUS was cleared before line 240");
        apb_check(C_ADDR_FRAMES, complete_frames(0, A_expect_count[0]), "errors frames completed");
        run_complete = 1'b1;
    endtask

    // SETTINGS AND CLOCKS
    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.904;

        // A status transfer takes eight APB periods and two core edges, rounded up, and the second
        // status request after a reset rises by ten APB periods and three core edges. The crossing
        // model gives the same counts at 3.36 and 3.84 core cycles per APB cycle. A reset sweep
        // covers the beat's pending edges, one whole transfer that it may wait for and the one that
        // carries it, and four edges more.
        status_transfer_edges = int'($ceil(8.0 * C_APB_PERIOD_NS / period_ns)) + 2;
        reset_probe_edges = int'($ceil(10.0 * C_APB_PERIOD_NS / period_ns)) + 3 + 7;
        transfer_core_edges = status_transfer_edges + 7;
        if (!$value$plusargs("pixel_gap=%d", pixel_gap)) pixel_gap = 0;
        if (!$value$plusargs("sweep_cycles=%d", sweep_cycles)) sweep_cycles = 2 + 2 * status_transfer_edges + 4;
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
                "frame_loss":   watchdog_us = 600000.0;
                default:        watchdog_us = 80000.0;
            endcase
        end
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (random_state == 0) random_state = 32'h1;

        // An odd number of picoseconds keeps APB edges off the core clock's even grid.
        apb_phase_ns = (1001 + 2 * ((seed * 7919) % 18000)) / 1000.0;
        $display("RUN %s seed %0d: core clock %0.3f ns, APB clock %0.1f ns from %0.3f ns",
                 test_name, seed, period_ns, C_APB_PERIOD_NS, apb_phase_ns);
        $display("RUN %s: status transfer %0d core edges, reset probes to core edge %0d, reset sweep over %0d core cycles",
                 test_name, status_transfer_edges, reset_probe_edges, sweep_cycles);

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
            "wrap", "messages_odd", "messages_flat", "messages_steep", "params", "errors", "early_frame", "disable": test_case(test_name);
            "messages":     test_cases('{"messages", "messages_steep"});
            "messages_odd_flat": test_cases('{"messages_odd", "messages_flat"});
            "early_rows":   test_early_rows();
            "frames_irq":   test_frames_irq();
            "frame_loss":   test_frame_loss();
            "lines_past":   test_lines_past();
            "params_tile_row":  test_case_tile_row("params", 1);
            "errors_tile_row":  test_case_tile_row("errors", 1);
            "disable_tile_row": test_case_tile_row("disable", 3);
            default:        abort({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
