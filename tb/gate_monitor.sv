// Clock gates during idle time, bound into the top-level bench for an RTL run of our own
module ultx_gate_monitor;

    // Every gate must be off once the pins have been idle this many core cycles
    localparam integer IDLE_CYCLES = 16;
    localparam integer GATES = 35;

    wire [GATES-1:0] gated_clocks;
    string           gate_names [0:GATES-1];

    assign gated_clocks[0] = ultx_tb.dut.u_parser.u_gate.gated_clk;
    assign gated_clocks[1] = ultx_tb.dut.u_encoder.u_gate.gated_clk;
    assign gated_clocks[2] = ultx_tb.dut.u_encoder.u_rel.u_gate.gated_clk;
    assign gated_clocks[3] = ultx_tb.dut.u_store.u_gate.gated_clk;
    assign gated_clocks[4] = ultx_tb.dut.u_store.u_ack.u_gate.gated_clk;
    assign gated_clocks[5] = ultx_tb.dut.u_store.u_csi.u_gate.gated_clk;
    assign gated_clocks[6] = ultx_tb.dut.u_sch.u_gate.gated_clk;
    assign gated_clocks[7] = ultx_tb.dut.u_sch.u_sch0.u_gate.gated_clk;
    assign gated_clocks[8] = ultx_tb.dut.u_sch.u_sch1.u_gate.gated_clk;
    assign gated_clocks[9] = ultx_tb.dut.u_mux.u_gate.gated_clk;
    assign gated_clocks[10] = ultx_tb.dut.u_grid.u_gate.gated_clk;
    assign gated_clocks[11] = ultx_tb.dut.u_grid.u_l0a.u_gate.gated_clk;
    assign gated_clocks[12] = ultx_tb.dut.u_grid.u_l0b.u_gate.gated_clk;
    assign gated_clocks[13] = ultx_tb.dut.u_grid.u_l1a.u_gate.gated_clk;
    assign gated_clocks[14] = ultx_tb.dut.u_grid.u_l1b.u_gate.gated_clk;
    assign gated_clocks[15] = ultx_tb.dut.u_readout.u_gate.gated_clk;
    assign gated_clocks[16] = ultx_tb.dut.u_fifo.u_write_gate.gated_clk;
    assign gated_clocks[17] = ultx_tb.dut.u_fifo.u_read_gate.gated_clk;
    assign gated_clocks[18] = ultx_tb.dut.u_mapper.u_gate.gated_clk;
    assign gated_clocks[19] = ultx_tb.dut.u_fifo.entry[0].u_gate.gated_clk;
    assign gated_clocks[20] = ultx_tb.dut.u_fifo.entry[1].u_gate.gated_clk;
    assign gated_clocks[21] = ultx_tb.dut.u_fifo.entry[2].u_gate.gated_clk;
    assign gated_clocks[22] = ultx_tb.dut.u_fifo.entry[3].u_gate.gated_clk;
    assign gated_clocks[23] = ultx_tb.dut.u_fifo.entry[4].u_gate.gated_clk;
    assign gated_clocks[24] = ultx_tb.dut.u_fifo.entry[5].u_gate.gated_clk;
    assign gated_clocks[25] = ultx_tb.dut.u_fifo.entry[6].u_gate.gated_clk;
    assign gated_clocks[26] = ultx_tb.dut.u_fifo.entry[7].u_gate.gated_clk;
    assign gated_clocks[27] = ultx_tb.dut.u_fifo.entry[8].u_gate.gated_clk;
    assign gated_clocks[28] = ultx_tb.dut.u_fifo.entry[9].u_gate.gated_clk;
    assign gated_clocks[29] = ultx_tb.dut.u_fifo.entry[10].u_gate.gated_clk;
    assign gated_clocks[30] = ultx_tb.dut.u_fifo.entry[11].u_gate.gated_clk;
    assign gated_clocks[31] = ultx_tb.dut.u_fifo.entry[12].u_gate.gated_clk;
    assign gated_clocks[32] = ultx_tb.dut.u_fifo.entry[13].u_gate.gated_clk;
    assign gated_clocks[33] = ultx_tb.dut.u_fifo.entry[14].u_gate.gated_clk;
    assign gated_clocks[34] = ultx_tb.dut.u_fifo.entry[15].u_gate.gated_clk;

    initial begin
        gate_names[0] = "parser";
        gate_names[1] = "UCI encoder";
        gate_names[2] = "REL wrapper";
        gate_names[3] = "coded-UCI store";
        gate_names[4] = "ACK wrapper";
        gate_names[5] = "CSI wrapper";
        gate_names[6] = "shared-channel buffer";
        gate_names[7] = "SCH0 wrapper";
        gate_names[8] = "SCH1 wrapper";
        gate_names[9] = "multiplexer";
        gate_names[10] = "grid controller";
        gate_names[11] = "L0A wrapper";
        gate_names[12] = "L0B wrapper";
        gate_names[13] = "L1A wrapper";
        gate_names[14] = "L1B wrapper";
        gate_names[15] = "readout";
        gate_names[16] = "FIFO write side";
        gate_names[17] = "FIFO read side";
        gate_names[18] = "mapper";
        gate_names[19] = "FIFO entry 0";
        gate_names[20] = "FIFO entry 1";
        gate_names[21] = "FIFO entry 2";
        gate_names[22] = "FIFO entry 3";
        gate_names[23] = "FIFO entry 4";
        gate_names[24] = "FIFO entry 5";
        gate_names[25] = "FIFO entry 6";
        gate_names[26] = "FIFO entry 7";
        gate_names[27] = "FIFO entry 8";
        gate_names[28] = "FIFO entry 9";
        gate_names[29] = "FIFO entry 10";
        gate_names[30] = "FIFO entry 11";
        gate_names[31] = "FIFO entry 12";
        gate_names[32] = "FIFO entry 13";
        gate_names[33] = "FIFO entry 14";
        gate_names[34] = "FIFO entry 15";
    end

    // idle: both resets high, no test mode, nothing offered on any port and no slot in progress
    wire idle = ultx_tb.core_rst_n & ultx_tb.out_rst_n & ~ultx_tb.scan_en & ~ultx_tb.scan_mode
              & ~ultx_tb.pkt_valid & ~ultx_tb.sch_tvalid & ~ultx_tb.ifft_tvalid & ~ultx_tb.stat_busy;

    integer idle_cycles = 0;
    integer watched = 0;

    always @(posedge ultx_tb.core_clk) begin
        idle_cycles = idle ? idle_cycles + 1 : 0;
        if (idle_cycles > IDLE_CYCLES) begin
            watched = watched + 1;
        end
    end

    genvar i;
    generate
        for (i = 0; i < GATES; i = i + 1) begin : g_gate
            always @(posedge gated_clocks[i]) begin
                if (idle && idle_cycles >= IDLE_CYCLES) begin
                    ultx_tb.fail($sformatf("%0s clock gate open after %0d idle core cycles",
                                           gate_names[i], idle_cycles));
                end
            end
        end
    endgenerate

    final begin
        $display("gate monitor: %0d idle core cycles watched", watched);
    end

endmodule

bind ultx_tb ultx_gate_monitor u_gate_monitor ();
