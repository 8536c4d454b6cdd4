`timescale 1ns/1ps

// Top-level testbench of ultx, checked beat by beat against the reference model's vectors
module ultx_tb;

    // Vector memory depths
    localparam integer PKT_DEPTH = 16384;
    localparam integer SCH_DEPTH = 65536;
    localparam integer IFFT_DEPTH = 65536;
    localparam integer CARRY_DEPTH = 64;
    localparam integer SLOT_DEPTH = 64;

    localparam real RESET_NS = 20.0;
    localparam real OUT_PERIOD_NS = 2.034;
    localparam real SHIFT_PERIOD_NS = 10.0;

    // Waits in core cycles
    localparam integer STALL_LIMIT = 12000;
    localparam integer QUIET_CYCLES = 64;
    localparam integer PARKED_CYCLES = 512;
    localparam integer HOLD_LIMIT = 10000;
    localparam integer CARRY_WINDOW = 40;
    localparam integer SETTLE_CYCLES = 200;
    localparam integer READY_WAIT = 8;
    localparam integer SCAN_LOAD_LIMIT = 4000;
    localparam integer SEQ_WORDS = 512;
    localparam integer LATE_ACK_LIMIT = 8;
    localparam integer MERGE_DEPTH = 16;
    localparam integer PKT_RELEASE_EDGE = 4;
    localparam integer SCH_RELEASE_EDGE = 33;

    // Beats of a slot that may still wait beyond the core at its stat_slot_done: 16 FIFO
    // entries, the mapper's skid register and its output register
    localparam integer BEATS_PAST_CORE = 18;

    // ifft_tready patterns
    localparam integer READY_ALWAYS = 0;
    localparam integer READY_TOGGLE = 1;
    localparam integer READY_RANDOM = 2;
    localparam integer READY_BURSTS = 3;
    localparam integer READY_MIXED = 4;

    // Release rules for a held HARQ-ACK word
    localparam integer RELEASE_QUIET = 0;
    localparam integer RELEASE_AFTER_MUX = 1;

    // Where a mid-traffic reset lands
    localparam integer POINT_MID_LAYER = 0;
    localparam integer POINT_BANK_WAIT = 1;
    localparam integer POINT_MID_PACKET = 2;
    localparam integer POINT_IDLE = 3;

    // Clocks, resets and ports
    logic        core_clk = 1'b0;
    logic        out_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        out_rst_n = 1'b1;
    logic [31:0] pkt_data = 32'd0;
    logic        pkt_last = 1'b0;
    logic        pkt_valid = 1'b0;
    wire         pkt_ready;
    logic [63:0] sch_tdata = 64'd0;
    logic        sch_tlast = 1'b0;
    logic        sch_tvalid = 1'b0;
    wire         sch_tready;
    wire  [63:0] ifft_tdata;
    wire  [7:0]  ifft_tuser;
    wire         ifft_tlast;
    wire         ifft_tvalid;
    logic        ifft_tready = 1'b0;
    wire         stat_irq;
    wire         stat_busy;
    wire         stat_slot_done;
    wire  [7:0]  stat_slot;
    wire  [7:0]  stat_err;
    wire         stat_mux_sym;
    wire         stat_ack_merged;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [19:0] scan_in = 20'd0;
    wire  [19:0] scan_out;

    // LANES keeps its default unless the build sets ULTX_TB_LANES (make bench-lanes8)
    ultx
`ifdef ULTX_TB_LANES
        #(.LANES (`ULTX_TB_LANES))
