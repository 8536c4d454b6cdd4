// Unit bench of the coded-UCI store's streams, reserved-RE packing and late
// read port
`timescale 1ns / 1ps

module tb_store;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    reg  [63:0] ack_words [0:255];
    reg  [63:0] csi_words [0:255];
    reg  [63:0] rsv_words [0:4095];
    reg  [31:0] options [0:7];

    reg         enc_we;
    reg         enc_sel;
    reg  [7:0]  enc_addr;
    reg  [63:0] enc_wdata;
    reg         slot_start;
    reg  [1:0]  cfg_ack_mode;
    reg  [7:0]  cfg_csi2_base;
    reg  [5:0]  ack_take = 6'd0;
    reg  [5:0]  csi1_take = 6'd0;
    reg  [5:0]  csi2_take = 6'd0;
    reg         rsv_valid;
    reg  [5:0]  rsv_nbits;
    reg  [31:0] rsv_bits;
    reg         lack_req;
    reg  [7:0]  lack_addr;

    wire [63:0] ack_window;
    wire [6:0]  ack_count;
    wire [63:0] csi1_window;
    wire [6:0]  csi1_count;
    wire [63:0] csi2_window;
    wire [6:0]  csi2_count;
    wire        rsv_ready;
    wire        lack_rvalid;
    wire [63:0] lack_rdata;

    ultx_uci_store #(.LANES(4)) u_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .enc_we        (enc_we),
        .enc_sel       (enc_sel),
        .enc_addr      (enc_addr),
        .enc_wdata     (enc_wdata),
        .slot_start    (slot_start),
        .cfg_ack_mode  (cfg_ack_mode),
        .cfg_csi2_base (cfg_csi2_base),
        .ack_window    (ack_window),
        .ack_count     (ack_count),
        .ack_take      (ack_take),
        .csi1_window   (csi1_window),
        .csi1_count    (csi1_count),
        .csi1_take     (csi1_take),
        .csi2_window   (csi2_window),
        .csi2_count    (csi2_count),
        .csi2_take     (csi2_take),
        .rsv_valid     (rsv_valid),
        .rsv_nbits     (rsv_nbits),
        .rsv_bits      (rsv_bits),
        .rsv_ready     (rsv_ready),
        .lack_req      (lack_req),
        .lack_addr     (lack_addr),
        .lack_rvalid   (lack_rvalid),
        .lack_rdata    (lack_rdata)
    );

    reg [1023:0] dir;
    reg [1023:0] path;
    integer log;
    integer index;
    integer phase;
    integer cycle_count;
    integer phase_start;
    integer stalls;
    integer want;
    integer share;
    integer rsv_index;
    integer rsv_total;
    integer packed_bits;
    integer read_count;
    integer seed;
    reg     accepted;
    reg [5:0] split_ack;
    reg [5:0] split_csi1;
    reg [5:0] split_csi2;

    function [5:0] even_take;
        input integer limit;
        input integer count;
        integer value;
        begin
            value = limit < count ? limit : count;
            even_take = value - (value % 2);
        end
    endfunction

    // The multiplexer registers its takes and commits each one a cycle
    // ahead, so the next take must fit in what the count leaves after this
    // cycle's take. The bits are logged in the cycle the take is shown.
    integer ack_room;
    integer csi1_room;
    integer csi2_room;

    always @(posedge clk) begin
        ack_room  = ack_count - ack_take;
        csi1_room = csi1_count - csi1_take;
        csi2_room = csi2_count - csi2_take;
        ack_take  <= 6'd0;
        csi1_take <= 6'd0;
        csi2_take <= 6'd0;
        if (phase == 1) begin
            if (ack_room < 32 && cycle_count - phase_start > 12) begin
                stalls = stalls + 1;
                $fdisplay(log, "STALL 1 %0d", ack_room);
            end
            ack_take <= even_take(32, ack_room);
        end else if (phase == 2) begin
            if (csi1_room < 32 && cycle_count - phase_start > 12) begin
                stalls = stalls + 1;
                $fdisplay(log, "STALL 2 %0d", csi1_room);
            end
            csi1_take <= even_take(32, csi1_room);
        end else if (phase == 3) begin
            if (csi2_room < 32 && cycle_count - phase_start > 12) begin
                stalls = stalls + 1;
                $fdisplay(log, "STALL 3 %0d", csi2_room);
            end
            csi2_take <= even_take(32, csi2_room);
        end else if (phase == 4) begin
            // random split of at most 32 bits over the three streams
            want = ($random(seed) % 17 + 17) % 17 * 2;
            share = ($random(seed) % 33 + 33) % 33;
            share = share > want ? want : share;
            split_csi1 = even_take(share, csi1_room);
            split_csi2 = even_take(want - split_csi1, csi2_room);
            split_ack = even_take(32 - split_csi1 - split_csi2, ack_room) & {6{($random(seed) % 2) == 0}};
            csi1_take <= split_csi1;
            csi2_take <= split_csi2;
            ack_take <= split_ack;
        end
    end

    always @(negedge clk) begin
        if (ack_take != 0) begin
            $fdisplay(log, "T 0 %0d %016x", ack_take, ack_window);
        end
        if (csi1_take != 0) begin
            $fdisplay(log, "T 1 %0d %016x", csi1_take, csi1_window);
        end
        if (csi2_take != 0) begin
            $fdisplay(log, "T 2 %0d %016x", csi2_take, csi2_window);
        end
    end

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (lack_rvalid) begin
            $fdisplay(log, "R %016x", lack_rdata);
        end
    end

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("FAIL no +dir");
            $finish;
        end
        $sformat(path, "%0s/ack.hex", dir);
        $readmemh(path, ack_words);
        $sformat(path, "%0s/csi.hex", dir);
        $readmemh(path, csi_words);
        $sformat(path, "%0s/rsv.hex", dir);
        $readmemh(path, rsv_words);
        $sformat(path, "%0s/options.hex", dir);
        $readmemh(path, options);
        $sformat(path, "%0s/store.log", dir);
        log = $fopen(path, "w");
        seed = options[1];

        enc_we = 1'b0;
        slot_start = 1'b0;
        rsv_valid = 1'b0;
        lack_req = 1'b0;
        cfg_ack_mode = 2'd2;
        cfg_csi2_base = options[0];
        phase = 0;
        cycle_count = 0;
        phase_start = 0;
        stalls = 0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // encoder writes, both memories
        for (index = 0; index < 512; index = index + 1) begin
            enc_we    <= 1'b1;
            enc_sel   <= index >= 256;
            enc_addr  <= index % 256;
            enc_wdata <= index >= 256 ? csi_words[index % 256] : ack_words[index];
            @(posedge clk);
        end
        enc_we <= 1'b0;
        @(posedge clk);
        slot_start <= 1'b1;
        @(posedge clk);
        slot_start <= 1'b0;

        // one stream at a time at full rate, then mixed takes
        for (phase = 1; phase <= 4; phase = phase + 1) begin
            phase_start = cycle_count;
            $fdisplay(log, "P %0d", phase);
            repeat (phase == 4 ? 600 : 120) @(posedge clk);
        end
        phase = 0;
        $fdisplay(log, "S %0d", stalls);

        // reserved mode: pack raw bits and read them back as the late
        // engine does, the word in the packer included
        cfg_ack_mode <= 2'd1;
        @(posedge clk);
        slot_start <= 1'b1;
        @(posedge clk);
        slot_start <= 1'b0;
        rsv_total = options[2];
        packed_bits = 0;
        read_count = 0;
        for (rsv_index = 0; rsv_index < rsv_total; rsv_index = rsv_index + 1) begin
            rsv_valid <= 1'b1;
            rsv_nbits <= rsv_words[rsv_index][37:32];
            rsv_bits  <= rsv_words[rsv_index][31:0];
            accepted = 1'b0;
            while (!accepted) begin
                @(negedge clk);
                accepted = rsv_ready;
                @(posedge clk);
            end
            rsv_valid <= 1'b0;
            packed_bits = packed_bits + rsv_words[rsv_index][37:32];
            if (rsv_words[rsv_index][39]) begin
                lack_req  <= 1'b1;
                lack_addr <= (packed_bits / 64) - rsv_words[rsv_index][38];
                $fdisplay(log, "Q %0d %0d", (packed_bits / 64) - rsv_words[rsv_index][38], packed_bits);
                @(posedge clk);
                lack_req <= 1'b0;
            end
        end

        // read back every word once packing has stopped
        for (index = 0; index < options[3]; index = index + 1) begin
            lack_req  <= 1'b1;
            lack_addr <= index;
            $fdisplay(log, "Q %0d %0d", index, packed_bits);
            @(posedge clk);
        end
        lack_req <= 1'b0;
        repeat (8) @(posedge clk);
        $fclose(log);
        $finish;
    end

endmodule
