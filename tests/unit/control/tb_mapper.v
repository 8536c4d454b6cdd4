// Mapper testbench: constellation table, back-pressure and the aborted layer
`timescale 1ns / 1ps

module tb_mapper;

    reg clk = 1'b0;
    always #1.017 clk = ~clk;

    reg         rst_n = 1'b0;
    reg         core_view_n = 1'b0;
    reg         fifo_rvalid = 1'b0;
    wire        fifo_rready;
    reg  [28:0] fifo_rdata = 29'd0;
    wire [63:0] ifft_tdata;
    wire [7:0]  ifft_tuser;
    wire        ifft_tlast;
    wire        ifft_tvalid;
    reg         ifft_tready = 1'b0;
    wire        layer_aborted;

    ultx_mapper dut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .core_reset_view_n (core_view_n),
        .fifo_rvalid (fifo_rvalid), .fifo_rready (fifo_rready), .fifo_rdata (fifo_rdata),
        .ifft_tdata (ifft_tdata), .ifft_tuser (ifft_tuser), .ifft_tlast (ifft_tlast),
        .ifft_tvalid (ifft_tvalid), .ifft_tready (ifft_tready), .layer_aborted (layer_aborted)
    );

    reg [31:0] table_words [0:1023];
    integer    errors = 0;
    integer    seed = 1;
    integer    mode = 0;
    integer    beats = 0;
    integer    aborts = 0;
    integer    dropped_checks = 0;

    function [63:0] mapped;
        input [28:0] entry;
        reg   [31:0] lower;
        reg   [31:0] upper;
        begin
            lower = entry[16] ? 32'd0 : table_words[{entry[19:18], entry[7:0]}];
            upper = entry[17] ? 32'd0 : table_words[{entry[19:18], entry[15:8]}];
            mapped = {upper, lower};
        end
    endfunction

    function integer pick;
        input integer limit;
        integer value;
        begin
            value = $random(seed);
            if (value < 0) begin
                value = -value;
            end
            pick = value % (limit + 1);
        end
    endfunction

    // entries waiting in the FIFO, and the beats they must give
    reg  [28:0] source [0:8191];
    integer     source_count = 0;
    integer     source_next = 0;
    integer     expect_next = 0;
    integer     ready_percent = 100;
    integer     valid_percent = 100;
    reg         toggle_ready = 1'b0;
    reg         consumed = 1'b0;

    always @(negedge clk) begin
        if (!core_view_n) begin
            fifo_rvalid <= 1'b0;
            consumed = 1'b0;
        end else if (!fifo_rvalid | consumed) begin
            consumed = 1'b0;
            if ((source_next < source_count) & (pick(99) < valid_percent)) begin
                fifo_rvalid <= 1'b1;
                fifo_rdata <= source[source_next];
            end else begin
                fifo_rvalid <= 1'b0;
            end
        end
        ifft_tready <= toggle_ready ? ~ifft_tready : (pick(99) < ready_percent);
    end

    always @(posedge clk) begin
        if (fifo_rvalid & fifo_rready) begin
            consumed = 1'b1;
            if (core_view_n) begin
                source_next = source_next + 1;
            end
        end
    end

    // output checks
    reg         held_valid = 1'b0;
    reg  [63:0] held_data;
    reg  [7:0]  held_user;
    reg         held_last;
    reg         sent_open = 1'b0;
    reg  [5:0]  last_user = 6'd0;
    reg         abort_due = 1'b0;
    reg         before_abort = 1'b0;
    reg         need_first = 1'b0;
    reg         open_after;
    integer     flag_check = 0;
    reg         abort_visible = 1'b0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 10) begin
                $display("FAIL at %0t: %0s", $time, message);
            end
        end
    endtask

    task check_entry;
        begin
            if (expect_next >= source_count) begin
                fail("beat without an entry");
            end else if ((ifft_tdata != mapped(source[expect_next])) | (ifft_tuser != source[expect_next][28:21])
                         | (ifft_tlast != source[expect_next][20])) begin
                fail("beat does not match its entry");
                $display("  entry %0d %h: got %h user %h last %b, expected %h", expect_next,
                         source[expect_next], ifft_tdata, ifft_tuser, ifft_tlast, mapped(source[expect_next]));
            end
            expect_next = expect_next + 1;
        end
    endtask

    always @(posedge clk) begin
        if (held_valid & rst_n) begin
            if (!ifft_tvalid | (ifft_tdata != held_data) | (ifft_tuser != held_user) | (ifft_tlast != held_last)) begin
                fail("beat changed before it was taken");
            end
        end
        held_valid <= ifft_tvalid & ~ifft_tready & rst_n;
        held_data <= ifft_tdata;
        held_user <= ifft_tuser;
        held_last <= ifft_tlast;

        // A beat loaded before the core reset is sent as it is, then the open
        // layer is closed by the abort beat, and only a new slot follows.
        if (ifft_tvalid & ifft_tready & rst_n) begin
            beats = beats + 1;
            if (abort_due & ~before_abort) begin
                if ((ifft_tdata != 64'd0) | ~ifft_tlast | (ifft_tuser != {2'b01, last_user})) begin
                    fail("abort beat wrong");
                    $display("  data %h last %b user %h expected user %h", ifft_tdata, ifft_tlast, ifft_tuser,
                             {2'b01, last_user});
                end
                aborts = aborts + 1;
                abort_due = 1'b0;
            end else if (before_abort) begin
                // this beat may itself start the slot that followed an earlier reset
                before_abort = 1'b0;
                if (ifft_tuser[7]) begin
                    while ((expect_next < source_count) & (~source[expect_next][28]
                           | (mapped(source[expect_next]) != ifft_tdata)
                           | (source[expect_next][28:21] != ifft_tuser))) begin
                        expect_next = expect_next + 1;
                    end
                end
                check_entry;
            end else begin
                if (need_first) begin
                    if (!ifft_tuser[7]) begin
                        fail("beat of a dropped slot after a core reset");
                    end
                    // Entries up to a slot start may have been dropped, slot
                    // starts included, so the beat is matched to the next one.
                    while ((expect_next < source_count) & (~source[expect_next][28]
                           | (mapped(source[expect_next]) != ifft_tdata)
                           | (source[expect_next][28:21] != ifft_tuser))) begin
                        expect_next = expect_next + 1;
                        dropped_checks = dropped_checks + 1;
                    end
                    need_first = 1'b0;
                end
                check_entry;
            end
            sent_open = ~ifft_tlast;
            last_user = ifft_tuser[5:0];
        end

        // the flag follows an abort beat unless another reset clears it
        if (ifft_tvalid & ifft_tuser[6] & ~abort_visible & rst_n) begin
            flag_check = 3;
        end
        abort_visible = ifft_tvalid & ifft_tuser[6];
        if (flag_check > 0) begin
            flag_check = flag_check - 1;
            if ((flag_check == 0) & ~layer_aborted) begin
                fail("abort flag not set");
            end
        end

        // first edge at which the mapper sees the core reset
        if (!core_view_n & dut.core_view_seen & rst_n) begin
            flag_check = 0;
            need_first = 1'b1;
            if (!abort_due) begin
                open_after = (ifft_tvalid & ~ifft_tready) ? ~ifft_tlast : sent_open;
                abort_due = open_after;
                before_abort = ifft_tvalid & ~ifft_tready;
            end
        end
    end

    // stimulus
    task add_entry;
        input [28:0] entry;
        begin
            source[source_count] = entry;
            source_count = source_count + 1;
        end
    endtask

    task add_layer;
        input [3:0] symbol;
        input       layer;
        input       first;
        input integer length;
        integer beat;
        reg [1:0] qm;
        reg [7:0] lower;
        reg [7:0] upper;
        begin
            qm = pick(3);
            for (beat = 0; beat < length; beat = beat + 1) begin
                lower = pick(255);
                upper = pick(255);
                add_entry({first & (beat == 0) & ~layer, 1'b0, symbol[0], layer, symbol, beat == length - 1, qm,
                           pick(9) == 0, pick(9) == 0, upper, lower});
            end
        end
    endtask

    task drain;
        integer guard;
        begin
            guard = 0;
            while (((expect_next < source_count) | ifft_tvalid) & (guard < 200000)) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (guard >= 200000) begin
                fail("stream stalled");
            end
        end
    endtask

    // drop the entries still in the FIFO, as its reset would
    task core_reset;
        input integer length;
        begin
            core_view_n = 1'b0;
            repeat (length) @(negedge clk);
            source_count = source_next;
            core_view_n = 1'b1;
        end
    endtask

    reg [8*200-1:0] table_file;
    integer index;
    integer round;
    integer start_beats;
    realtime start_time;
    integer symbol;

    initial begin
        if (!$value$plusargs("table=%s", table_file)) begin
            table_file = "mapper_expected.hex";
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("mode=%d", mode)) begin
        end
        $readmemh(table_file, table_words);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        core_view_n = 1'b1;
        repeat (3) @(negedge clk);
        if (ifft_tvalid | layer_aborted | ~fifo_rready) begin
            fail("outputs not at their reset values");
        end

        if (mode == 0) begin
            // every Q_m and bit pattern in both halves of a beat
            for (index = 0; index < 1024; index = index + 1) begin
                add_entry({8'h80 * (index == 0), index == 1023, index[9:8], 2'b00, index[7:0] ^ 8'h5a, index[7:0]});
            end
            add_entry({8'h00, 1'b1, 2'd3, 2'b01, 8'hff, 8'h00});
            add_entry({8'h00, 1'b1, 2'd1, 2'b10, 8'h00, 8'hff});
            drain;
            if (beats != 1026) begin
                fail("beat count");
            end
        end

        if (mode == 1) begin
            for (round = 0; round < 6; round = round + 1) begin
                ready_percent = (round == 0) ? 50 : 20 + pick(80);
                valid_percent = 20 + pick(80);
                for (symbol = 0; symbol < 3; symbol = symbol + 1) begin
                    add_layer(symbol, 1'b0, symbol == 0, 1 + pick(40));
                    add_layer(symbol, 1'b1, 1'b0, 1 + pick(40));
                end
                drain;
            end
            // full rate when neither side stalls
            ready_percent = 100;
            valid_percent = 100;
            add_layer(4'd0, 1'b0, 1'b1, 200);
            start_beats = beats;
            start_time = $time;
            drain;
            if (($time - start_time) > 205 * 2.034) begin
                fail("mapper slower than one beat a cycle");
            end
            // ready toggling every cycle
            valid_percent = 100;
            toggle_ready = 1'b1;
            add_layer(4'd0, 1'b0, 1'b1, 200);
            drain;
            toggle_ready = 1'b0;
        end

        if (mode == 2) begin
            // a core reset with no layer open sends nothing
            ready_percent = 100;
            core_reset(6);
            repeat (6) @(negedge clk);
            if ((beats != 0) | layer_aborted) begin
                fail("beat or abort flag after a core reset without traffic");
            end
            ready_percent = 60;
            valid_percent = 80;
            for (round = 0; round < 40; round = round + 1) begin
                add_layer(round % 14, 1'b0, 1'b1, 5 + pick(30));
                add_layer(round % 14, 1'b1, 1'b0, 5 + pick(30));
                repeat (pick(60)) @(negedge clk);
                core_reset(2 + pick(12));
                // stale entries after the reset are dropped until a slot starts
                if (round % 3 == 0) begin
                    add_layer(4'd3, 1'b1, 1'b0, 4);
                end
                if (round % 5 == 0) begin
                    add_layer(4'd0, 1'b0, 1'b1, 3);
                    drain;
                end
            end
            add_layer(4'd0, 1'b0, 1'b1, 3);
            drain;
            if (aborts < 10) begin
                fail("too few aborted layers");
            end
            // no layer open at the next core reset: the flag clears
            core_reset(4);
            repeat (4) @(negedge clk);
            if (layer_aborted) begin
                fail("abort flag not cleared");
            end
            // output reset drops ifft_tvalid at once
            ready_percent = 0;
            add_layer(4'd0, 1'b0, 1'b1, 6);
            repeat (20) @(negedge clk);
            #0.3;
            rst_n = 1'b0;
            #0.01;
            if (ifft_tvalid) begin
                fail("ifft_tvalid did not fall with the output reset");
            end
            repeat (3) @(negedge clk);
            if (layer_aborted | fifo_rready) begin
                fail("flags not cleared by the output reset");
            end
        end

        repeat (5) @(negedge clk);
        if (errors == 0) begin
            $display("PASS mapper mode %0d: %0d beats, %0d aborted layers", mode, beats, aborts);
        end else begin
            $display("FAIL mapper mode %0d: %0d errors", mode, errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
