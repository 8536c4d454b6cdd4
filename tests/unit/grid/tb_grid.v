// Unit bench of the coded-UCI store, the grid controller and the readout's
// core side. The runner writes one line of slot settings per slot and one
// line per multiplexer cycle; the bench plays them, sends the late HARQ-ACK
// where a slot asks for it and logs every FIFO entry and the merge timing.
// The HARQ-ACK command is driven as the parser's registers give it, one edge
// after the word's accepting edge, and that edge is what the log reports.
`timescale 1ns / 1ps

module tb_grid;

    localparam LANES = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    // slot settings
    reg [31:0] setting [0:1279];
    reg [255:0] line_mem [0:262143];
    integer slot_count;
    integer line_count;
    integer ready_percent;
    integer max_cycles;

    // DUT inputs
    reg         asm_valid;
    reg  [3:0]  asm_sym;
    reg  [3:0]  asm_nre;
    reg  [31:0] asm_layer0;
    reg  [31:0] asm_layer1;
    reg         asm_last;
    reg         rsv_valid;
    reg  [5:0]  rsv_nbits;
    reg  [31:0] rsv_bits;
    reg         rsv_sym_valid;
    reg  [3:0]  rsv_sym;
    reg  [11:0] rsv_count;
    reg  [11:0] rsv_step;
    reg  [15:0] rsv_first_bits;
    reg  [3:0]  cfg_qm;
    reg         cfg_two_layers;
    reg  [1:0]  cfg_ack_mode;
    reg  [15:0] cfg_q_ack;
    reg         slot_start;
    reg         ack_valid;
    reg         ack_absent;
    reg         ack_two_bits;
    reg  [1:0]  ack_bits;
    reg  [15:0] ack_q;
    reg  [8:0]  rd_prb_count;
    reg  [3:0]  rd_symbols;
    reg  [3:0]  rd_qm;
    reg         rd_two_layers;
    reg         rd_dmrs_type;
    reg  [1:0]  rd_cdm_groups;
    reg  [13:0] rd_dmrs_mask;
    reg         rd_slot_valid;
    reg         fifo_wready;

    wire        asm_ready;
    wire        rsv_ready;
    wire        ack_done;
    wire        lack_req;
    wire [7:0]  lack_addr;
    wire        lack_rvalid;
    wire [63:0] lack_rdata;
    wire        bank_ready;
    wire        bank_pair;
    wire [3:0]  bank_sym;
    wire        rd_req;
    wire        rd_layer;
    wire [7:0]  rd_addr;
    wire        rd_rvalid;
    wire [127:0] rd_rdata;
    wire        bank_release;
    wire        stat_ack_merged;
    wire        rd_slot_done;
    wire        fifo_wvalid;
    wire [28:0] fifo_wdata;
    wire [63:0] ack_window;
    wire [6:0]  ack_count;
    wire [63:0] csi1_window;
    wire [6:0]  csi1_count;
    wire [63:0] csi2_window;
    wire [6:0]  csi2_count;

    ultx_uci_store #(.LANES(LANES)) u_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .enc_we        (1'b0),
        .enc_sel       (1'b0),
        .enc_addr      (8'd0),
        .enc_wdata     (64'd0),
        .slot_start    (slot_start),
        .cfg_ack_mode  (cfg_ack_mode),
        .cfg_csi2_base (8'd0),
        .ack_window    (ack_window),
        .ack_count     (ack_count),
        .ack_take      (6'd0),
        .csi1_window   (csi1_window),
        .csi1_count    (csi1_count),
        .csi1_take     (6'd0),
        .csi2_window   (csi2_window),
        .csi2_count    (csi2_count),
        .csi2_take     (6'd0),
        .rsv_valid     (rsv_valid),
        .rsv_nbits     (rsv_nbits),
        .rsv_bits      (rsv_bits),
        .rsv_ready     (rsv_ready),
        .lack_req      (lack_req),
        .lack_addr     (lack_addr),
        .lack_rvalid   (lack_rvalid),
        .lack_rdata    (lack_rdata)
    );

    ultx_grid #(.LANES(LANES)) u_grid (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .asm_valid       (asm_valid),
        .asm_ready       (asm_ready),
        .asm_sym         (asm_sym),
        .asm_nre         (asm_nre),
        .asm_layer0      (asm_layer0),
        .asm_layer1      (asm_layer1),
        .asm_last        (asm_last),
        .rsv_sym_valid   (rsv_sym_valid),
        .rsv_sym         (rsv_sym),
        .rsv_count       (rsv_count),
        .rsv_step        (rsv_step),
        .rsv_first_bits  (rsv_first_bits),
        .cfg_qm          (cfg_qm),
        .cfg_two_layers  (cfg_two_layers),
        .cfg_ack_mode    (cfg_ack_mode),
        .cfg_q_ack       (cfg_q_ack),
        .slot_start      (slot_start),
        .ack_valid       (ack_valid),
        .ack_absent      (ack_absent),
        .ack_two_bits    (ack_two_bits),
        .ack_bits        (ack_bits),
        .ack_q           (ack_q),
        .ack_done        (ack_done),
        .lack_req        (lack_req),
        .lack_addr       (lack_addr),
        .lack_rvalid     (lack_rvalid),
        .lack_rdata      (lack_rdata),
        .bank_ready      (bank_ready),
        .bank_pair       (bank_pair),
        .bank_sym        (bank_sym),
        .rd_req          (rd_req),
        .rd_layer        (rd_layer),
        .rd_addr         (rd_addr),
        .rd_rvalid       (rd_rvalid),
        .rd_rdata        (rd_rdata),
        .bank_release    (bank_release),
        .stat_ack_merged (stat_ack_merged)
    );

    ultx_readout u_readout (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .rd_prb_count  (rd_prb_count),
        .rd_symbols    (rd_symbols),
        .rd_qm         (rd_qm),
        .rd_two_layers (rd_two_layers),
        .rd_dmrs_type  (rd_dmrs_type),
        .rd_cdm_groups (rd_cdm_groups),
        .rd_dmrs_mask  (rd_dmrs_mask),
        .rd_c_init     (31'd0),
        .rd_slot       (8'd0),
        .rd_slot_valid (rd_slot_valid),
        .rd_slot_done  (rd_slot_done),
        .bank_ready    (bank_ready),
        .bank_pair     (bank_pair),
        .bank_sym      (bank_sym),
        .rd_req        (rd_req),
        .rd_layer      (rd_layer),
        .rd_addr       (rd_addr),
        .rd_rvalid     (rd_rvalid),
        .rd_rdata      (rd_rdata),
        .bank_release  (bank_release),
        .fifo_wvalid   (fifo_wvalid),
        .fifo_wready   (fifo_wready),
        .fifo_wdata    (fifo_wdata)
    );

    // settings, 20 a slot: qm, two layers, ack mode, q_ack, prb, symbols,
    // DMRS type, CDM groups, mask, lines, HARQ-ACK line (ffff before
    // slot_start), absent, two bits, bits, Q'_ACK, first line, delay
    integer file;
    integer code;
    integer row;
    integer column;
    reg [1023:0] dir;
    reg [1023:0] path;
    integer entries_file;
    integer events_file;

    // bench state
    integer cycle;
    integer slot;
    integer slot_phase;
    integer line;
    integer line_end;
    integer wait_count;
    reg     asm_done;
    reg     rsv_done;
    reg     ack_sent;
    reg     ack_armed;
    integer ack_countdown;
    integer ack_edge;
    reg     write_seen;
    reg     ack_done_seen;
    integer read_slot;
    integer started;
    reg [255:0] current;

    task load_line;
        input integer index;
        begin
            current = line_mem[index];
            asm_valid      <= current[0];
            asm_sym        <= current[7:4];
            asm_nre        <= current[11:8];
            asm_last       <= current[12];
            rsv_valid      <= current[16];
            rsv_nbits      <= current[23:18];
            rsv_sym_valid  <= current[24];
            rsv_sym        <= current[31:28];
            asm_layer0     <= current[63:32];
            asm_layer1     <= current[95:64];
            rsv_bits       <= current[127:96];
            rsv_count      <= current[139:128];
            rsv_step       <= current[155:144];
            rsv_first_bits <= current[175:160];
            asm_done       <= ~current[0];
            rsv_done       <= ~current[16];
        end
    endtask

    task idle_line;
        begin
            asm_valid     <= 1'b0;
            rsv_valid     <= 1'b0;
            rsv_sym_valid <= 1'b0;
        end
    endtask

    task send_ack;
        begin
            ack_valid    <= 1'b1;
            ack_absent   <= setting[20 * slot + 11];
            ack_two_bits <= setting[20 * slot + 12];
            ack_bits     <= setting[20 * slot + 13];
            ack_q        <= setting[20 * slot + 14];
            ack_sent     <= 1'b1;
            $fdisplay(events_file, "ACKSENT %0d %0d", slot, cycle - 1);
        end
    endtask

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("FAIL no +dir");
            $finish;
        end
        $sformat(path, "%0s/settings.hex", dir);
        $readmemh(path, setting);
        $sformat(path, "%0s/lines.hex", dir);
        $readmemh(path, line_mem);
        $sformat(path, "%0s/global.txt", dir);
        file = $fopen(path, "r");
        code = $fscanf(file, "%d %d %d %d", slot_count, line_count, ready_percent, max_cycles);
        $fclose(file);
        $sformat(path, "%0s/entries.hex", dir);
        entries_file = $fopen(path, "w");
        $sformat(path, "%0s/events.txt", dir);
        events_file = $fopen(path, "w");

        asm_valid = 1'b0;
        rsv_valid = 1'b0;
        rsv_sym_valid = 1'b0;
        slot_start = 1'b0;
        ack_valid = 1'b0;
        rd_slot_valid = 1'b0;
        fifo_wready = 1'b0;
        cfg_qm = 4'd2;
        cfg_two_layers = 1'b0;
        cfg_ack_mode = 2'd0;
        cfg_q_ack = 16'd0;
        cycle = 0;
        slot = 0;
        slot_phase = 0;
        wait_count = 0;
        read_slot = 0;
        started = 0;
        ack_sent = 1'b0;
        ack_armed = 1'b0;
        ack_edge = -1;
        write_seen = 1'b0;
        ack_done_seen = 1'b0;
        if ($test$plusargs("vcd")) begin
            $sformat(path, "%0s/wave.vcd", dir);
            $dumpfile(path);
            $dumpvars(0, tb_grid);
        end
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
    end

    // slot sequence, as the parser and the multiplexer would drive it
    always @(posedge clk) begin
        cycle <= cycle + 1;
        slot_start <= 1'b0;
        ack_valid <= 1'b0;
        rsv_sym_valid <= 1'b0;
        fifo_wready <= ($random % 100 + 100) % 100 < ready_percent;

        if (cycle > max_cycles) begin
            $fdisplay(events_file, "TIMEOUT %0d", cycle);
            $fclose(entries_file);
            $fclose(events_file);
            $finish;
        end

        if (ack_done) begin
            $fdisplay(events_file, "ACKDONE %0d %0d", slot, cycle);
            ack_done_seen <= 1'b1;
        end
        if (stat_ack_merged) begin
            $fdisplay(events_file, "MERGED %0d %0d", slot, cycle);
        end
        if (ack_valid) begin
            ack_edge <= cycle - 2;
            write_seen <= 1'b0;
        end
        if (ack_edge >= 0 && !write_seen && u_grid.first_seen &&
            ((u_grid.first_pair == 1'b0 && u_grid.u_l0a.ce_q && u_grid.u_l0a.we_q && u_grid.u_l0a.addr_q == 8'd0) ||
             (u_grid.first_pair == 1'b1 && u_grid.u_l0b.ce_q && u_grid.u_l0b.we_q && u_grid.u_l0b.addr_q == 8'd0))) begin
            $fdisplay(events_file, "FIRSTWRITE %0d %0d", slot, cycle - ack_edge);
            write_seen <= 1'b1;
        end

        if (rst_n) begin
            case (slot_phase)
                // grant: new slot settings, an early HARQ-ACK if the slot asks
                0: begin
                    if (slot < slot_count) begin
                        cfg_qm <= setting[20 * slot + 0];
                        cfg_two_layers <= setting[20 * slot + 1];
                        cfg_ack_mode <= setting[20 * slot + 2];
                        cfg_q_ack <= setting[20 * slot + 3];
                        ack_sent <= 1'b0;
                        ack_armed <= 1'b0;
                        ack_done_seen <= 1'b0;
                        ack_edge <= -1;
                        line <= setting[20 * slot + 15];
                        line_end <= setting[20 * slot + 15] + setting[20 * slot + 9];
                        wait_count <= 4;
                        slot_phase <= 1;
                    end
                end
                1: begin
                    if (wait_count > 0) begin
                        wait_count <= wait_count - 1;
                        if (wait_count == 2 && setting[20 * slot + 2] == 1 && setting[20 * slot + 10] == 32'hffff) begin
                            send_ack;
                        end
                    end else if (wait_count == 0) begin
                        slot_start <= 1'b1;
                        started <= slot + 1;
                        wait_count <= -1;
                    end else begin
                        slot_phase <= 2;
                        load_line(line);
                    end
                end
                // multiplexer cycles
                2: begin
                    if ((asm_done || (asm_valid && asm_ready)) && (rsv_done || (rsv_valid && rsv_ready))) begin
                        if (setting[20 * slot + 2] == 1 && !ack_sent && !ack_armed && line - setting[20 * slot + 15] == setting[20 * slot + 10]) begin
                            ack_armed <= 1'b1;
                            ack_countdown <= setting[20 * slot + 16];
                        end
                        if (line + 1 < line_end) begin
                            line <= line + 1;
                            load_line(line + 1);
                            end else begin
                            idle_line;
                            line <= line + 1;
                            slot_phase <= 3;
                        end
                    end else begin
                        if (asm_valid && asm_ready) begin
                            asm_valid <= 1'b0;
                            asm_done <= 1'b1;
                        end
                        if (rsv_valid && rsv_ready) begin
                            rsv_valid <= 1'b0;
                            rsv_done <= 1'b1;
                        end
                    end
                end
                // wait for the HARQ-ACK to resolve, then the next grant
                3: begin
                    if (setting[20 * slot + 2] == 1 && !ack_sent && !ack_armed) begin
                        ack_armed <= 1'b1;
                        ack_countdown <= setting[20 * slot + 16];
                    end
                    if (setting[20 * slot + 2] != 1 || ack_done_seen) begin
                        slot <= slot + 1;
                        slot_phase <= 0;
                    end
                end
                default: begin
                    slot_phase <= 0;
                end
            endcase

            if (ack_armed && !ack_sent) begin
                if (ack_countdown == 0) begin
                    send_ack;
                    ack_armed <= 1'b0;
                end else begin
                    ack_countdown <= ack_countdown - 1;
                end
            end
        end
    end

    // readout slots, loaded as the parser does after each slot_start
    always @(posedge clk) begin
        if (rst_n) begin
            if (rd_slot_valid && rd_slot_done) begin
                rd_slot_valid <= 1'b0;
                $fdisplay(events_file, "RDDONE %0d %0d", read_slot, cycle);
                read_slot <= read_slot + 1;
                if (read_slot + 1 == slot_count) begin
                    $fclose(entries_file);
                    $fclose(events_file);
                    $finish;
                end
            end else if (!rd_slot_valid && read_slot < started) begin
                rd_prb_count <= setting[20 * read_slot + 4];
                rd_symbols <= setting[20 * read_slot + 5];
                rd_qm <= setting[20 * read_slot + 0];
                rd_two_layers <= setting[20 * read_slot + 1];
                rd_dmrs_type <= setting[20 * read_slot + 6];
                rd_cdm_groups <= setting[20 * read_slot + 7];
                rd_dmrs_mask <= setting[20 * read_slot + 8];
                rd_slot_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (fifo_wvalid && fifo_wready) begin
            $fdisplay(entries_file, "%08x", fifo_wdata);
        end
    end

endmodule
