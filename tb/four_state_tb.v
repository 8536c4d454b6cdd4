`timescale 1ps/1ps

// Four-state run of a gate netlist: no control output may be unknown after reset
module four_state_tb;

    localparam integer CORE_HIGH_PS = 471;
    localparam integer CORE_LOW_PS = 472;
    localparam integer OUT_HALF_PS = 1017;
    localparam integer RESET_PS = 20000;
    localparam integer SETTLE_CYCLES = 8;
    localparam integer CHECK_CYCLES = 400;
    localparam integer REPORT_LIMIT = 20;

    reg         core_clk = 1'b0;
    reg         out_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         out_rst_n = 1'b1;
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

    // Clocks, out_clk started off phase
    always begin
        #CORE_LOW_PS core_clk = 1'b1;
        #CORE_HIGH_PS core_clk = 1'b0;
    end

    initial begin
        #700;
        forever #OUT_HALF_PS out_clk = ~out_clk;
    end

    // Control outputs of each domain
    wire [22:0] core_controls = {pkt_ready, sch_tready, stat_irq, stat_busy, stat_slot_done,
                                 stat_slot, stat_err, stat_mux_sym, stat_ack_merged};
    wire [9:0]  out_controls = {ifft_tvalid, ifft_tlast, ifft_tuser};

    reg     checking = 1'b0;
    integer failures = 0;
    integer core_samples = 0;
    integer out_samples = 0;
    integer data_unknown = 0;

    task report_core;
        begin
            if (^pkt_ready === 1'bx) $display("four-state: pkt_ready = %b", pkt_ready);
            if (^sch_tready === 1'bx) $display("four-state: sch_tready = %b", sch_tready);
            if (^stat_irq === 1'bx) $display("four-state: stat_irq = %b", stat_irq);
            if (^stat_busy === 1'bx) $display("four-state: stat_busy = %b", stat_busy);
            if (^stat_slot_done === 1'bx) $display("four-state: stat_slot_done = %b", stat_slot_done);
            if (^stat_slot === 1'bx) $display("four-state: stat_slot = %b", stat_slot);
            if (^stat_err === 1'bx) $display("four-state: stat_err = %b", stat_err);
            if (^stat_mux_sym === 1'bx) $display("four-state: stat_mux_sym = %b", stat_mux_sym);
            if (^stat_ack_merged === 1'bx) $display("four-state: stat_ack_merged = %b", stat_ack_merged);
        end
    endtask

    task report_out;
        begin
            if (^ifft_tvalid === 1'bx) $display("four-state: ifft_tvalid = %b", ifft_tvalid);
            if (^ifft_tlast === 1'bx) $display("four-state: ifft_tlast = %b", ifft_tlast);
            if (^ifft_tuser === 1'bx) $display("four-state: ifft_tuser = %b", ifft_tuser);
        end
    endtask

    // Sampled mid-cycle, on each domain's falling edge
    always @(negedge core_clk) begin
        if (checking) begin
            core_samples = core_samples + 1;
            if (^core_controls === 1'bx) begin
                failures = failures + 1;
                if (failures <= REPORT_LIMIT) begin
                    $display("four-state: unknown core output at %0d ps, core cycle %0d of the check",
                             $time, core_samples);
                    report_core;
                end
            end
        end
    end

    always @(negedge out_clk) begin
        if (checking) begin
            out_samples = out_samples + 1;
            if (^out_controls === 1'bx) begin
                failures = failures + 1;
                if (failures <= REPORT_LIMIT) begin
                    $display("four-state: unknown output-domain output at %0d ps, out cycle %0d of the check",
                             $time, out_samples);
                    report_out;
                end
            end
            if (^ifft_tdata === 1'bx) begin
                data_unknown = data_unknown + 1;
            end
        end
    end

    // Both resets at the minimum length, released between edges
    initial begin
        #5300;
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        #RESET_PS;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        $display("four-state: both resets held %0d ps, released at %0d ps", RESET_PS, $time);

        repeat (SETTLE_CYCLES) @(posedge core_clk);
        @(posedge core_clk);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge core_clk);
        #1;
        checking = 1'b0;

        $display("four-state: %0d core and %0d out_clk cycles sampled from %0d core cycles after release",
                 core_samples, out_samples, SETTLE_CYCLES);
        if (data_unknown > 0) begin
            $display("four-state: note: ifft_tdata had unknown bits in %0d out_clk cycles", data_unknown);
        end
        if (failures == 0 && core_samples > 0 && out_samples > 0) begin
            $display("four-state: PASS, no control output unknown");
        end else begin
            $display("four-state: FAIL, %0d samples with an unknown control output", failures);
        end
        $finish;
    end

endmodule
