// Coded-UCI store. The ACK memory holds the coded HARQ-ACK, or in reserved
// mode the raw scrambling bits of every reserved RE, packed from word 0. The
// CSI memory holds part 1 from word 0 and part 2 from cfg_csi2_base. Each
// stream reader keeps a small ring of memory words and a registered window
// cut from it. The multiplexer's take is a register too, so it commits each
// take a cycle ahead and relies on the count covering two cycles of takes.
module ultx_uci_store #(
    parameter LANES = 4,
    parameter TAKE_WIDTH = LANES / 8 + 6,
    parameter COUNT_WIDTH = LANES / 8 + 7,
    parameter RSV_NBITS_WIDTH = TAKE_WIDTH
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       scan_mode,

    input  wire                       enc_we,
    input  wire                       enc_sel,
    input  wire [7:0]                 enc_addr,
    input  wire [63:0]                enc_wdata,

    input  wire                       slot_start,
    input  wire [1:0]                 cfg_ack_mode,
    input  wire [7:0]                 cfg_csi2_base,

    output wire [63:0]                ack_window,
    output wire [COUNT_WIDTH-1:0]     ack_count,
    input  wire [TAKE_WIDTH-1:0]      ack_take,
    output wire [63:0]                csi1_window,
    output wire [COUNT_WIDTH-1:0]     csi1_count,
    input  wire [TAKE_WIDTH-1:0]      csi1_take,
    output wire [63:0]                csi2_window,
    output wire [COUNT_WIDTH-1:0]     csi2_count,
    input  wire [TAKE_WIDTH-1:0]      csi2_take,

    input  wire                       rsv_valid,
    input  wire [RSV_NBITS_WIDTH-1:0] rsv_nbits,
    input  wire [8*LANES-1:0]         rsv_bits,
    output wire                       rsv_ready,

    input  wire                       lack_req,
    input  wire [7:0]                 lack_addr,
    output wire                       lack_rvalid,
    output wire [63:0]                lack_rdata
);

    localparam WIDTH     = 8 * LANES;
    localparam RSV_WIDTH = 8 * LANES;

    // Four words keep a stream at 32 bits a cycle with the two-cycle take
    // margin and the four cycles from a freed word to its refill. Eight lanes
    // draw a word a cycle and need six.
    localparam DEPTH     = (LANES == 8) ? 6 : 4;
    localparam LEVEL_W   = (LANES == 8) ? 4 : 3;
    localparam COUNT_MAX = 2 * WIDTH;

    wire gated_clk;

    // stream ports, index 0 ACK, 1 CSI part 1, 2 CSI part 2
    wire [3*WIDTH-1:0]       window_flat;
    wire [3*COUNT_WIDTH-1:0] count_flat;
    wire [3*TAKE_WIDTH-1:0]  take_flat;
    wire [2:0]               stream_want;
    wire [2:0]               stream_grant;
    wire [2:0]               stream_return;
    wire [2:0]               stream_busy;
    wire [23:0]              stream_addr_flat;
    wire [3*LEVEL_W-1:0]     stream_level_flat;

    reg          ack_stream_active;
    reg          csi_stream_active;

    // memory side
    wire         ack_mem_req;
    wire         ack_mem_write;
    wire [7:0]   ack_mem_addr;
    wire [63:0]  ack_mem_wdata;
    wire [63:0]  ack_mem_rdata;
    wire         csi_mem_req;
    wire         csi_mem_write;
    wire [7:0]   csi_mem_addr;
    wire [63:0]  csi_mem_rdata;

    // read tags, one stage per cycle of wrapper latency
    reg  [2:0]   ack_tag_valid;
    reg  [2:0]   ack_tag_late;
    reg  [7:0]   ack_tag_addr0;
    reg  [7:0]   ack_tag_addr1;
    reg  [7:0]   ack_tag_addr2;
    reg  [2:0]   csi_tag_valid;
    reg  [2:0]   csi_tag_part2;

    // reserved-RE packing
    reg  [63:0]  pack_bits;
    reg  [5:0]   pack_fill;
    reg  [6:0]   pack_room;
    reg  [8:0]   pack_addr;

    wire                    enc_ack_write;
    wire                    enc_csi_write;
    wire                    late_read;
    wire                    late_on_pack;
    wire                    pack_write;
    wire                    rsv_free;
    wire                    rsv_accept;
    wire [127:0]            rsv_shifted;
    wire [127:0]            pack_joined;
    wire [RSV_NBITS_WIDTH:0] pack_total;
    wire                    pack_word_done;
    wire [RSV_NBITS_WIDTH:0] pack_total_wrapped;
    wire                    csi_pick_part2;
    wire                    store_busy;
    wire                    take_any;

    assign take_flat = {csi2_take, csi1_take, ack_take};
    assign take_any  = |take_flat;

    // A returned word reaches the window one edge after the word registers,
    // so the clock stays on for that edge.
    reg [2:0] refresh;

    assign store_busy = (|stream_busy) | (|ack_tag_valid) | (|csi_tag_valid) | (|refresh);

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_busy | take_any | enc_we | rsv_valid | lack_req | slot_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // stream activity per slot
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            ack_stream_active <= 1'b0;
            csi_stream_active <= 1'b0;
        end else if (slot_start) begin
            ack_stream_active <= (cfg_ack_mode == 2'd2);
            csi_stream_active <= 1'b1;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            refresh <= 3'd0;
        end else begin
            refresh <= stream_return;
        end
    end

    // stream readers
    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_stream
            reg  [3:0]             in_flight;
            reg  [7:0]             read_addr;
            wire [3:0]             held;
            wire [3:0]             level;
            wire                   ready;
            wire                   active;
            wire [7:0]             start_addr;

            assign active     = (i == 0) ? ack_stream_active : csi_stream_active;
            assign start_addr = (i == 2) ? cfg_csi2_base : 8'd0;
            assign level      = held + in_flight;

            ultx_stream_window #(
                .LANES (LANES),
                .DEPTH (DEPTH)
            ) u_window (
                .clk        (gated_clk),
                .rst_n      (rst_n),
                .flush      (slot_start),
                .word       ((i == 0) ? ack_mem_rdata : csi_mem_rdata),
                .word_valid (stream_return[i]),
                .take       (take_flat[TAKE_WIDTH*i +: TAKE_WIDTH]),
                .window     (window_flat[WIDTH*i +: WIDTH]),
                .ready      (ready),
                .done       (),
                .held       (held)
            );

            assign stream_want[i]   = active & (level < DEPTH);
            assign stream_busy[i]   = stream_want[i] | (in_flight != 4'd0);
            assign stream_addr_flat[8*i +: 8] = read_addr;
            assign stream_level_flat[LEVEL_W*i +: LEVEL_W] = level[LEVEL_W-1:0];
            assign count_flat[COUNT_WIDTH*i +: COUNT_WIDTH] = ready ? COUNT_MAX : {COUNT_WIDTH{1'b0}};

            always @(posedge gated_clk) begin
                if (!rst_n | slot_start) begin
                    in_flight <= 4'd0;
                end else begin
                    in_flight <= in_flight + {3'd0, stream_grant[i]} - {3'd0, stream_return[i]};
                end
            end

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    read_addr <= 8'd0;
                end else if (slot_start) begin
                    read_addr <= start_addr;
                end else begin
                    read_addr <= read_addr + {7'd0, stream_grant[i]};
                end
            end
        end
    endgenerate

    assign ack_window  = {{(64-WIDTH){1'b0}}, window_flat[WIDTH-1:0]};
    assign csi1_window = {{(64-WIDTH){1'b0}}, window_flat[2*WIDTH-1:WIDTH]};
    assign csi2_window = {{(64-WIDTH){1'b0}}, window_flat[3*WIDTH-1:2*WIDTH]};
    assign ack_count   = count_flat[COUNT_WIDTH-1:0];
    assign csi1_count  = count_flat[2*COUNT_WIDTH-1:COUNT_WIDTH];
    assign csi2_count  = count_flat[3*COUNT_WIDTH-1:2*COUNT_WIDTH];

    // ACK memory order (encoder, late read, packed word, stream). The encoder
    // never writes the ACK memory while the late engine reads it, because the
    // next grant waits for ack_done.
    assign enc_ack_write = enc_we & ~enc_sel;
    assign enc_csi_write = enc_we & enc_sel;
    assign late_read     = lack_req & ~enc_ack_write;

    // A word that a late read has asked for while it was still being packed
    // is forwarded from pack_bits when the data returns, so it must not
    // complete before then. The multiplexer waits those few cycles, and the
    // cycle of every late read.
    assign late_on_pack = (ack_tag_valid[0] & ack_tag_late[0] & ({1'b0, ack_tag_addr0} == pack_addr)) |
                          (ack_tag_valid[1] & ack_tag_late[1] & ({1'b0, ack_tag_addr1} == pack_addr)) |
                          (ack_tag_valid[2] & ack_tag_late[2] & ({1'b0, ack_tag_addr2} == pack_addr));
    assign pack_write   = rsv_accept & pack_word_done;

    assign stream_grant[0] = stream_want[0] & ~enc_ack_write & ~lack_req;

    // The late read comes late from the grid controller, so the packed word
    // and the stream are chosen between without it, and lack_req only
    // drives the last select.
    wire       pack_first = rsv_valid & rsv_free & pack_word_done;
    wire [7:0] other_addr = pack_first ? pack_addr[7:0] : stream_addr_flat[7:0];

    assign ack_mem_req   = enc_ack_write | lack_req | pack_write | stream_grant[0];
    assign ack_mem_write = enc_ack_write | pack_write;
    assign ack_mem_addr  = enc_ack_write ? enc_addr :
                           lack_req      ? lack_addr :
                           other_addr;
    assign ack_mem_wdata = enc_ack_write ? enc_wdata : pack_joined[63:0];

    ultx_sram_256x64 u_ack (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       (ack_mem_req),
        .write     (ack_mem_write),
        .addr      (ack_mem_addr),
        .wdata     (ack_mem_wdata),
        .rvalid    (),
        .rdata     (ack_mem_rdata)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            ack_tag_valid <= 3'd0;
            ack_tag_late  <= 3'd0;
        end else begin
            ack_tag_valid <= {ack_tag_valid[1] & ~slot_start, ack_tag_valid[0] & ~slot_start, (late_read | stream_grant[0]) & ~slot_start};
            ack_tag_late  <= {ack_tag_late[1:0], late_read};
        end
    end

    always @(posedge gated_clk) begin
        ack_tag_addr0 <= lack_addr;
        ack_tag_addr1 <= ack_tag_addr0;
        ack_tag_addr2 <= ack_tag_addr1;
    end

    assign stream_return[0] = ack_tag_valid[2] & ~ack_tag_late[2] & ~slot_start;

    // late read data
    assign lack_rvalid = ack_tag_valid[2] & ack_tag_late[2];
    assign lack_rdata  = ({1'b0, ack_tag_addr2} == pack_addr) ? pack_bits : ack_mem_rdata;

    // CSI memory, encoder first, then the emptier stream
    assign csi_pick_part2  = stream_want[2] & (~stream_want[1] | (stream_level_flat[3*LEVEL_W-1:2*LEVEL_W] < stream_level_flat[2*LEVEL_W-1:LEVEL_W]));
    assign stream_grant[1] = stream_want[1] & ~enc_csi_write & ~csi_pick_part2;
    assign stream_grant[2] = stream_want[2] & ~enc_csi_write & csi_pick_part2;

    assign csi_mem_req   = enc_csi_write | stream_grant[1] | stream_grant[2];
    assign csi_mem_write = enc_csi_write;
    assign csi_mem_addr  = enc_csi_write  ? enc_addr :
                           csi_pick_part2 ? stream_addr_flat[23:16] :
                           stream_addr_flat[15:8];

    ultx_sram_256x64 u_csi (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       (csi_mem_req),
        .write     (csi_mem_write),
        .addr      (csi_mem_addr),
        .wdata     (enc_wdata),
        .rvalid    (),
        .rdata     (csi_mem_rdata)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            csi_tag_valid <= 3'd0;
            csi_tag_part2 <= 3'd0;
        end else begin
            csi_tag_valid <= {csi_tag_valid[1] & ~slot_start, csi_tag_valid[0] & ~slot_start, (stream_grant[1] | stream_grant[2]) & ~slot_start};
            csi_tag_part2 <= {csi_tag_part2[1:0], stream_grant[2]};
        end
    end

    assign stream_return[1] = csi_tag_valid[2] & ~csi_tag_part2[2] & ~slot_start;
    assign stream_return[2] = csi_tag_valid[2] & csi_tag_part2[2] & ~slot_start;

    // Bits above rsv_nbits are zero, and a completed word goes to the macro
    // at once.
    assign rsv_free   = ~enc_ack_write & ~late_on_pack;
    assign rsv_ready  = rsv_free & ~lack_req;
    assign rsv_accept = rsv_valid & rsv_ready;

    assign rsv_shifted = {{(128-RSV_WIDTH){1'b0}}, rsv_bits} << {pack_fill[5:1], 1'b0};
    assign pack_joined = {64'd0, pack_bits} | rsv_shifted;

    assign pack_total         = {1'b0, pack_fill} + {1'b0, rsv_nbits};
    assign pack_word_done     = (rsv_nbits >= pack_room);
    assign pack_total_wrapped = pack_total - 64;

    // The room left in the word, 64 - pack_fill, decides a completed word.
    // pack_addr counts up to 256 rather than wrapping, because once all 256
    // words are written a late read of word 0 must come from the macro and
    // not from the empty pack_bits.
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            pack_fill <= 6'd0;
            pack_room <= 7'd64;
            pack_addr <= 9'd0;
        end else if (slot_start) begin
            pack_fill <= 6'd0;
            pack_room <= 7'd64;
            pack_addr <= 9'd0;
        end else if (rsv_accept) begin
            pack_fill <= pack_word_done ? pack_total_wrapped[5:0] : pack_total[5:0];
            pack_room <= pack_room - rsv_nbits + (pack_word_done ? 7'd64 : 7'd0);
            pack_addr <= pack_addr + {8'd0, pack_word_done};
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            pack_bits <= 64'd0;
        end else if (slot_start) begin
            pack_bits <= 64'd0;
        end else if (rsv_accept) begin
            pack_bits <= pack_word_done ? pack_joined[127:64] : pack_joined[63:0];
        end
    end

endmodule