`endif
        dut (
        .core_clk        (core_clk),
        .out_clk         (out_clk),
        .core_rst_n      (core_rst_n),
        .out_rst_n       (out_rst_n),
        .pkt_data        (pkt_data),
        .pkt_last        (pkt_last),
        .pkt_valid       (pkt_valid),
        .pkt_ready       (pkt_ready),
        .sch_tdata       (sch_tdata),
        .sch_tlast       (sch_tlast),
        .sch_tvalid      (sch_tvalid),
        .sch_tready      (sch_tready),
        .ifft_tdata      (ifft_tdata),
        .ifft_tuser      (ifft_tuser),
        .ifft_tlast      (ifft_tlast),
        .ifft_tvalid     (ifft_tvalid),
        .ifft_tready     (ifft_tready),
        .stat_irq        (stat_irq),
        .stat_busy       (stat_busy),
        .stat_slot_done  (stat_slot_done),
        .stat_slot       (stat_slot),
        .stat_err        (stat_err),
        .stat_mux_sym    (stat_mux_sym),
        .stat_ack_merged (stat_ack_merged),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Vectors of the current case
    logic [35:0] pkt_mem [0:PKT_DEPTH-1];
    logic [67:0] sch_mem [0:SCH_DEPTH-1];
    logic [75:0] ifft_mem [0:IFFT_DEPTH-1];
    logic [31:0] size_mem [0:3];
    logic [31:0] expect_mem [0:0];
    logic [72:0] carry_mem [0:CARRY_DEPTH-1];
    logic [31:0] slot_mem [0:SLOT_DEPTH-1];
    integer      slot_records = 0;
    string       case_name = "";
    integer      pkt_count = 0;
    integer      sch_count = 0;
    integer      ifft_count = 0;
    logic [31:0] expected_status = 32'd0;

    // Run settings
    string       test_name = "";
    integer      seed = 1;
    real         core_period = 0.943;
    real         out_period = OUT_PERIOD_NS;
    real         out_phase = 0.0;
    real         time_limit_ns = 200000.0;
    integer      ready_pattern = READY_ALWAYS;
    integer      ready_percent = 100;
    integer      pkt_gap_percent = 0;
    integer      sch_gap_percent = 0;
    integer      release_rule = RELEASE_QUIET;
    integer      release_delay [0:15];
    integer      release_delay_count = 1;
    logic        idle_after_reset = 1'b0;
    logic        ready_force_low = 1'b0;
    logic        drive_enable = 1'b0;
    logic        scan_drive = 1'b0;
    integer      scan_load_word = SEQ_WORDS + 1;
    logic        checks_on = 1'b0;
    logic        x_checks_on = 1'b0;
    logic        run_active = 1'b0;

    // Release of the last reset pulse
    integer      release_cycle = 0;
    logic        pkt_release_open = 1'b0;
    logic        sch_release_open = 1'b0;
    logic        sch_release_exact = 1'b0;

    // Core-side state
    integer      core_cycle = 0;
    integer      pkt_index = 0;
    integer      pkt_gap = 0;
    logic        pkt_first_word = 1'b1;
    logic        hold_reached = 1'b0;
    logic        hold_released = 1'b0;
    logic        hold_forced = 1'b0;
    integer      hold_reach_cycle = 0;
    integer      held_words = 0;
    integer      grant_cycle = -1;
    integer      sch_index = 0;
    integer      sch_gap = 0;
    integer      slot_done_count = 0;
    logic        slot_done_before = 1'b0;
    logic        busy_seen = 1'b0;
    logic        abort_flag_seen = 1'b0;
    logic        ack_merged_before = 1'b0;
    integer      mux_pulses = 0;
    integer      mux_width = 0;
    integer      mux_rise_cycle = -1;
    integer      first_mux_width = 0;
    logic        mux_before = 1'b0;
    integer      merge_accept [0:MERGE_DEPTH-1];
    logic        merge_judged [0:MERGE_DEPTH-1];
    integer      merge_head = 0;
    integer      merge_count = 0;
    integer      ack_latency = -1;
    integer      quiet_cycles = 0;
    integer      last_progress = 0;
    integer      beats_at_core = 0;
    logic [7:0]  irq_err_enable = 8'd0;
    logic        irq_slot_enable = 1'b0;
    logic        irq_slot_pending = 1'b0;
    integer      slots_started = 0;
    integer      busy_low_cycle = -1;

    // A configuration packet takes effect when the parser decodes it, which may be long after
    // the port took it, so until then stat_irq may follow the old or the new enables.
    logic        config_waiting = 1'b0;
    integer      config_word = 0;
    logic [7:0]  next_err_enable = 8'd0;
    logic        next_slot_enable = 1'b0;
    logic        next_slot_pending = 1'b0;

    // Output-side state
    integer      ifft_index = 0;
    integer      beats_accepted = 0;
    logic        layer_open = 1'b0;
    logic [7:0]  last_tuser = 8'd0;
    logic        carry_active = 1'b0;
    integer      carry_index = 0;
    integer      carry_count = 0;
    integer      carry_wait = 0;
    logic        abort_seen = 1'b0;
    logic        offer_pending = 1'b0;
    logic [72:0] offer_beat = 73'd0;
    integer      burst_left = 0;
    logic        burst_level = 1'b1;
    logic        ready_toggle = 1'b0;
    integer      symbol_starts = 0;
    real         symbol_time_before = 0.0;
    real         symbol_time_last = 0.0;

    // Random streams, one per process, so that a run repeats exactly
    logic [31:0] main_random = 32'h1;
    logic [31:0] core_random = 32'h2;
    logic [31:0] out_random = 32'h3;

    function automatic logic [31:0] shuffle(input logic [31:0] value);
        logic [31:0] x;
        x = (value == 32'd0) ? 32'h9e3779b9 : value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic integer below(input logic [31:0] value, input integer limit);
        return (limit <= 0) ? 0 : integer'((value >> 4) % limit);
    endfunction

    // The simulator still finishes the time step after $finish, so the flag keeps its later lines quiet.
    logic failed = 1'b0;

    task automatic fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("[%0.3f ns] %s", $realtime, message);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Clocks
    initial begin
        #0.5;
        forever begin
            #($floor(core_period * 500.0) / 1000.0);
            core_clk = 1'b1;
            #(core_period - $floor(core_period * 500.0) / 1000.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        #(0.5 + out_phase);
        forever begin
            #($floor(out_period * 500.0) / 1000.0);
            out_clk = 1'b1;
            #(out_period - $floor(out_period * 500.0) / 1000.0);
            out_clk = 1'b0;
        end
    end

    // Watchdog
    initial begin
        forever begin
            #1000.0;
            if ($realtime > time_limit_ns) begin
                fail($sformatf("watchdog: no verdict after %0.0f ns (pkt %0d/%0d, sch %0d/%0d, ifft %0d/%0d)",
                               time_limit_ns, pkt_index, pkt_count, sch_index, sch_count, ifft_index, ifft_count));
            end
        end
    end

    // Icarus misjudges $isunknown of a concatenation, so the bits are tested one by one.
    function automatic logic unknown_bits(input logic [127:0] value, input integer width);
        for (integer i = 0; i < width; i = i + 1) begin
            if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic integer gap_length(input integer percent, input logic [31:0] draw);
        if (below(draw, 100) >= percent) begin
            return 0;
        end
        return 1 + below(shuffle(draw), 6);
    endfunction

    // Header bookkeeping for the release rules and stat_irq
    task automatic note_header(input logic [31:0] word, input logic last);
        case (word[31:28])
            4'd1: begin
                if (last) begin
                    if (config_waiting) begin
                        apply_config();
                    end
                    config_waiting = 1'b1;
                    config_word = pkt_index;
                    next_err_enable = word[7:0];
                    next_slot_enable = word[8];
                    next_slot_pending = irq_slot_pending && !word[9];
                end
            end
            4'd3: begin
                grant_cycle = core_cycle;
            end
            default: begin
            end
        endcase
    endtask

    task automatic apply_config();
        if (config_waiting) begin
            config_waiting = 1'b0;
            irq_err_enable = next_err_enable;
            irq_slot_enable = next_slot_enable;
            irq_slot_pending = next_slot_pending;
        end
    endtask

    task automatic try_release();
        integer delay;
        if (!hold_reached) begin
            hold_reached = 1'b1;
            hold_reach_cycle = core_cycle;
        end
        delay = release_delay[held_words % release_delay_count];
        if (core_cycle - hold_reach_cycle > HOLD_LIMIT) begin
            $display("held HARQ-ACK word %0d released after %0d cycles without its condition", pkt_index, HOLD_LIMIT);
            hold_released = 1'b1;
            hold_forced = 1'b1;
        end else if (release_rule == RELEASE_QUIET) begin
            hold_released = mux_rise_cycle > grant_cycle &&
                            (quiet_cycles >= (stat_mux_sym ? PARKED_CYCLES : QUIET_CYCLES));
        end else if (delay < 0) begin
            hold_released = 1'b1;
        end else if (mux_rise_cycle > grant_cycle) begin
            hold_released = (core_cycle >= mux_rise_cycle + delay);
        end
        if (hold_released) begin
            held_words = held_words + 1;
        end
    endtask

    // The k-th stat_slot_done belongs to the k-th slot that the model completes
    task automatic take_slot_done();
        logic [31:0] record;
        integer last_beat;

        if (slot_done_count >= slot_records || !slot_mem[slot_done_count][31]) begin
            fail($sformatf("case %s: stat_slot_done pulse %0d, but the model completes only %0d slots",
                           case_name, slot_done_count + 1, expected_status[31:16]));
        end
        record = slot_mem[slot_done_count];
        last_beat = integer'(record[23:8]);
        if (stat_slot != record[7:0]) begin
            fail($sformatf("case %s: stat_slot %0d with the pulse of slot %0d, expected tag %0d",
                           case_name, stat_slot, slot_done_count, record[7:0]));
        end
        if (!stat_busy) begin
            fail($sformatf("case %s: stat_busy low with the stat_slot_done pulse of slot %0d", case_name, slot_done_count));
        end
        if (ifft_index > last_beat) begin
            fail($sformatf("case %s: stat_slot_done of slot %0d after its last beat %0d was taken",
                           case_name, slot_done_count, last_beat));
        end
        if (last_beat + 1 - ifft_index > BEATS_PAST_CORE) begin
            fail($sformatf("case %s: stat_slot_done of slot %0d with %0d of its beats still to come, more than the FIFO holds",
                           case_name, slot_done_count, last_beat + 1 - ifft_index));
        end
        slot_done_count = slot_done_count + 1;
        if (slot_done_count == slot_records) begin
            busy_low_cycle = core_cycle + 1;
        end
    endtask

    task automatic check_irq();
        logic now;
        logic next;

        now = ((stat_err & irq_err_enable) != 8'd0) || irq_slot_pending;
        next = ((stat_err & next_err_enable) != 8'd0) || next_slot_pending;
        if (stat_irq !== now && !(config_waiting && stat_irq === next)) begin
            fail($sformatf("stat_irq %b, expected %b (stat_err %b, enables %b, slot %b%s)",
                           stat_irq, now, stat_err, irq_err_enable, irq_slot_enable,
                           config_waiting ? ", or the new configuration's" : ""));
        end
    endtask

    // Each stat_ack_merged pulse belongs to the oldest HARQ-ACK word that the model expects to merge
    task automatic take_merge();
        integer latency;

        if (merge_count == 0) begin
            fail("stat_ack_merged without a HARQ-ACK word that punctures REs");
        end
        latency = core_cycle - merge_accept[merge_head];
        if (merge_judged[merge_head]) begin
            $display("late HARQ-ACK merged %0d cycles after its word was accepted", latency);
            if (latency > LATE_ACK_LIMIT) begin
                fail($sformatf("late HARQ-ACK merged %0d cycles after its word was accepted, limit %0d",
                               latency, LATE_ACK_LIMIT));
            end
            if (ack_latency < 0) begin
                ack_latency = latency;
            end
        end else begin
            $display("late HARQ-ACK merged %0d cycles after its word was accepted (contended, not judged)", latency);
        end
        merge_head = (merge_head + 1) % MERGE_DEPTH;
        merge_count = merge_count - 1;
    endtask

    // Core clock: port checks, handshakes and status
    always @(posedge core_clk) begin
        logic activity;
        logic [35:0] word;
        logic merge_taken;
        logic merge_uncontended;

        core_cycle = core_cycle + 1;
        activity = 1'b0;
        merge_taken = 1'b0;
        merge_uncontended = 1'b0;

        if (scan_drive && scan_load_word <= SEQ_WORDS && pkt_valid && pkt_ready) begin
            scan_load_word = scan_load_word + 1;
        end

        // no transfer while the core domain is in reset
        if (checks_on && (!core_rst_n || !out_rst_n) && (pkt_ready || sch_tready)) begin
            fail($sformatf("pkt_ready %b sch_tready %b while core_rst_n %b out_rst_n %b",
                           pkt_ready, sch_tready, core_rst_n, out_rst_n));
        end

        if (x_checks_on && unknown_bits({pkt_ready, sch_tready, stat_irq, stat_busy, stat_slot_done,
                                         stat_slot, stat_err, stat_mux_sym, stat_ack_merged}, 23)) begin
            fail($sformatf("unknown value on a core-domain output after reset: pkt_ready %b sch_tready %b stat_irq %b stat_busy %b stat_slot_done %b stat_slot %b stat_err %b stat_mux_sym %b stat_ack_merged %b",
                           pkt_ready, sch_tready, stat_irq, stat_busy, stat_slot_done, stat_slot, stat_err,
                           stat_mux_sym, stat_ack_merged));
        end

        // release latency, counted in core edges from the pins rising
        if (pkt_release_open && core_rst_n && out_rst_n &&
            (pkt_ready || core_cycle - release_cycle >= PKT_RELEASE_EDGE)) begin
            pkt_release_open = 1'b0;
            if (!pkt_ready || core_cycle - release_cycle != PKT_RELEASE_EDGE) begin
                fail($sformatf("pkt_ready %b at edge %0d after the reset pins rose, expected first high at edge %0d",
                               pkt_ready, core_cycle - release_cycle, PKT_RELEASE_EDGE));
            end
        end
        if (sch_release_open && core_rst_n && out_rst_n &&
            ((sch_tvalid && sch_tready) || core_cycle - release_cycle >= SCH_RELEASE_EDGE)) begin
            sch_release_open = 1'b0;
            if (sch_release_exact && !(sch_tvalid && sch_tready)) begin
                fail($sformatf("no sch_ beat accepted by edge %0d after the reset pins rose", SCH_RELEASE_EDGE));
            end
            if (sch_release_exact && core_cycle - release_cycle != SCH_RELEASE_EDGE) begin
                fail($sformatf("first sch_ beat after the reset accepted at edge %0d, expected at edge %0d",
                               core_cycle - release_cycle, SCH_RELEASE_EDGE));
            end
        end

        if (drive_enable) begin
            // packet port
            if (pkt_valid && pkt_ready) begin
                word = pkt_mem[pkt_index];
                if (pkt_first_word) begin
                    note_header(word[31:0], word[32]);
                end

                // The port holds at most two words, so the parser has applied a configuration
                // word by the time the second word after it is accepted.
                if (config_waiting && pkt_index >= config_word + 2) begin
                    apply_config();
                end

                // A held word sent by the quiet rule meets no contention, so its merge is judged.
                merge_taken = word[34];
                merge_uncontended = word[33] && release_rule == RELEASE_QUIET && !hold_forced;

                pkt_first_word = word[32];
                pkt_index = pkt_index + 1;
                hold_reached = 1'b0;
                hold_released = 1'b0;
                hold_forced = 1'b0;
                core_random = shuffle(core_random);
                pkt_gap = gap_length(pkt_gap_percent, core_random);
                activity = 1'b1;
            end else if (!pkt_valid && pkt_gap > 0) begin
                pkt_gap = pkt_gap - 1;
            end

            // shared-channel stream
            if (sch_tvalid && sch_tready) begin
                sch_index = sch_index + 1;
                core_random = shuffle(core_random);
                sch_gap = gap_length(sch_gap_percent, core_random);
                activity = 1'b1;
            end else if (!sch_tvalid && sch_gap > 0) begin
                sch_gap = sch_gap - 1;
            end

            if (beats_accepted != beats_at_core) begin
                beats_at_core = beats_accepted;
                activity = 1'b1;
            end

            // status pulses, counted only out of reset
            if (core_rst_n && out_rst_n) begin
                busy_seen = busy_seen || stat_busy;
                abort_flag_seen = abort_flag_seen || stat_err[6];
                if (stat_slot_done) begin
                    if (slot_done_before) begin
                        fail("stat_slot_done high for two cycles");
                    end
                    take_slot_done();
                    if (irq_slot_enable) begin
                        irq_slot_pending = 1'b1;
                    end
                    if (next_slot_enable) begin
                        next_slot_pending = 1'b1;
                    end
                    activity = 1'b1;
                end

                // stat_busy while a slot is on its way out, and low once the last one is done
                if (slots_started > slot_done_count && !stat_busy) begin
                    fail($sformatf("stat_busy low while slot %0d is being sent (%0d beats of %0d taken)",
                                   slot_done_count, ifft_index, ifft_count));
                end
                if (busy_low_cycle >= 0 && core_cycle >= busy_low_cycle && stat_busy) begin
                    fail($sformatf("stat_busy high %0d cycles after the last slot of case %s was done",
                                   core_cycle - busy_low_cycle + 1, case_name));
                end

                check_irq();
                if (stat_ack_merged) begin
                    if (ack_merged_before) begin
                        fail("stat_ack_merged high for two cycles");
                    end
                    take_merge();
                end
            end

            // a word accepted in this cycle is younger than any merge seen in it
            if (merge_taken && core_rst_n && out_rst_n) begin
                if (merge_count == MERGE_DEPTH) begin
                    fail("more HARQ-ACK words awaiting their merge than the bench can track");
                end
                merge_accept[(merge_head + merge_count) % MERGE_DEPTH] = core_cycle;
                merge_judged[(merge_head + merge_count) % MERGE_DEPTH] = merge_uncontended;
                merge_count = merge_count + 1;
            end
            slot_done_before = stat_slot_done;
            ack_merged_before = stat_ack_merged;

            // multiplexer pulses
            if (stat_mux_sym) begin
                if (!mux_before) begin
                    mux_pulses = mux_pulses + 1;
                    mux_rise_cycle = core_cycle;
                    mux_width = 0;
                end
                mux_width = mux_width + 1;
            end else if (mux_before && mux_pulses == 1) begin
                first_mux_width = mux_width;
            end
            if (stat_mux_sym != mux_before) begin
                activity = 1'b1;
            end
            mux_before = stat_mux_sym;

            quiet_cycles = activity ? 0 : quiet_cycles + 1;
            if (activity) begin
                last_progress = core_cycle;
            end

            // held HARQ-ACK word
            if (pkt_index < pkt_count && pkt_mem[pkt_index][33] && !hold_released) begin
                try_release();
            end

            if (run_active && core_cycle - last_progress > STALL_LIMIT) begin
                fail($sformatf("hang: nothing moved for %0d core cycles in case %s (pkt %0d/%0d, sch %0d/%0d, ifft %0d/%0d, slots %0d/%0d)",
                               STALL_LIMIT, case_name, pkt_index, pkt_count, sch_index, sch_count,
                               ifft_index, ifft_count, slot_done_count, expected_status[31:16]));
            end
        end
    end

    // Core-side inputs change on the falling edge, away from the sampling edge
    always @(negedge core_clk) begin
        if (scan_drive) begin
            core_random = shuffle(core_random);
            pkt_valid <= core_random[7];
            pkt_last <= core_random[9];
            pkt_data <= shuffle(core_random ^ 32'h5a5a0f0f);
            sch_tvalid <= core_random[11];
            sch_tlast <= core_random[13];
            sch_tdata <= {core_random, shuffle(core_random ^ 32'h0ff0f00f)};
            scan_in <= core_random[31:12];
            if (scan_load_word <= SEQ_WORDS) begin
                pkt_valid <= 1'b1;
                pkt_last <= (scan_load_word == SEQ_WORDS);
                if (scan_load_word == 0) begin
                    pkt_data <= 32'h20000000;
                end else begin
                    pkt_data <= {6'd0, 10'(2 * scan_load_word - 1), 6'd0, 10'(2 * scan_load_word - 2)};
                end
            end
        end else if (drive_enable) begin
            if (pkt_index < pkt_count && pkt_gap == 0 && (!pkt_mem[pkt_index][33] || hold_released)) begin
                pkt_valid <= 1'b1;
                pkt_data <= pkt_mem[pkt_index][31:0];
                pkt_last <= pkt_mem[pkt_index][32];
            end else begin
                core_random = shuffle(core_random);
                pkt_valid <= 1'b0;
                pkt_data <= core_random;
                pkt_last <= core_random[3];
            end
            if (sch_index < sch_count && sch_gap == 0) begin
                sch_tvalid <= 1'b1;
                sch_tdata <= sch_mem[sch_index][63:0];
                sch_tlast <= sch_mem[sch_index][64];
            end else begin
                core_random = shuffle(core_random);
                sch_tvalid <= 1'b0;
                sch_tdata <= {core_random, ~core_random};
                sch_tlast <= core_random[5];
            end
        end else begin
            pkt_valid <= 1'b0;
            sch_tvalid <= 1'b0;
        end
    end

    // Output clock: stream checks
    task automatic take_beat(input logic [72:0] seen, input logic first_of_layer);
        logic [72:0] expected;

        beats_accepted = beats_accepted + 1;

        // aborted layer after a core reset
        if (seen[71]) begin
            if (!carry_active || !layer_open) begin
                fail($sformatf("aborted beat (tuser[6]) without a layer cut by a core reset, tuser %h", seen[72:65]));
            end
            if (seen[63:0] != 64'd0 || !seen[64]) begin
                fail($sformatf("aborted beat must carry zero data and tlast, seen tdata %h tlast %b",
                               seen[63:0], seen[64]));
            end
            if (seen[72] || seen[70:65] != last_tuser[5:0]) begin
                fail($sformatf("aborted beat tuser %h, expected %h: the cut layer's symbol, layer and DMRS bits",
                               seen[72:65], {2'b01, last_tuser[5:0]}));
            end
            abort_seen = 1'b1;
            layer_open = 1'b0;
            carry_active = 1'b0;
            return;
        end

        // beats still in flight when the core reset came
        if (carry_active) begin
            if (carry_index >= carry_count || seen != carry_mem[carry_index]) begin
                fail($sformatf("beat after a core reset is neither the cut layer's next beat nor its abort: seen tdata %h tlast %b tuser %h",
                               seen[63:0], seen[64], seen[72:65]));
            end
            carry_index = carry_index + 1;
            last_tuser = seen[72:65];
            layer_open = !seen[64];
            if (seen[64]) begin
                carry_active = 1'b0;
            end
            return;
        end

        if (ifft_index >= ifft_count) begin
            fail($sformatf("ifft beat %0d is beyond the %0d expected in case %s: tdata %h tlast %b tuser %h",
                           ifft_index, ifft_count, case_name, seen[63:0], seen[64], seen[72:65]));
        end
        expected = ifft_mem[ifft_index][72:0];
        if (seen != expected) begin
            fail($sformatf("ifft beat %0d of case %s: expected tdata %h tlast %b tuser %h, seen tdata %h tlast %b tuser %h",
                           ifft_index, case_name, expected[63:0], expected[64], expected[72:65],
                           seen[63:0], seen[64], seen[72:65]));
        end
        if (first_of_layer && !seen[69]) begin
            symbol_time_before = symbol_time_last;
            symbol_time_last = $realtime;
            symbol_starts = symbol_starts + 1;
        end
        if (seen[72]) begin
            slots_started = slots_started + 1;
        end
        ifft_index = ifft_index + 1;
        last_tuser = seen[72:65];
        layer_open = !seen[64];
    endtask

    always @(posedge out_clk) begin
        logic [72:0] seen;

        seen = {ifft_tuser, ifft_tlast, ifft_tdata};
        if (!out_rst_n) begin
            if (checks_on && ifft_tvalid) begin
                fail("ifft_tvalid high while out_rst_n is low");
            end
            layer_open = 1'b0;
            carry_active = 1'b0;
            offer_pending = 1'b0;
        end else if (checks_on) begin
            if (x_checks_on && unknown_bits({ifft_tvalid, ifft_tvalid ? {ifft_tlast, ifft_tuser, ifft_tdata} : 73'd0}, 74)) begin
                fail($sformatf("unknown value on an ifft_ output after reset: tvalid %b tlast %b tuser %b tdata %h",
                               ifft_tvalid, ifft_tlast, ifft_tuser, ifft_tdata));
            end

            // a beat once offered stays, unchanged, until it is taken
            ifft_beat_held: assert (!offer_pending || (ifft_tvalid && seen == offer_beat))
                else fail($sformatf("ifft beat withdrawn or changed before it was taken: offered tdata %h tlast %b tuser %h, now tvalid %b tdata %h tlast %b tuser %h",
                                    offer_beat[63:0], offer_beat[64], offer_beat[72:65],
                                    ifft_tvalid, seen[63:0], seen[64], seen[72:65]));
            offer_pending = ifft_tvalid && !ifft_tready;
            offer_beat = seen;

            if (ifft_tvalid && ifft_tready) begin
                take_beat(seen, !layer_open);
            end

            // the cut layer must be closed soon after the core reset ends
            if (carry_active && core_rst_n && out_rst_n) begin
                carry_wait = carry_wait + 1;
                if (carry_wait > CARRY_WINDOW) begin
                    if (layer_open) begin
                        fail("layer cut by a core reset was not closed by an aborted beat");
                    end
                    carry_active = 1'b0;
                end
            end
        end else begin
            offer_pending = 1'b0;
        end
    end

    // ifft_tready
    always @(negedge out_clk) begin
        integer pattern;
        out_random = shuffle(out_random);
        pattern = ready_pattern;
        if (pattern == READY_MIXED) begin
            pattern = (ifft_count == 0) ? READY_TOGGLE : READY_TOGGLE + (3 * ifft_index) / (ifft_count + 1);
        end
        if (scan_drive) begin
            ifft_tready <= out_random[8];
        end else if (ready_force_low) begin
            ifft_tready <= 1'b0;
        end else if (pattern == READY_TOGGLE) begin
            ready_toggle = !ready_toggle;
            ifft_tready <= ready_toggle;
        end else if (pattern == READY_RANDOM) begin
            ifft_tready <= (below(out_random, 100) < ready_percent);
        end else if (pattern == READY_BURSTS) begin
            if (burst_left == 0) begin
                burst_level = !burst_level;
                burst_left = 1 + below(shuffle(out_random), burst_level ? 24 : 12);
            end
            burst_left = burst_left - 1;
            ifft_tready <= burst_level;
        end else begin
            ifft_tready <= 1'b1;
        end
    end

    // Case loading
    task automatic load_case(input string name);
        string folder;
        integer file;

        folder = {"tb/vectors/", name, "/"};
        foreach (size_mem[i]) begin
            size_mem[i] = 32'hffffffff;
        end
        expect_mem[0] = 32'd0;
        file = $fopen({folder, "sizes.hex"}, "r");
        if (file == 0) begin
            fail({"missing vectors for case ", name, " (run make vectors)"});
        end
        $fclose(file);
        $readmemh({folder, "sizes.hex"}, size_mem);
        if (size_mem[0] > PKT_DEPTH || size_mem[1] > SCH_DEPTH || size_mem[2] > IFFT_DEPTH ||
            size_mem[3] > SLOT_DEPTH) begin
            fail($sformatf("case %s is larger than the bench's memories: %0d %0d %0d %0d",
                           name, size_mem[0], size_mem[1], size_mem[2], size_mem[3]));
        end
        if (size_mem[0] > 0) begin
            $readmemh({folder, "pkt.hex"}, pkt_mem, 0, size_mem[0] - 1);
        end
        if (size_mem[1] > 0) begin
            $readmemh({folder, "sch.hex"}, sch_mem, 0, size_mem[1] - 1);
        end
        if (size_mem[2] > 0) begin
            $readmemh({folder, "ifft.hex"}, ifft_mem, 0, size_mem[2] - 1);
        end
        $readmemh({folder, "expect.hex"}, expect_mem);
        if (size_mem[3] > 0) begin
            $readmemh({folder, "slots.hex"}, slot_mem, 0, size_mem[3] - 1);
        end
        slot_records = size_mem[3];
        case_name = name;
        pkt_count = size_mem[0];
        sch_count = size_mem[1];
        ifft_count = size_mem[2];
        expected_status = expect_mem[0];
        $display("case %s: %0d packet words, %0d stream beats, %0d ifft beats, %0d slots",
                 name, pkt_count, sch_count, ifft_count, expected_status[31:16]);
    endtask

    // Switching to the next case, done at a falling edge of each clock
    task automatic restart_output_side(input logic keep_cut_layer);
        carry_count = 0;
        carry_index = 0;
        carry_wait = 0;
        carry_active = keep_cut_layer;
        if (keep_cut_layer) begin
            for (integer i = 0; i < CARRY_DEPTH; i = i + 1) begin
                if (ifft_index + i < ifft_count) begin
                    carry_mem[i] = ifft_mem[ifft_index + i][72:0];
                    carry_count = carry_count + 1;
                end
            end
        end
        ifft_index = 0;
        symbol_starts = 0;
        slots_started = 0;
    endtask

    task automatic restart_core_side();
        pkt_index = 0;
        pkt_gap = 0;
        pkt_first_word = 1'b1;
        hold_reached = 1'b0;
        hold_released = 1'b0;
        hold_forced = 1'b0;
        held_words = 0;
        grant_cycle = core_cycle;
        sch_index = 0;
        sch_gap = 0;
        slot_done_count = 0;
        busy_seen = 1'b0;
        abort_flag_seen = 1'b0;
        mux_pulses = 0;
        mux_rise_cycle = -1;
        first_mux_width = 0;
        merge_head = 0;
        merge_count = 0;
        ack_latency = -1;
        quiet_cycles = 0;
        last_progress = core_cycle;
        irq_err_enable = 8'd0;
        irq_slot_enable = 1'b0;
        irq_slot_pending = 1'b0;
        config_waiting = 1'b0;
        next_err_enable = 8'd0;
        next_slot_enable = 1'b0;
        next_slot_pending = 1'b0;
        busy_low_cycle = -1;
        drive_enable = 1'b1;
        run_active = 1'b1;
    endtask

    // Both or one reset pin low for exactly RESET_NS, the next case armed meanwhile so that
    // its first words are offered from the first cycle after the pins rise
    task automatic reset_pulse(input logic core_pin, input logic out_pin, input string next_case,
                               input logic scan_exit);
        real start;

        start = $realtime;
        abort_seen = 1'b0;
        if (core_pin) begin
            core_rst_n = 1'b0;
        end
        if (out_pin) begin
            out_rst_n = 1'b0;
        end
        #0.005;
        checks_on = 1'b1;
        if (pkt_ready || sch_tready) begin
            fail($sformatf("pkt_ready %b sch_tready %b just after a reset pin fell", pkt_ready, sch_tready));
        end
        if (out_pin && ifft_tvalid) begin
            fail("ifft_tvalid still high just after out_rst_n fell");
        end

        @(negedge out_clk);
        restart_output_side(core_pin && !out_pin);
        load_case(next_case);
        @(negedge core_clk);
        restart_core_side();
        drive_enable = !idle_after_reset;
        ready_force_low = 1'b0;

        // the beat latency is fixed only for a grant offered first and at once, without gaps
        sch_release_exact = pkt_count > 0 && pkt_mem[0][31:28] == 4'd3 && sch_count > 0 &&
                            !idle_after_reset && pkt_gap_percent == 0 && sch_gap_percent == 0;

        if (scan_exit) begin
            #(start + RESET_NS / 2.0 - $realtime);
            scan_mode = 1'b0;
        end
        #(start + RESET_NS - $realtime);
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        release_cycle = core_cycle;
        pkt_release_open = 1'b1;
        sch_release_open = 1'b1;
    endtask

    task automatic enable_x_checks();
        repeat (4) @(negedge core_clk);
        x_checks_on = 1'b1;
    endtask

    // With idle_after_reset the ports stay quiet for a few cycles after the pins rise, and the
    // packet port must then be ready by itself, since its skid buffer is empty.
    task automatic start_case(input string name);
        @(negedge core_clk);
        run_active = 1'b0;
        reset_pulse(1'b1, 1'b1, name, 1'b0);
        if (idle_after_reset) begin
            repeat (READY_WAIT) @(negedge core_clk);
            if (pkt_ready !== 1'b1) begin
                fail($sformatf("case %s: pkt_ready %b %0d cycles after the reset pins rose, with nothing offered",
                               name, pkt_ready, READY_WAIT));
            end
            last_progress = core_cycle;
            drive_enable = 1'b1;
        end
        enable_x_checks();
    endtask

    // Wait for every word, beat and slot of the case, then compare the status
    task automatic finish_case();
        logic irq_expected;

        while (ifft_index < ifft_count || pkt_index < pkt_count || sch_index < sch_count ||
               slot_done_count < expected_status[31:16] || carry_active) begin
            @(negedge core_clk);
        end
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        run_active = 1'b0;
        apply_config();

        if (slot_done_count != expected_status[31:16]) begin
            fail($sformatf("case %s: %0d stat_slot_done pulses, expected %0d",
                           case_name, slot_done_count, expected_status[31:16]));
        end
        if (merge_count != 0) begin
            fail($sformatf("case %s: %0d HARQ-ACK words that puncture REs got no stat_ack_merged pulse",
                           case_name, merge_count));
        end
        if (stat_slot != expected_status[15:8]) begin
            fail($sformatf("case %s: stat_slot %0d, expected %0d", case_name, stat_slot, expected_status[15:8]));
        end

        // The model knows nothing of resets, so stat_err[6] is checked against the aborted beat. The
        // flag is set once the core leaves the reset that cut the layer, and the case clears it later.
        if (abort_flag_seen != abort_seen) begin
            fail($sformatf("case %s: stat_err[6] %s after the reset, but %s aborted beat was seen", case_name,
                           abort_flag_seen ? "set" : "never set", abort_seen ? "an" : "no"));
        end
        if (stat_err != expected_status[7:0]) begin
            fail($sformatf("case %s: stat_err %b, expected %b", case_name, stat_err, expected_status[7:0]));
        end
        if (stat_busy) begin
            fail($sformatf("case %s: stat_busy still high after the last slot", case_name));
        end
        if (expected_status[31:16] != 16'd0 && !busy_seen) begin
            fail($sformatf("case %s: stat_busy never rose while its slots ran", case_name));
        end
        irq_expected = ((stat_err & irq_err_enable) != 8'd0) || irq_slot_pending;
        if (stat_irq != irq_expected) begin
            fail($sformatf("case %s: stat_irq %b, expected %b (stat_err %b, enables %b, slot %b)",
                           case_name, stat_irq, irq_expected, stat_err, irq_err_enable, irq_slot_enable));
        end
        if (!failed) begin
            $display("case %s passed: %0d beats, %0d slots, stat_err %b", case_name, ifft_count, slot_done_count, stat_err);
        end
    endtask

    task automatic run_case(input string name);
        start_case(name);
        finish_case();
    endtask

    // Scan entry, shift and capture, and exit in the specification's order
    task automatic scan_session(input string next_case);
        @(negedge core_clk);
        run_active = 1'b0;
        checks_on = 1'b0;
        x_checks_on = 1'b0;
        drive_enable = 1'b0;
        scan_mode = 1'b1;
        repeat (2) @(negedge core_clk);
        scan_en = 1'b1;
        scan_load_word = 0;
        scan_drive = 1'b1;
        core_period = SHIFT_PERIOD_NS;
        out_period = SHIFT_PERIOD_NS;

        // The RTL has no chains, so its parser and encoder run on during shift. A sequence load
        // of wrong entries then reaches the encoder, and only the wrapper's scan_mode gate keeps
        // it out of the reliability memory, which the polar slot after the exit relies on.
        for (integer cycle = 0; cycle < SCAN_LOAD_LIMIT && scan_load_word <= SEQ_WORDS; cycle = cycle + 1) begin
            @(negedge core_clk);
        end
        $display("sequence load of wrong entries during scan: %0d of %0d words accepted",
                 (scan_load_word > SEQ_WORDS) ? SEQ_WORDS + 1 : scan_load_word, SEQ_WORDS + 1);
        scan_load_word = SEQ_WORDS + 1;

        for (integer burst = 0; burst < 6; burst = burst + 1) begin
            repeat (40) @(negedge core_clk);
            scan_en = 1'b0;
            @(negedge core_clk);
            scan_en = 1'b1;
        end
        repeat (40) @(negedge core_clk);
        scan_en = 1'b0;
        scan_drive = 1'b0;
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 0.943;
        end
        out_period = OUT_PERIOD_NS;
        repeat (4) @(negedge core_clk);
        reset_pulse(1'b1, 1'b1, next_case, 1'b1);
        enable_x_checks();
    endtask

    // Mid-traffic resets of one kind, at several points of the traffic case
    function automatic integer mid_layer_beat(input integer lowest, input integer highest);
        integer beat;
        main_random = shuffle(main_random);
        beat = lowest + below(main_random, highest - lowest + 1);
        while (beat < ifft_count - 1 && ifft_mem[beat - 1][64]) begin
            beat = beat + 1;
        end
        return beat;
    endfunction

    function automatic integer second_grant_word();
        integer grants;
        logic first;
        grants = 0;
        first = 1'b1;
        for (integer i = 0; i < pkt_count; i = i + 1) begin
            if (first && pkt_mem[i][31:28] == 4'd3) begin
                grants = grants + 1;
                if (grants == 2) begin
                    return i + 3;
                end
            end
            first = pkt_mem[i][32];
        end
        return pkt_count / 2;
    endfunction

    task automatic reset_in_traffic(input logic core_pin, input logic out_pin, input integer point,
                                    input integer step);
        integer target;
        real offset;
        string pins;

        start_case("reset_traffic");
        ready_pattern = READY_RANDOM;
        ready_percent = 80;

        case (point)
            POINT_MID_LAYER: begin
                target = mid_layer_beat(8, (ifft_count * 3) / 4);
                while (ifft_index < target) begin
                    @(posedge out_clk);
                end
                offset = 0.77 * step;
                #(offset);
            end
            POINT_BANK_WAIT: begin
                // the IFFT stalls until both bank pairs are full and the multiplexer waits
                ready_force_low = 1'b1;
                while (mux_pulses < 2 || quiet_cycles < 300) begin
                    @(negedge core_clk);
                end
                #(0.3);
            end
            POINT_MID_PACKET: begin
                target = second_grant_word();
                while (pkt_index < target) begin
                    @(posedge core_clk);
                end
                #(0.2);
            end
            default: begin
                finish_case();
                repeat (20) @(negedge core_clk);
            end
        endcase

        if (core_pin && out_pin) begin
            pins = "core_rst_n and out_rst_n";
        end else begin
            pins = core_pin ? "core_rst_n" : "out_rst_n";
        end
        $display("%s low at %0.3f ns, after %0d beats and %0d packet words of %s",
                 pins, $realtime, ifft_index, pkt_index, case_name);
        ready_pattern = READY_ALWAYS;
        reset_pulse(core_pin, out_pin, "reset_after", 1'b0);
        enable_x_checks();
        finish_case();
    endtask

    task automatic reset_run(input logic core_pin, input logic out_pin);
        for (integer step = 0; step < 8; step = step + 1) begin
            reset_in_traffic(core_pin, out_pin, POINT_MID_LAYER, step);
        end
        reset_in_traffic(core_pin, out_pin, POINT_BANK_WAIT, 0);
        reset_in_traffic(core_pin, out_pin, POINT_MID_PACKET, 0);
        reset_in_traffic(core_pin, out_pin, POINT_IDLE, 0);
    endtask

    // Test selection
    initial begin
        integer phase_ps;

        foreach (release_delay[i]) begin
            release_delay[i] = -1;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 0.943;
        end
        seed = 1;
        for (integer i = 0; i < test_name.len(); i = i + 1) begin
            seed = seed * 31 + test_name[i];
        end
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        main_random = shuffle(seed);
        core_random = shuffle(main_random ^ 32'h1234567);
        out_random = shuffle(core_random ^ 32'h7654321);
        phase_ps = below(shuffle(out_random), 2034);
        if ($value$plusargs("out_phase_ps=%d", phase_ps)) begin
            $display("out_clk phase %0d ps", phase_ps);
        end
        out_phase = phase_ps / 1000.0;

        #1.0;
        if (test_name == "workload") begin
            time_limit_ns = 150000.0;
            run_case("workload");
            if (first_mux_width == 0 || symbol_starts < 3) begin
                fail("workload: no multiplexer pulse or too few symbols to measure");
            end
            if (!failed) begin
                $display("FIGURE symbol_cycles %0d", first_mux_width);
                $display("FIGURE symbol_interval_cycles %0d",
                         $rtoi((symbol_time_last - symbol_time_before) / core_period + 0.5));
            end
        end else if (test_name == "layers_qm") begin
            pkt_gap_percent = 10;
            sch_gap_percent = 10;
            ready_pattern = READY_RANDOM;
            ready_percent = 90;
            run_case("layers_qm");
        end else if (test_name == "uci") begin
            pkt_gap_percent = 10;
            sch_gap_percent = 10;
            run_case("uci");
            run_case("uci_spans");
        end else if (test_name == "dmrs") begin
            ready_pattern = READY_RANDOM;
            ready_percent = 90;
            run_case("dmrs");
        end else if (test_name == "late_ack") begin
            release_rule = RELEASE_QUIET;
            run_case("late_ack");
            if (ack_latency < 0) begin
                fail("late_ack: no stat_ack_merged pulse after the first HARQ-ACK");
            end
            if (!failed) begin
                $display("FIGURE late_ack_cycles %0d", ack_latency);
            end
        end else if (test_name == "late_ack_contended") begin
            release_rule = RELEASE_AFTER_MUX;
            release_delay_count = 12;
            for (integer i = 0; i < 12; i = i + 1) begin
                release_delay[i] = (i == 0) ? -1 : 4 * (i - 1) + (i * i) / 4;
            end
            ready_pattern = READY_RANDOM;
            ready_percent = 85;
            run_case("late_ack_contended");
        end else if (test_name == "backpressure") begin
            pkt_gap_percent = 35;
            sch_gap_percent = 35;
            ready_pattern = READY_MIXED;
            ready_percent = 50;
            time_limit_ns = 400000.0;
            run_case("backpressure");
            run_case("random_slots");
        end else if (test_name == "errors") begin
            sch_gap_percent = 10;
            idle_after_reset = 1'b1;
            run_case("errors_grant");
            run_case("errors_packet");
            run_case("errors_order");
            run_case("errors_stream");
            run_case("errors_stream_zeros");
            run_case("errors_stream_wait");
            run_case("errors_payload");
            run_case("errors_length_short");
            run_case("errors_length_long");
        end else if (test_name == "reset_core") begin
            reset_run(1'b1, 1'b0);
        end else if (test_name == "reset_out") begin
            reset_run(1'b0, 1'b1);
        end else if (test_name == "reset_both") begin
            reset_run(1'b1, 1'b1);
        end else if (test_name == "lanes_tail") begin
            run_case("lanes_tail_pair");
            run_case("lanes_tail_random");
        end else if (test_name == "scan") begin
            run_case("scan_before");
            scan_session("scan_after");
            finish_case();
        end else begin
            fail({"unknown test '", test_name, "'"});
        end

        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
