`timescale 1ns/1ps

// Unit testbench of ultx_uci_encoder against the reference model's store words
module tb_uci_encoder #(
    parameter SELECTORS = 4
);

    localparam integer JOB_WORDS = 262144;
    integer job_timeout;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         seq_valid = 1'b0;
    wire        seq_ready;
    reg  [31:0] seq_data = 32'd0;
    reg         seq_last = 1'b0;
    reg         job_valid = 1'b0;
    wire        job_ready;
    reg  [1:0]  job_part = 2'd0;
    reg  [10:0] job_a = 11'd0;
    reg  [14:0] job_e = 15'd0;
    reg  [7:0]  job_base = 8'd0;
    reg         job_zero = 1'b0;
    reg         pay_valid = 1'b0;
    wire        pay_ready;
    reg  [31:0] pay_data = 32'd0;
    wire        job_done;
    wire        job_unfit;
    wire        enc_we;
    wire        enc_sel;
    wire [7:0]  enc_addr;
    wire [63:0] enc_wdata;

    always #0.5 clk = ~clk;

    ultx_uci_encoder #(
        .SELECTORS (SELECTORS)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .seq_valid (seq_valid),
        .seq_ready (seq_ready),
        .seq_data  (seq_data),
        .seq_last  (seq_last),
        .job_valid (job_valid),
        .job_ready (job_ready),
        .job_part  (job_part),
        .job_a     (job_a),
        .job_e     (job_e),
        .job_base  (job_base),
        .job_zero  (job_zero),
        .pay_valid (pay_valid),
        .pay_ready (pay_ready),
        .pay_data  (pay_data),
        .job_done  (job_done),
        .job_unfit (job_unfit),
        .enc_we    (enc_we),
        .enc_sel   (enc_sel),
        .enc_addr  (enc_addr),
        .enc_wdata (enc_wdata)
    );

    // case files
    reg  [31:0] sequence_words [0:511];
    reg  [31:0] job_words [0:JOB_WORDS - 1];
    reg  [63:0] expected [0:255];
    reg  [31:0] payload [0:63];

    // store image as the encoder writes it
    reg  [63:0] store [0:511];
    integer     writes [0:511];
    integer     write_count;
    integer     done_count;
    integer     unfit_count;
    integer     unfit_alone;
    integer     last_write_cycle;
    integer     done_cycle;
    integer     cycle;
    integer     bad_port;

    initial begin
        cycle = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (rst_n & enc_we) begin
            store[{enc_sel, enc_addr}] <= enc_wdata;
            writes[{enc_sel, enc_addr}] <= writes[{enc_sel, enc_addr}] + 1;
            write_count <= write_count + 1;
            last_write_cycle <= cycle;
        end
        if (rst_n & job_done) begin
            done_count <= done_count + 1;
            done_cycle <= cycle;
        end
        if (rst_n & job_unfit) begin
            unfit_count <= unfit_count + 1;
            if (!job_done) begin
                unfit_alone <= unfit_alone + 1;
            end
        end
    end

    // seeded gaps on every valid
    integer seed;
    integer gap_limit;
    reg     abort_traffic = 1'b0;

    function integer gap;
        input integer unused;
        integer draw;
        begin
            draw = $random(seed);
            if (draw < 0) begin
                draw = -draw;
            end
            gap = (gap_limit == 0) ? 0 : (draw % (gap_limit + 1));
        end
    endfunction

    task load_sequence;
        integer index;
        integer wait_cycles;
        begin
            index = 0;
            @(negedge clk);
            while (index < 512) begin
                wait_cycles = gap(0);
                while (wait_cycles > 0) begin
                    seq_valid = 1'b0;
                    wait_cycles = wait_cycles - 1;
                    @(negedge clk);
                end
                seq_valid = 1'b1;
                seq_data = sequence_words[index];
                seq_last = index == 511;
                @(posedge clk);
                if (seq_ready) begin
                    index = index + 1;
                end
                @(negedge clk);
            end
            seq_valid = 1'b0;
            seq_last = 1'b0;
        end
    endtask

    task send_payload;
        input integer count;
        integer index;
        integer wait_cycles;
        begin
            index = 0;
            @(negedge clk);
            while ((index < count) && !abort_traffic) begin
                wait_cycles = gap(0);
                while (wait_cycles > 0) begin
                    pay_valid = 1'b0;
                    wait_cycles = wait_cycles - 1;
                    @(negedge clk);
                end
                pay_valid = 1'b1;
                pay_data = payload[index];
                @(posedge clk);
                if (pay_ready) begin
                    index = index + 1;
                end
                @(negedge clk);
            end
            pay_valid = 1'b0;
        end
    endtask

    task send_job;
        begin
            @(negedge clk);
            job_valid = 1'b1;
            @(posedge clk);
            while (!job_ready && !abort_traffic) begin
                @(posedge clk);
            end
            @(negedge clk);
            job_valid = 1'b0;
        end
    endtask

    // Both sides of these ports reset on the same edge, so from the second
    // cycle of a reset on nothing may be ready or written. From then on no
    // handshake output may be unknown, which only a four-state run can see.
    reg     reset_seen = 1'b0;
    reg     reset_done = 1'b0;
    integer unknown_port = 0;

    always @(posedge clk) begin
        reset_seen <= ~rst_n;
        if (reset_seen) begin
            reset_done <= 1'b1;
        end
        if (reset_seen & ~rst_n & (seq_ready | job_ready | pay_ready | enc_we | job_done | job_unfit)) begin
            bad_port = bad_port + 1;
        end
        if (reset_done & ((^{seq_ready, job_ready, pay_ready, enc_we, job_done, job_unfit}) === 1'bx)) begin
            unknown_port = unknown_port + 1;
        end
    end

    integer job_start [0:1023];
    integer job_total;
    integer passed;
    integer failed;
    integer word_count;
    integer index;
    integer address;
    integer errors;
    integer start_cycle;
    integer pointer;
    integer round;
    integer short_run;
    integer job_number;
    reg [31:0] header;
    reg        job_is_zero;
    reg        unfit_expected;

    // set up the ports and expected words of job number from the case file
    task prepare_job;
        input integer number;
        begin
            pointer = job_start[number];
            header = job_words[pointer];
            job_a = header[10:0];
            job_part = header[13:12];
            job_is_zero = header[15];
            job_zero = header[15];
            unfit_expected = header[14];
            job_base = header[23:16];
            job_e = job_words[pointer + 1];
            word_count = job_words[pointer + 2];
            for (index = 0; index < word_count; index = index + 1) begin
                payload[index] = job_words[pointer + 3 + index];
            end
            pointer = pointer + 3 + word_count;
            word_count = job_words[pointer];
            for (index = 0; index < word_count; index = index + 1) begin
                expected[index] = {job_words[pointer + 2 + 2 * index], job_words[pointer + 1 + 2 * index]};
            end
            for (index = 0; index < 512; index = index + 1) begin
                writes[index] = 0;
                store[index] = 64'd0;
            end
            write_count = 0;
            done_count = 0;
            unfit_count = 0;
            unfit_alone = 0;
            start_cycle = cycle;
        end
    endtask

    // every expected word written once, nothing else, and job_done after the last write
    task check_job;
        input integer number;
        begin
            while ((done_count == 0) && (cycle - start_cycle < job_timeout)) begin
                @(posedge clk);
            end
            repeat (4) @(posedge clk);
            errors = 0;
            for (index = 0; index < word_count; index = index + 1) begin
                address = {(job_part != 2'd0), 8'd0} + ((job_base + index) % 256);
                if ((writes[address] != 1) || (store[address] !== expected[index])) begin
                    if (errors < 4) begin
                        $display("  word %0d: written %0d times, got %h, expected %h",
                                 index, writes[address], store[address], expected[index]);
                    end
                    errors = errors + 1;
                end
            end
            if (write_count != word_count) begin
                $display("  %0d writes for %0d words", write_count, word_count);
                errors = errors + 1;
            end
            if (done_count != 1) begin
                $display("  job_done pulsed %0d times", done_count);
                errors = errors + 1;
            end else if ((word_count > 0) && (done_cycle <= last_write_cycle)) begin
                $display("  job_done before the last write");
                errors = errors + 1;
            end
            if ((unfit_count != (unfit_expected ? 1 : 0)) || (unfit_alone != 0)) begin
                $display("  job_unfit pulsed %0d times, %0d without job_done", unfit_count, unfit_alone);
                errors = errors + 1;
            end
            if (errors == 0) begin
                passed = passed + 1;
                $display("job %0d A=%0d E=%0d part=%0d zero=%0d gaps=%0d selectors=%0d: pass in %0d cycles",
                         number, job_a, job_e, job_part, job_is_zero, gap_limit, SELECTORS, done_cycle - start_cycle);
            end else begin
                failed = failed + 1;
                $display("job %0d A=%0d E=%0d part=%0d zero=%0d gaps=%0d selectors=%0d: FAIL",
                         number, job_a, job_e, job_part, job_is_zero, gap_limit, SELECTORS);
            end
            $fflush;
        end
    endtask

    task run_job;
        input integer number;
        begin
            prepare_job(number);
            fork
                send_job;
                send_payload(job_is_zero ? 0 : (job_a + 31) / 32);
            join
            check_job(number);
        end
    endtask

    // A reset in mid-job, held for the specification's 22 cycles, must leave
    // the reliability memory intact and the next job correct.
    task reset_during_job;
        input integer number;
        input integer delay;
        begin
            prepare_job(number);
            fork
                send_job;
                send_payload(job_is_zero ? 0 : (job_a + 31) / 32);
                begin
                    repeat (delay) @(posedge clk);
                    @(negedge clk);
                    rst_n = 1'b0;
                    abort_traffic = 1'b1;
                end
            join
            @(negedge clk);
            job_valid = 1'b0;
            pay_valid = 1'b0;
            repeat (21) @(negedge clk);
            abort_traffic = 1'b0;
            rst_n = 1'b1;
            $display("reset after %0d cycles of job %0d", delay, number);
            run_job(number);
        end
    endtask

    // a second load of the same sequence offered while a job runs waits for it
    task load_during_job;
        input integer number;
        begin
            prepare_job(number);
            fork
                send_job;
                send_payload(job_is_zero ? 0 : (job_a + 31) / 32);
                begin
                    repeat (20) @(posedge clk);
                    load_sequence;
                end
            join
            check_job(number);
            $display("sequence reloaded during job %0d", number);
        end
    endtask

    initial begin
        seed = 1;
        gap_limit = 2;
        bad_port = 0;
        write_count = 0;
        done_count = 0;
        unfit_count = 0;
        unfit_alone = 0;
        passed = 0;
        failed = 0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("timeout=%d", job_timeout)) begin
            job_timeout = 200000;
        end
        $readmemh("sequence.hex", sequence_words);
        $readmemh("jobs.hex", job_words);

        // index the jobs
        job_total = 0;
        pointer = 0;
        while (job_words[pointer] !== 32'hffffffff) begin
            job_start[job_total] = pointer;
            job_total = job_total + 1;
            pointer = pointer + 3 + job_words[pointer + 2];
            pointer = pointer + 1 + 2 * job_words[pointer];
        end

        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        gap_limit = 3;
        load_sequence;

        // every job with gaps on the handshakes, then back to back; a short
        // run (+jobs=) takes the first jobs once
        if ($value$plusargs("jobs=%d", short_run)) begin
            gap_limit = 1;
            for (job_number = 0; job_number < short_run; job_number = job_number + 1) begin
                run_job(job_number);
            end
        end else begin
            for (round = 0; round < 2; round = round + 1) begin
                gap_limit = (round == 0) ? 3 : 0;
                for (job_number = 0; job_number < job_total; job_number = job_number + 1) begin
                    run_job(job_number);
                end
            end

            // resets at several points of a two-block job and of a parity-check job
            gap_limit = 1;
            reset_during_job(48, 30);
            reset_during_job(48, 900);
            reset_during_job(48, 4000);
            reset_during_job(15, 2);
            reset_during_job(15, 120);
            load_during_job(47);
            run_job(24);
        end

        if (bad_port != 0) begin
            $display("ready or write seen during reset in %0d cycles", bad_port);
            failed = failed + 1;
        end
        if (unknown_port != 0) begin
            $display("handshake output unknown in %0d cycles", unknown_port);
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
