// Parser testbench: drives a command file and logs the unit's events
`timescale 1ns / 1ps

module tb_parser;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst_n = 1'b0;
    reg  [31:0] pkt_data = 32'd0;
    reg         pkt_last = 1'b0;
    reg         pkt_valid = 1'b0;
    wire        pkt_ready;

    wire        seq_valid;
    reg         seq_ready = 1'b0;
    wire [31:0] seq_data;
    wire        seq_last;
    wire        job_valid;
    reg         job_ready = 1'b0;
    wire [1:0]  job_part;
    wire [10:0] job_a;
    wire [14:0] job_e;
    wire [7:0]  job_base;
    wire        job_zero;
    wire        pay_valid;
    reg         pay_ready = 1'b0;
    wire [31:0] pay_data;
    reg         job_done = 1'b0;
    reg         job_unfit = 1'b0;

    wire [8:0]  cfg_prb_count;
    wire [3:0]  cfg_symbols;
    wire [3:0]  cfg_qm;
    wire        cfg_two_layers;
    wire        cfg_dmrs_type;
    wire [1:0]  cfg_cdm_groups;
    wire [13:0] cfg_dmrs_mask;
    wire [30:0] cfg_c_init;
    wire [1:0]  cfg_ack_mode;
    wire [15:0] cfg_q_ack;
    wire [15:0] cfg_q_csi1;
    wire [15:0] cfg_q_csi2;
    wire [7:0]  cfg_csi2_base;
    wire [19:0] cfg_g_sch;
    wire [7:0]  cfg_slot;
    wire        grant_accept;
    wire        slot_start;
    reg         mux_done = 1'b0;

    wire [8:0]  rd_prb_count;
    wire [3:0]  rd_symbols;
    wire [3:0]  rd_qm;
    wire        rd_two_layers;
    wire        rd_dmrs_type;
    wire [1:0]  rd_cdm_groups;
    wire [13:0] rd_dmrs_mask;
    wire [30:0] rd_c_init;
    wire [7:0]  rd_slot;
    wire        rd_slot_valid;
    reg         rd_slot_done = 1'b0;

    wire        ack_valid;
    wire        ack_absent;
    wire        ack_two_bits;
    wire [1:0]  ack_bits;
    wire [15:0] ack_q;
    reg         ack_done = 1'b0;

    reg         sch_err = 1'b0;
    reg         layer_aborted = 1'b0;

    wire        stat_irq;
    wire        stat_busy;
    wire        stat_slot_done;
    wire [7:0]  stat_slot;
    wire [7:0]  stat_err;

    ultx_parser dut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .port_rst_n (rst_n),
        .pkt_data (pkt_data), .pkt_last (pkt_last), .pkt_valid (pkt_valid), .pkt_ready (pkt_ready),
        .seq_valid (seq_valid), .seq_ready (seq_ready), .seq_data (seq_data), .seq_last (seq_last),
        .job_valid (job_valid), .job_ready (job_ready), .job_part (job_part), .job_a (job_a),
        .job_e (job_e), .job_base (job_base), .job_zero (job_zero),
        .pay_valid (pay_valid), .pay_ready (pay_ready), .pay_data (pay_data), .job_done (job_done), .job_unfit (job_unfit),
        .cfg_prb_count (cfg_prb_count), .cfg_symbols (cfg_symbols), .cfg_qm (cfg_qm),
        .cfg_two_layers (cfg_two_layers), .cfg_dmrs_type (cfg_dmrs_type), .cfg_cdm_groups (cfg_cdm_groups),
        .cfg_dmrs_mask (cfg_dmrs_mask), .cfg_c_init (cfg_c_init), .cfg_ack_mode (cfg_ack_mode),
        .cfg_q_ack (cfg_q_ack), .cfg_q_csi1 (cfg_q_csi1), .cfg_q_csi2 (cfg_q_csi2),
        .cfg_csi2_base (cfg_csi2_base), .cfg_g_sch (cfg_g_sch), .cfg_slot (cfg_slot),
        .grant_accept (grant_accept), .slot_start (slot_start), .mux_done (mux_done),
        .rd_prb_count (rd_prb_count), .rd_symbols (rd_symbols), .rd_qm (rd_qm),
        .rd_two_layers (rd_two_layers), .rd_dmrs_type (rd_dmrs_type), .rd_cdm_groups (rd_cdm_groups),
        .rd_dmrs_mask (rd_dmrs_mask), .rd_c_init (rd_c_init), .rd_slot (rd_slot),
        .rd_slot_valid (rd_slot_valid), .rd_slot_done (rd_slot_done),
        .ack_valid (ack_valid), .ack_absent (ack_absent), .ack_two_bits (ack_two_bits),
        .ack_bits (ack_bits), .ack_q (ack_q), .ack_done (ack_done),
        .sch_err (sch_err), .layer_aborted (layer_aborted),
        .stat_irq (stat_irq), .stat_busy (stat_busy), .stat_slot_done (stat_slot_done),
        .stat_slot (stat_slot), .stat_err (stat_err)
    );

    integer log_file;
    integer errors = 0;
    integer cycle = 0;
    integer seed = 1;
    integer gap_max = 0;
    integer ready_percent = 70;
    integer mux_delay = 20;
    integer accept_cycle_ack = -1;
    integer window_start = 0;
    integer window_words = 0;
    reg     check_ack_latency = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("FAIL at cycle %0d: %0s", cycle, message);
            $fdisplay(log_file, "FAIL %0s", message);
        end
    endtask

    function chance;
        input integer percent;
        integer value;
        begin
            value = $random(seed);
            if (value < 0) begin
                value = -value;
            end
            chance = (value % 100) < percent;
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
            pick = (limit > 0) ? value % (limit + 1) : 0;
        end
    endfunction

    // encoder model
    reg         enc_busy = 1'b0;
    reg         enc_zero = 1'b0;
    integer     enc_words = 0;
    integer     enc_timer = 0;
    integer     jobs_since_accept = 0;

    always @(negedge clk) begin
        job_ready <= ~enc_busy & rst_n & chance(ready_percent);
        seq_ready <= ~enc_busy & rst_n & chance(ready_percent);
        pay_ready <= enc_busy & ~enc_zero & (enc_words > 0) & chance(ready_percent);
    end

    always @(posedge clk) begin
        job_done <= 1'b0;
        job_unfit <= 1'b0;
        if (!rst_n) begin
            enc_busy <= 1'b0;
            enc_words <= 0;
            enc_timer <= 0;
        end else begin
            if (job_valid & job_ready) begin
                if (enc_busy) begin
                    fail("job accepted while busy");
                end
                enc_busy <= 1'b1;
                enc_zero <= job_zero;
                enc_words <= job_zero ? 0 : (job_a + 31) / 32;
                enc_timer <= pick(6);
                job_unfit <= ~job_zero & (job_a == 11'd999);
                $fdisplay(log_file, "JOB %0d %0d %0d %0d %0d", job_part, job_a, job_e, job_base, job_zero);
            end else if (enc_busy) begin
                if (pay_valid & pay_ready) begin
                    $fdisplay(log_file, "PAY %08x", pay_data);
                    enc_words <= enc_words - 1;
                end else if (enc_words == 0) begin
                    if (enc_timer == 0) begin
                        enc_busy <= 1'b0;
                        job_done <= 1'b1;
                        jobs_since_accept <= jobs_since_accept + 1;
                    end else begin
                        enc_timer <= enc_timer - 1;
                    end
                end
            end
            if (seq_valid & seq_ready) begin
                $fdisplay(log_file, "SEQ %08x %0d", seq_data, seq_last);
            end
        end
    end

    // multiplexer model
    reg     mux_busy = 1'b0;
    integer mux_timer = 0;
    integer expected_parts = 0;
    integer starts = 0;

    always @(posedge clk) begin
        mux_done <= 1'b0;
        if (!rst_n) begin
            mux_busy <= 1'b0;
            starts <= 0;
        end else begin
            if (slot_start) begin
                if (mux_busy) begin
                    fail("slot started while the multiplexer runs");
                end
                if (jobs_since_accept < expected_parts) begin
                    fail("slot started before its parts were encoded");
                end
                if (enc_busy) begin
                    fail("slot started while the encoder runs");
                end
                $fdisplay(log_file, "START %0d", cfg_slot);
                mux_busy <= 1'b1;
                mux_timer <= pick(mux_delay);
                starts <= starts + 1;
            end else if (mux_busy) begin
                if (mux_timer == 0) begin
                    mux_busy <= 1'b0;
                    mux_done <= 1'b1;
                end else begin
                    mux_timer <= mux_timer - 1;
                end
            end
        end
    end

    // grid model
    reg     ack_pending = 1'b0;
    reg     ack_received = 1'b0;
    reg     ack_was_absent = 1'b0;
    reg     ack_mux_ended = 1'b0;
    integer ack_timer = 0;

    always @(posedge clk) begin
        ack_done <= 1'b0;
        if (!rst_n) begin
            ack_pending <= 1'b0;
            ack_received <= 1'b0;
        end else begin
            if (grant_accept) begin
                ack_pending <= cfg_ack_mode == 2'd1;
                ack_received <= 1'b0;
                ack_mux_ended <= 1'b0;
            end else begin
                if (mux_done) begin
                    ack_mux_ended <= 1'b1;
                end
                if (ack_valid) begin
                    if (!ack_pending | ack_received) begin
                        fail("HARQ-ACK command not expected");
                    end
                    if (ack_absent) begin
                        $fdisplay(log_file, "ACK 1");
                    end else begin
                        $fdisplay(log_file, "ACK 0 %0d %0d %0d", ack_two_bits, ack_bits, ack_q);
                    end
                    ack_received <= 1'b1;
                    ack_was_absent <= ack_absent;
                    ack_timer <= ack_absent ? 0 : pick(8);
                end else if (ack_pending & ack_received & (ack_was_absent | ack_mux_ended | mux_done)) begin
                    if (ack_timer == 0) begin
                        ack_done <= 1'b1;
                        ack_pending <= 1'b0;
                    end else begin
                        ack_timer <= ack_timer - 1;
                    end
                end
            end
        end
    end

    // readout model
    reg     rd_busy = 1'b0;
    integer rd_timer = 0;
    integer rd_copies = 0;

    always @(posedge clk) begin
        rd_slot_done <= 1'b0;
        if (!rst_n) begin
            rd_busy <= 1'b0;
            rd_copies <= 0;
        end else if (rd_slot_valid & ~rd_busy & ~rd_slot_done) begin
            rd_busy <= 1'b1;
            rd_timer <= pick(30);
            rd_copies <= rd_copies + 1;
            $fdisplay(log_file, "RD %0d %0d %0d %0d %0d %0d %0d %0d %0d", rd_slot, rd_prb_count, rd_symbols,
                      rd_qm, rd_two_layers, rd_dmrs_type, rd_cdm_groups, rd_dmrs_mask, rd_c_init);
        end else if (rd_busy) begin
            if (rd_timer == 0) begin
                rd_busy <= 1'b0;
                rd_slot_done <= 1'b1;
            end else begin
                rd_timer <= rd_timer - 1;
            end
        end
    end

    // grant and status monitors
    reg [7:0] err_seen = 8'd0;
    reg       irq_seen = 1'b0;

    always @(posedge clk) begin
        if (grant_accept) begin
            if (mux_busy) begin
                fail("grant accepted while the multiplexer runs");
            end
            if (ack_pending) begin
                fail("grant accepted before the HARQ-ACK was resolved");
            end
            if (rd_copies != starts) begin
                fail("grant accepted before the readout took its copy");
            end
            jobs_since_accept <= 0;
            expected_parts <= (cfg_ack_mode == 2'd2) + (cfg_q_csi1 != 16'd0) + (cfg_q_csi2 != 16'd0);
            $fdisplay(log_file, "ACCEPT %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                      cfg_slot, cfg_prb_count, cfg_symbols, cfg_qm, cfg_two_layers, cfg_dmrs_type,
                      cfg_cdm_groups, cfg_dmrs_mask, cfg_c_init, cfg_ack_mode, cfg_q_ack, cfg_q_csi1,
                      cfg_q_csi2, cfg_csi2_base, cfg_g_sch);
        end
        if (stat_err != err_seen) begin
            $fdisplay(log_file, "ERR %02x", stat_err);
            err_seen <= stat_err;
        end
        if (stat_irq != irq_seen) begin
            $fdisplay(log_file, "IRQ %0d", stat_irq);
            irq_seen <= stat_irq;
        end
        if (stat_slot_done) begin
            $fdisplay(log_file, "DONE %0d", stat_slot);
        end
        // the decode takes the cycle after the accepting edge and the
        // command register the next
        if (ack_valid & ~ack_absent & (accept_cycle_ack >= 0)) begin
            if (check_ack_latency & (cycle - accept_cycle_ack != 2)) begin
                fail("late HARQ-ACK not seen two cycles after its word was accepted");
            end
        end
    end

    // packet driver
    task send_word;
        input [31:0] data;
        input        last;
        integer      gap;
        begin
            gap = pick(gap_max);
            while (gap > 0) begin
                pkt_valid = 1'b0;
                @(negedge clk);
                gap = gap - 1;
            end
            pkt_data = data;
            pkt_last = last;
            pkt_valid = 1'b1;
            while (!pkt_ready) begin
                @(negedge clk);
            end
            @(posedge clk);
            window_words = window_words + 1;
            if (data[31:28] == 4'd5) begin
                accept_cycle_ack = cycle;
            end
            @(negedge clk);
            pkt_valid = 1'b0;
        end
    endtask

    wire quiet = ~dut.port_valid & ~dut.skid_valid & (dut.state == 4'd0) & ~job_valid & ~pay_valid & ~seq_valid
               & ~enc_busy & ~mux_busy & ~rd_busy & ~rd_slot_valid & ~dut.rd_pending & ~job_done
               & ~(ack_pending & ack_received & (ack_was_absent | ack_mux_ended))
               & ~((dut.phase == 2'd1) & (dut.part_started == dut.part_expected));

    // every output at its reset value
    task check_reset_values;
        begin
            if ((cfg_prb_count | cfg_symbols | cfg_qm | cfg_two_layers | cfg_dmrs_type | cfg_cdm_groups | cfg_dmrs_mask
                 | cfg_c_init | cfg_ack_mode | cfg_q_ack | cfg_q_csi1 | cfg_q_csi2 | cfg_csi2_base | cfg_g_sch | cfg_slot) != 0) begin
                fail("slot parameters not cleared by reset");
            end
            if ((rd_prb_count | rd_symbols | rd_qm | rd_two_layers | rd_dmrs_type | rd_cdm_groups | rd_dmrs_mask
                 | rd_c_init | rd_slot | rd_slot_valid) != 0) begin
                fail("readout copy not cleared by reset");
            end
            if ((stat_irq | stat_busy | stat_slot_done | stat_slot | stat_err | grant_accept | slot_start | job_valid
                 | pay_valid | seq_valid | ack_valid) != 0) begin
                fail("status or handshake output not cleared by reset");
            end
        end
    endtask

    task wait_quiet;
        integer stable;
        begin
            stable = 0;
            while (stable < 4) begin
                @(negedge clk);
                stable = quiet ? stable + 1 : 0;
            end
        end
    endtask

    // reset: a word offered during reset must not be taken, and a word
    // offered at release must be taken at the first edge after it
    task do_reset;
        input integer length;
        integer count;
        begin
            @(negedge clk);
            #0.2;
            rst_n = 1'b0;
            #0.01;
            if (pkt_ready) begin
                fail("pkt_ready did not fall with the reset");
            end
            pkt_valid = 1'b1;
            pkt_data = 32'h1000_0000;
            pkt_last = 1'b1;
            for (count = 0; count < length; count = count + 1) begin
                @(posedge clk);
                if (pkt_ready) begin
                    fail("pkt_ready high during reset");
                end
            end
            @(negedge clk);
            check_reset_values;
            pkt_valid = 1'b0;
            rst_n = 1'b1;
            $fdisplay(log_file, "RESET");
            pkt_data = 32'h1000_0000;
            pkt_last = 1'b1;
            pkt_valid = 1'b1;
            @(negedge clk);
            if (!pkt_ready) begin
                fail("pkt_ready not high in the first cycle after reset");
            end
            @(posedge clk);
            @(negedge clk);
            pkt_valid = 1'b0;
        end
    endtask

    reg [8*200-1:0] command_file;
    reg [8*200-1:0] log_name;
    integer        command;
    integer        status;
    reg [7:0]      letter;
    reg [31:0]     argument;
    reg [31:0]     second;

    initial begin
        if (!$value$plusargs("commands=%s", command_file)) begin
            command_file = "commands.txt";
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            log_name = "events.log";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        log_file = $fopen(log_name, "w");
        command = $fopen(command_file, "r");
        if (command == 0) begin
            $display("FAIL cannot open %0s", command_file);
            $finish;
        end
        repeat (5) @(negedge clk);
        check_reset_values;
        rst_n = 1'b1;
        @(negedge clk);
        status = $fscanf(command, " %c", letter);
        while (status == 1) begin
            case (letter)
                "P": begin
                    status = $fscanf(command, " %h %h", argument, second);
                    send_word(argument, second[0]);
                end
                "K": begin
                    status = $fscanf(command, " %h", argument);
                    check_ack_latency = 1'b1;
                    send_word(argument, 1'b1);
                    repeat (3) @(negedge clk);
                    check_ack_latency = 1'b0;
                end
                // words sent back to back must be taken one a cycle
                "S": begin
                    window_start = cycle;
                    window_words = 0;
                end
                "W": begin
                    status = $fscanf(command, " %d", argument);
                    if (cycle - window_start > window_words + argument) begin
                        fail("packet port slower than one word a cycle");
                    end
                end
                "I": begin
                    status = $fscanf(command, " %d", argument);
                    repeat (argument) @(negedge clk);
                end
                "Q": begin
                    wait_quiet;
                    $fdisplay(log_file, "BUSY %0d", stat_busy);
                end
                "G": begin
                    status = $fscanf(command, " %d %d %d", argument, second, mux_delay);
                    gap_max = argument;
                    ready_percent = second;
                end
                "E": begin
                    sch_err = 1'b1;
                    @(negedge clk);
                    sch_err = 1'b0;
                end
                "A": begin
                    status = $fscanf(command, " %d", argument);
                    layer_aborted = argument[0];
                    repeat (6) @(negedge clk);
                end
                "R": begin
                    status = $fscanf(command, " %d", argument);
                    do_reset(argument);
                end
                default: begin
                    fail("unknown command");
                end
            endcase
            status = $fscanf(command, " %c", letter);
        end
        wait_quiet;
        $fdisplay(log_file, "END %0d", errors);
        $fclose(log_file);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL time-out");
        $fdisplay(log_file, "FAIL time-out");
        $fclose(log_file);
        $finish;
    end

endmodule
