`timescale 1ns/1ps

// Scan shift, capture and unload through every chain of a stitched netlist.
// scan_chains.vh comes from scripts/scan_chains.py for the netlist under test.
module scan_shift_tb;

    localparam integer EXPECTED_CHAINS = 20;
    localparam integer RESET_CYCLES = 22;
    localparam integer SETTLE_CYCLES = 20;
    localparam integer REPORT_LIMIT = 20;

    reg         core_clk = 1'b0;
    reg         out_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         out_rst_n = 1'b0;
    reg  [31:0] pkt_data = 32'd0;
    reg         pkt_last = 1'b0;
    reg         pkt_valid = 1'b0;
    wire        pkt_ready;
    reg  [63:0] sch_tdata = 64'd0;
    reg         sch_tlast = 1'b0;
    reg         sch_tvalid = 1'b0;
    wire        sch_tready;
    wire [63:0] ifft_tdata;
    wire [7:0]  ifft_tuser;
    wire        ifft_tlast;
    wire        ifft_tvalid;
    reg         ifft_tready = 1'b1;
    wire        stat_irq;
    wire        stat_busy;
    wire        stat_slot_done;
    wire [7:0]  stat_slot;
    wire [7:0]  stat_err;
    wire        stat_mux_sym;
    wire        stat_ack_merged;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [19:0] scan_in = 20'd0;
    wire [19:0] scan_out;

    ultx dut (
        .core_clk(core_clk),
        .out_clk(out_clk),
        .core_rst_n(core_rst_n),
        .out_rst_n(out_rst_n),
        .pkt_data(pkt_data),
        .pkt_last(pkt_last),
        .pkt_valid(pkt_valid),
        .pkt_ready(pkt_ready),
        .sch_tdata(sch_tdata),
        .sch_tlast(sch_tlast),
        .sch_tvalid(sch_tvalid),
        .sch_tready(sch_tready),
        .ifft_tdata(ifft_tdata),
        .ifft_tuser(ifft_tuser),
        .ifft_tlast(ifft_tlast),
        .ifft_tvalid(ifft_tvalid),
        .ifft_tready(ifft_tready),
        .stat_irq(stat_irq),
        .stat_busy(stat_busy),
        .stat_slot_done(stat_slot_done),
        .stat_slot(stat_slot),
        .stat_err(stat_err),
        .stat_mux_sym(stat_mux_sym),
        .stat_ack_merged(stat_ack_merged),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    `include "scan_chains.vh"

    // Both clocks at 100 MHz, in phase: rising at 5 ns of each 10 ns period
    always #5 begin
        core_clk = ~core_clk;
        out_clk = ~out_clk;
    end

    // Inputs change 0.5 ns into a period, outputs are strobed 0.5 ns before
    // the rising edge, so a lockup latch at a chain's end is open by then
    localparam real DRIVE_NS = 0.5;
    localparam real STROBE_NS = 4.0;
    localparam real REST_NS = 5.5;

    reg [2*MAX_LENGTH-1:0] load_bits [0:CHAIN_COUNT-1];
    reg [MAX_LENGTH:0]     unload_bits [0:CHAIN_COUNT-1];
    reg [FLOP_COUNT-1:0]   loaded;
    reg [FLOP_COUNT-1:0]   captured;
    integer seed;
    integer errors = 0;
    integer unknowns = 0;
    integer chain;
    integer element;
    integer step;
    integer offset;
    integer length;
    integer changed;
    integer captured_unknown;
    integer memory_changes;
    integer exit_changes;
    reg     expected;

    // Every flop against the logical bit it should hold
    task check_flops;
        input [8*24-1:0] phase;
        input integer shifts;
        input integer pattern;
        begin
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                offset = chain_offset[chain];
                for (element = 0; element < chain_length[chain]; element = element + 1) begin
                    if (pattern == 0) begin
                        expected = load_bits[chain][shifts - 1 - element] ^ flop_parity[offset + element];
                    end else begin
                        expected = unload_bits[chain][shifts - 1 - element] ^ flop_parity[offset + element];
                    end
                    if (flop_state[offset + element] !== expected) begin
                        errors = errors + 1;
                        if (errors <= REPORT_LIMIT) begin
                            $display("scan-shift: %0s, chain %0d flop %0d holds %b, expected %b",
                                     phase, chain, element, flop_state[offset + element], expected);
                        end
                    end
                end
            end
        end
    endtask

    task strobe_out;
        input integer chain_index;
        input wanted;
        input integer where;
        begin
            if (scan_out[chain_index] !== 1'b0 && scan_out[chain_index] !== 1'b1) begin
                unknowns = unknowns + 1;
                errors = errors + 1;
                if (errors <= REPORT_LIMIT) begin
                    $display("scan-shift: scan_out[%0d] is %b at bit %0d", chain_index, scan_out[chain_index], where);
                end
            end else if (scan_out[chain_index] !== wanted) begin
                errors = errors + 1;
                if (errors <= REPORT_LIMIT) begin
                    $display("scan-shift: scan_out[%0d] is %b at bit %0d, expected %b",
                             chain_index, scan_out[chain_index], where, wanted);
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        load_chains;
        if (CHAIN_COUNT != EXPECTED_CHAINS) begin
            $display("scan-shift: FAIL, %0d chains in the netlist, %0d expected", CHAIN_COUNT, EXPECTED_CHAINS);
            $finish;
        end
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            for (step = 0; step < 2 * MAX_LENGTH; step = step + 1) begin
                load_bits[chain][step] = $random(seed);
            end
            for (step = 0; step <= MAX_LENGTH; step = step + 1) begin
                unload_bits[chain][step] = $random(seed);
            end
        end

        // Functional reset, so that the synchronizers outside the chains are known
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        fill_memories;

        // Entry: scan_mode, then scan_en
        #DRIVE_NS;
        scan_mode = 1'b1;
        @(negedge core_clk);
        #DRIVE_NS;
        scan_en = 1'b1;
        @(negedge core_clk);

        // Load one pattern and unload it while loading the next
        for (step = 0; step < 2 * MAX_LENGTH; step = step + 1) begin
            #DRIVE_NS;
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                scan_in[chain] = load_bits[chain][step];
            end
            #STROBE_NS;
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                length = chain_length[chain];
                if (step >= length) begin
                    strobe_out(chain, load_bits[chain][step - length] ^ chain_parity[chain], step - length);
                end
            end
            if (step == MAX_LENGTH) begin
                check_flops("after the first load", step, 0);
            end
            #REST_NS;
        end
        // One capture edge, with the last load strobed in the same period
        #DRIVE_NS;
        scan_en = 1'b0;
        #STROBE_NS;
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            length = chain_length[chain];
            strobe_out(chain, load_bits[chain][2 * MAX_LENGTH - length] ^ chain_parity[chain], 2 * MAX_LENGTH - length);
        end
        check_flops("before capture", 2 * MAX_LENGTH, 0);
        loaded = flop_state;
        #REST_NS;

        // Unload what was captured
        for (step = 0; step <= MAX_LENGTH; step = step + 1) begin
            #DRIVE_NS;
            scan_en = 1'b1;
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                scan_in[chain] = unload_bits[chain][step];
            end
            #STROBE_NS;
            if (step == 0) begin
                captured = flop_state;
                changed = 0;
                captured_unknown = 0;
                for (element = 0; element < FLOP_COUNT; element = element + 1) begin
                    if (captured[element] !== 1'b0 && captured[element] !== 1'b1) begin
                        captured_unknown = captured_unknown + 1;
                    end else if (captured[element] !== loaded[element]) begin
                        changed = changed + 1;
                    end
                end
                if (captured_unknown > 0) begin
                    $display("scan-shift: %0d flops captured an unknown value", captured_unknown);
                end
            end
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                offset = chain_offset[chain];
                length = chain_length[chain];
                if (step < length) begin
                    element = length - 1 - step;
                    strobe_out(chain, captured[offset + element] ^ flop_parity[offset + element] ^ chain_parity[chain],
                               element);
                end else begin
                    strobe_out(chain, unload_bits[chain][step - length] ^ chain_parity[chain], step - length);
                end
            end
            #REST_NS;
        end
        #DRIVE_NS;
        #STROBE_NS;
        check_flops("after the unload", MAX_LENGTH + 1, 1);
        check_memories(memory_changes);
        #REST_NS;

        // Exit: scan_en low, resets held, scan_mode low before the resets rise
        #DRIVE_NS;
        scan_en = 1'b0;
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        repeat (RESET_CYCLES - 2) @(negedge core_clk);
        #DRIVE_NS;
        scan_mode = 1'b0;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        check_memories(exit_changes);

        // Verdict
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            $display("scan-shift: chain %0d, %0d flops", chain, chain_length[chain]);
        end
        $display("scan-shift: %0d flops shifted, %0d took a new value in capture", FLOP_COUNT, changed);
        $display("scan-shift: %0d memory words changed by shift and capture, %0d after the exit",
                 memory_changes, exit_changes);
        if (changed == 0) begin
            $display("scan-shift: the capture edge changed no flop");
        end
        if (errors == 0 && changed > 0 && memory_changes == 0 && exit_changes == 0) begin
            $display("scan-shift: PASS");
        end else begin
            $display("scan-shift: FAIL, %0d mismatches (%0d unknown at scan_out), %0d memory words changed",
                     errors, unknowns, (exit_changes > memory_changes) ? exit_changes : memory_changes);
        end
        $finish;
    end

endmodule
