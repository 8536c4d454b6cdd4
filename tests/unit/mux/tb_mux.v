// Unit testbench of the multiplexer, scrambler and shared-channel buffer
`timescale 1ns/1ps

module tb_mux;

    parameter LANES = 4;
    localparam WIDTH = 8 * LANES;
    localparam TAKE_W = LANES / 8 + 6;
    localparam COUNT_W = TAKE_W + 1;
    localparam SLOT_FIELDS = 24;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg port_rst_n = 1'b0;

    always #0.4715 clk = ~clk;

    // run settings
    reg [31:0] config_words [0:1023];
    reg [63:0] sch_memory [0:65535];
    integer    asm_ready_percent;
    integer    rsv_ready_percent;
    integer    stall_percent;
    integer    tvalid_percent;
    integer    timeout;
    integer    rng;
    integer    cycle;
    integer    slot_index;
    integer    slots;
    integer    out_file;
    integer    sch_beat;
    integer    sch_beats_total;
    integer    gap;
    integer    mux_start;
    integer    reset_at;
    integer    reset_length;
    reg        reset_now = 1'b0;

    // slot parameters
    reg [8:0]  cfg_prb_count;
    reg [3:0]  cfg_symbols;
    reg [3:0]  cfg_qm;
    reg        cfg_two_layers;
    reg        cfg_dmrs_type;
    reg [1:0]  cfg_cdm_groups;
    reg [13:0] cfg_dmrs_mask;
    reg [30:0] cfg_c_init;
    reg [1:0]  cfg_ack_mode;
    reg [15:0] cfg_q_ack;
    reg [15:0] cfg_q_csi1;
    reg [15:0] cfg_q_csi2;
    reg [19:0] cfg_g_sch;
    reg        grant_accept = 1'b0;
    reg        slot_start = 1'b0;
    reg        stream_restart = 1'b0;
    reg [31:0] ack_base;
    reg [31:0] csi1_base;
    reg [31:0] csi2_base;

    // interconnect
    wire              mux_done;
    wire [63:0]       ack_window;
    wire [COUNT_W-1:0] ack_count;
    wire [TAKE_W-1:0] ack_take;
    wire [63:0]       csi1_window;
    wire [COUNT_W-1:0] csi1_count;
    wire [TAKE_W-1:0] csi1_take;
    wire [63:0]       csi2_window;
    wire [COUNT_W-1:0] csi2_count;
    wire [TAKE_W-1:0] csi2_take;
    wire [63:0]       data_block;
    wire              data_block_valid;
    wire              data_block_done;
    wire              rsv_valid;
    wire [TAKE_W-1:0] rsv_nbits;
    wire [WIDTH-1:0]  rsv_bits;
    reg               rsv_ready = 1'b0;
    wire              asm_valid;
    reg               asm_ready = 1'b0;
    wire [3:0]        asm_sym;
    wire [3:0]        asm_nre;
    wire [WIDTH-1:0]  asm_layer0;
    wire [WIDTH-1:0]  asm_layer1;
    wire              asm_last;
    wire              rsv_sym_valid;
    wire [3:0]        rsv_sym;
    wire [11:0]       rsv_count;
    wire [11:0]       rsv_step;
    wire [15:0]       rsv_first_bits;
    wire              stat_mux_sym;
    reg  [63:0]       sch_tdata = 64'd0;
    reg               sch_tlast = 1'b0;
    reg               sch_tvalid = 1'b0;
    wire              sch_tready;
    wire              sch_err;
    wire [31:0]       ack_position;
    wire [31:0]       csi1_position;
    wire [31:0]       csi2_position;
    wire              ack_error;
    wire              csi1_error;
    wire              csi2_error;

    ultx_mux #(
        .LANES (LANES)
    ) dut_mux (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .cfg_prb_count    (cfg_prb_count),
        .cfg_symbols      (cfg_symbols),
        .cfg_qm           (cfg_qm),
        .cfg_two_layers   (cfg_two_layers),
        .cfg_dmrs_type    (cfg_dmrs_type),
        .cfg_cdm_groups   (cfg_cdm_groups),
        .cfg_dmrs_mask    (cfg_dmrs_mask),
        .cfg_c_init       (cfg_c_init),
        .cfg_ack_mode     (cfg_ack_mode),
        .cfg_q_ack        (cfg_q_ack),
        .cfg_q_csi1       (cfg_q_csi1),
        .cfg_q_csi2       (cfg_q_csi2),
        .grant_accept     (grant_accept),
        .slot_start       (slot_start),
        .mux_done         (mux_done),
        .ack_window       (ack_window),
        .ack_count        (ack_count),
        .ack_take         (ack_take),
        .csi1_window      (csi1_window),
        .csi1_count       (csi1_count),
        .csi1_take        (csi1_take),
        .csi2_window      (csi2_window),
        .csi2_count       (csi2_count),
        .csi2_take        (csi2_take),
        .data_block       (data_block),
        .data_block_valid (data_block_valid),
        .data_block_done  (data_block_done),
        .rsv_valid        (rsv_valid),
        .rsv_nbits        (rsv_nbits),
        .rsv_bits         (rsv_bits),
        .rsv_ready        (rsv_ready),
        .asm_valid        (asm_valid),
        .asm_ready        (asm_ready),
        .asm_sym          (asm_sym),
        .asm_nre          (asm_nre),
        .asm_layer0       (asm_layer0),
        .asm_layer1       (asm_layer1),
        .asm_last         (asm_last),
        .rsv_sym_valid    (rsv_sym_valid),
        .rsv_sym          (rsv_sym),
        .rsv_count        (rsv_count),
        .rsv_step         (rsv_step),
        .rsv_first_bits   (rsv_first_bits),
        .stat_mux_sym     (stat_mux_sym)
    );

    ultx_sch_buffer dut_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .port_rst_n       (port_rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .sch_tdata        (sch_tdata),
        .sch_tlast        (sch_tlast),
        .sch_tvalid       (sch_tvalid),
        .sch_tready       (sch_tready),
        .grant_accept     (grant_accept),
        .cfg_g_sch        (cfg_g_sch),
        .slot_start       (slot_start),
        .data_block       (data_block),
        .data_block_valid (data_block_valid),
        .data_block_done  (data_block_done),
        .sch_err          (sch_err)
    );

    tb_bit_stream #(.FILE ("ack.hex"), .TAKE_W (TAKE_W), .COUNT_W (COUNT_W), .COUNT_MAX (2 * WIDTH), .SEED (11)) ack_stream (
        .clk (clk), .restart (stream_restart), .base_word (ack_base),
        .stall_percent (stall_percent), .take (ack_take), .window (ack_window),
        .count (ack_count), .position (ack_position), .error (ack_error)
    );

    tb_bit_stream #(.FILE ("csi1.hex"), .TAKE_W (TAKE_W), .COUNT_W (COUNT_W), .COUNT_MAX (2 * WIDTH), .SEED (23)) csi1_stream (
        .clk (clk), .restart (stream_restart), .base_word (csi1_base),
        .stall_percent (stall_percent), .take (csi1_take), .window (csi1_window),
        .count (csi1_count), .position (csi1_position), .error (csi1_error)
    );

    tb_bit_stream #(.FILE ("csi2.hex"), .TAKE_W (TAKE_W), .COUNT_W (COUNT_W), .COUNT_MAX (2 * WIDTH), .SEED (37)) csi2_stream (
        .clk (clk), .restart (stream_restart), .base_word (csi2_base),
        .stall_percent (stall_percent), .take (csi2_take), .window (csi2_window),
        .count (csi2_count), .position (csi2_position), .error (csi2_error)
    );

    // shared-channel source: every slot's beats back to back
    always @(posedge clk) begin
        if (reset_now) begin
            sch_tvalid <= 1'b0;
        end else if (rst_n && (!sch_tvalid || sch_tready)) begin
            if (sch_tvalid) begin
                sch_beat = sch_beat + 1;
            end
            if ((sch_beat < sch_beats_total) && (($unsigned($random(rng)) % 100) < tvalid_percent)) begin
                sch_tvalid <= 1'b1;
                sch_tdata <= sch_memory[2 * sch_beat];
                sch_tlast <= sch_memory[2 * sch_beat + 1] != 64'd0;
            end else begin
                sch_tvalid <= 1'b0;
            end
        end
    end

    // sinks with random back-pressure
    always @(posedge clk) begin
        cycle <= cycle + 1;
        asm_ready <= ($unsigned($random(rng)) % 100) < asm_ready_percent;
        rsv_ready <= ($unsigned($random(rng)) % 100) < rsv_ready_percent;
        if (asm_valid & asm_ready) begin
            $fdisplay(out_file, "A %0d %0d %0d %0d %h %h", cycle, asm_sym, asm_nre, asm_last, asm_layer0, asm_layer1);
        end
        if (rsv_valid & rsv_ready) begin
            $fdisplay(out_file, "R %0d %0d %h", cycle, rsv_nbits, rsv_bits);
        end
        if (rsv_sym_valid) begin
            $fdisplay(out_file, "S %0d %0d %0d %0d", cycle, rsv_sym, rsv_count, rsv_step);
        end
        if (sch_err) begin
            $fdisplay(out_file, "E %0d", cycle);
        end
        if (ack_error | csi1_error | csi2_error) begin
            $fdisplay(out_file, "X %0d take above count", cycle);
        end
    end

    // the buffer sends a block only against one of the multiplexer's four
    // free places
    integer blocks_out = 0;

    always @(posedge clk) begin
        if (!rst_n || grant_accept) begin
            blocks_out = 0;
        end else begin
            blocks_out = blocks_out + data_block_valid - data_block_done;
            if (blocks_out > 4 || blocks_out < 0) begin
                $fdisplay(out_file, "X %0d %0d data blocks outstanding", cycle, blocks_out);
            end
        end
    end

    // handshake rules: held beats must not change
    reg             asm_held;
    reg [2*WIDTH+8:0] asm_snapshot;
    reg             rsv_held;
    reg [WIDTH+TAKE_W-1:0] rsv_snapshot;
    reg             mux_sym_last;

    always @(posedge clk) begin
        if (asm_held && (!asm_valid || (asm_snapshot != {asm_sym, asm_nre, asm_last, asm_layer0, asm_layer1}))) begin
            $fdisplay(out_file, "X %0d asm beat changed while held", cycle);
        end
        if (rsv_held && (!rsv_valid || (rsv_snapshot != {rsv_nbits, rsv_bits}))) begin
            $fdisplay(out_file, "X %0d rsv beat changed while held", cycle);
        end
        asm_held <= asm_valid & ~asm_ready;
        asm_snapshot <= {asm_sym, asm_nre, asm_last, asm_layer0, asm_layer1};
        rsv_held <= rsv_valid & ~rsv_ready;
        rsv_snapshot <= {rsv_nbits, rsv_bits};

        // stat_mux_sym must fall right after the symbol's last transfer
        if (stat_mux_sym & ~mux_sym_last) begin
            mux_start = cycle;
        end
        if (~stat_mux_sym & mux_sym_last) begin
            $fdisplay(out_file, "M %0d %0d", mux_start, cycle - 1);
        end
        if (stat_mux_sym & asm_valid & asm_ready & asm_last) begin
            $fdisplay(out_file, "L %0d", cycle);
        end
        mux_sym_last <= stat_mux_sym;
    end

    // a reset alone in mid-traffic: the stream port closes at once
    always @(negedge port_rst_n) begin
        #0.05;
        if (sch_tready) begin
            $fdisplay(out_file, "X %0d sch_tready high after port reset", cycle);
        end
    end

    always @(posedge clk) begin
        if (!port_rst_n && (sch_tvalid && sch_tready)) begin
            $fdisplay(out_file, "X %0d beat accepted in reset", cycle);
        end
    end

    task load_slot;
        input integer index;
        integer base;
        begin
            base = 1 + index * SLOT_FIELDS;
            cfg_prb_count = config_words[base + 0];
            cfg_symbols = config_words[base + 1];
            cfg_qm = config_words[base + 2];
            cfg_two_layers = config_words[base + 3];
            cfg_dmrs_type = config_words[base + 4];
            cfg_cdm_groups = config_words[base + 5];
            cfg_dmrs_mask = config_words[base + 6];
            cfg_c_init = config_words[base + 7];
            cfg_ack_mode = config_words[base + 8];
            cfg_q_ack = config_words[base + 9];
            cfg_q_csi1 = config_words[base + 10];
            cfg_q_csi2 = config_words[base + 11];
            cfg_g_sch = config_words[base + 12];
            ack_base = config_words[base + 13];
            csi1_base = config_words[base + 14];
            csi2_base = config_words[base + 15];
            gap = config_words[base + 19];
        end
    endtask

    initial begin
        out_file = $fopen("out.txt", "w");
        if ($test$plusargs("dump")) begin
            $dumpfile("wave.vcd");
            $dumpvars(0, tb_mux);
        end
        $readmemh("config.hex", config_words);
        $readmemh("sch.hex", sch_memory);
        if (!$value$plusargs("asm_ready=%d", asm_ready_percent)) asm_ready_percent = 100;
        if (!$value$plusargs("rsv_ready=%d", rsv_ready_percent)) rsv_ready_percent = 100;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("tvalid=%d", tvalid_percent)) tvalid_percent = 100;
        if (!$value$plusargs("timeout=%d", timeout)) timeout = 400000;
        if (!$value$plusargs("seed=%d", rng)) rng = 1;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
        if (!$value$plusargs("reset_length=%d", reset_length)) reset_length = 22;
        slots = config_words[0];
        sch_beats_total = config_words[1000];
        sch_beat = 0;
        cycle = 0;
        asm_held = 1'b0;
        rsv_held = 1'b0;
        mux_sym_last = 1'b0;
        load_slot(0);

        repeat (30) @(posedge clk);
        rst_n <= 1'b1;
        port_rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // no control output may be unknown once reset is over
        if (^{mux_done, ack_take, csi1_take, csi2_take, data_block_done, rsv_valid, rsv_nbits, asm_valid, asm_sym,
              asm_nre, asm_last, rsv_sym_valid, rsv_sym, rsv_count, rsv_step, rsv_first_bits, stat_mux_sym,
              sch_tready, sch_err, data_block_valid} === 1'bx) begin
            $fdisplay(out_file, "X %0d control output unknown after reset", cycle);
        end

        for (slot_index = 0; slot_index < slots; slot_index = slot_index + 1) begin
            load_slot(slot_index);
            grant_accept <= 1'b1;
            @(posedge clk);
            grant_accept <= 1'b0;
            repeat (gap) @(posedge clk);
            slot_start <= 1'b1;
            stream_restart <= 1'b1;
            @(posedge clk);
            slot_start <= 1'b0;
            stream_restart <= 1'b0;
            while (!mux_done && (cycle < timeout) && (cycle != reset_at)) begin
                @(posedge clk);
            end
            if (cycle == reset_at) begin
                // drop the rest of this slot; the next slot's beats follow
                reset_now = 1'b1;
                #0.2;
                rst_n = 1'b0;
                port_rst_n = 1'b0;
                sch_beat = config_words[1 + (slot_index + 1) * SLOT_FIELDS + 20];
                repeat (reset_length) @(posedge clk);
                #0.2;
                rst_n = 1'b1;
                port_rst_n = 1'b1;
                reset_now = 1'b0;
                $fdisplay(out_file, "Z %0d %0d", cycle, slot_index);
            end else if (cycle >= timeout) begin
                $fdisplay(out_file, "T %0d timeout in slot %0d", cycle, slot_index);
                $fclose(out_file);
                $finish;
            end
            if (mux_done) begin
                $fdisplay(out_file, "F %h", rsv_first_bits);
                $fdisplay(out_file, "P %0d %0d %0d", ack_position, csi1_position, csi2_position);
                $fdisplay(out_file, "D %0d %0d", cycle, slot_index);
            end
            repeat (2) @(posedge clk);
        end
        repeat (20) @(posedge clk);
        $fdisplay(out_file, "B %0d %0d", sch_beat, sch_beats_total);
        $fclose(out_file);
        $finish;
    end

endmodule
