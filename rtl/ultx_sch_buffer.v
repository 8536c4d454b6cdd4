// Shared-channel buffer between the LDPC stream and the multiplexer.
// Beats pair up into 128-bit words, even words in SCH0 and odd words in SCH1,
// circular over 512 words. The read registers of the two wrappers hold the
// next two words, and we send them on to the multiplexer as 64-bit blocks in
// order, one per credit, with zeros in place of words past an early
// sch_tlast. A word's wrapper reads again once both its blocks are sent.
module ultx_sch_buffer (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 port_rst_n,
    input  wire                 scan_en,
    input  wire                 scan_mode,

    input  wire [63:0]          sch_tdata,
    input  wire                 sch_tlast,
    input  wire                 sch_tvalid,
    output reg                  sch_tready,

    input  wire                 grant_accept,
    input  wire [19:0]          cfg_g_sch,
    input  wire                 slot_start,

    output reg  [63:0]          data_block,
    output reg                  data_block_valid,
    input  wire                 data_block_done,

    output reg                  sch_err
);

    localparam IDLE    = 2'd0;
    localparam FILL    = 2'd1;
    localparam DISCARD = 2'd2;

    localparam EMPTY   = 2'd0;
    localparam PENDING = 2'd1;
    localparam FULL    = 2'd2;
    localparam ZERO    = 2'd3;

    wire        gated_clk;
    reg  [1:0]  state;
    reg         grant_waiting;
    reg  [14:0] beats_left;
    reg         beat_valid;
    reg         beat_last;
    reg         beat_odd;
    reg         capture_odd;
    reg  [63:0] low_half;
    reg  [63:0] high_half;
    reg  [9:0]  written;
    reg         ended;

    reg  [9:0]  requested;
    reg  [1:0]  half_even;
    reg  [1:0]  half_odd;
    reg  [1:0]  even_age;
    reg  [1:0]  odd_age;
    reg  [3:0]  next_block;
    reg  [2:0]  credits;
    reg  [1:0]  settle;

    wire         even_rvalid;
    wire         odd_rvalid;
    wire [127:0] even_rdata;
    wire [127:0] odd_rdata;

    // write side
    wire        beat_use = beat_valid & (state != IDLE);
    wire        beat_keep = beat_use & (state == FILL);
    reg         expected_last;
    wire        word_write = beat_keep & (beat_odd | beat_last | expected_last);
    wire [14:0] beats_of_grant = cfg_g_sch[19:6] + (cfg_g_sch[5:0] != 6'd0);
    wire        short_stream = beat_keep & beat_last & ~expected_last;
    wire        long_stream = beat_keep & ~beat_last & expected_last;

    // read side
    wire        next_odd = requested[0];
    wire [1:0]  next_state = next_odd ? half_odd : half_even;
    // words written and not yet read; zero halves past an early end are not
    // counted, however many the slot still needs
    reg  [9:0]  occupancy;
    wire        word_ready = occupancy != 10'd0;
    wire        can_request = (settle == 2'd0) & (next_state == EMPTY);
    wire        write_odd = written[0];
    wire        read_request = can_request & word_ready & ~(word_write & (write_odd == next_odd));

    // a zero half must not overtake a read still on its way
    wire        zero_request = can_request & ~word_ready & ended & (half_even != PENDING) & (half_odd != PENDING);

    wire        discard_end = beat_use & (state == DISCARD) & beat_last;
    wire        send;
    wire        busy = (state != IDLE) | sch_tready | (settle != 2'd0)
                     | (half_even == PENDING) | (half_odd == PENDING)
                     | (can_request & (word_ready | ended)) | send | data_block_valid | sch_err;

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | grant_accept | slot_start | data_block_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // input registers; sch_tvalid only loads them. Even beats land in the
    // low half of the word and odd beats in the high half, and a slot's first
    // beat is always even.
    wire parity = ~(beat_valid & beat_last) & capture_odd;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            capture_odd <= 1'b0;
        end else if (sch_tvalid & sch_tready) begin
            beat_valid <= 1'b1;
            capture_odd <= ~parity;
        end else begin
            if (beat_use) begin
                beat_valid <= 1'b0;
            end
            if (beat_use & beat_last) begin
                capture_odd <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (sch_tvalid & sch_tready) begin
            beat_last <= sch_tlast;
            beat_odd <= parity;
        end
    end

    always @(posedge gated_clk) begin
        if (sch_tvalid & sch_tready & ~parity) begin
            low_half <= sch_tdata;
        end
    end

    always @(posedge gated_clk) begin
        if (sch_tvalid & sch_tready & parity) begin
            high_half <= sch_tdata;
        end
    end

    // the beat after sch_tlast may already be in flight, so ready falls for the
    // whole next slot until its grant arrives
    wire tready_next = rst_n & ((state == FILL) | (state == DISCARD))
                     & ~(beat_valid & beat_last) & (occupancy < 10'd508);

    always @(posedge gated_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sch_tready <= 1'b0;
        end else begin
            sch_tready <= tready_next;
        end
    end

    // slot accounting
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            grant_waiting <= 1'b0;
            ended <= 1'b1;
            sch_err <= 1'b0;
        end else begin
            sch_err <= short_stream | long_stream;
            if (grant_accept) begin
                ended <= beats_of_grant == 15'd0;
                if ((state == DISCARD) & ~discard_end) begin
                    grant_waiting <= 1'b1;
                end else begin
                    grant_waiting <= 1'b0;
                    state <= (beats_of_grant == 15'd0) ? IDLE : FILL;
                end
            end else if (beat_use) begin
                if (state == DISCARD) begin
                    if (beat_last) begin
                        grant_waiting <= 1'b0;
                        if (!grant_waiting) begin
                            state <= IDLE;
                        end else if (beats_left == 15'd0) begin
                            state <= IDLE;
                            ended <= 1'b1;
                        end else begin
                            state <= FILL;
                        end
                    end
                end else if (beat_last) begin
                    state <= IDLE;
                    ended <= 1'b1;
                end else if (expected_last) begin
                    state <= DISCARD;
                    ended <= 1'b1;
                end
            end
        end
    end

    always @(posedge gated_clk) begin
        if (grant_accept) begin
            beats_left <= beats_of_grant;
            expected_last <= beats_of_grant == 15'd1;
        end else if (beat_keep) begin
            beats_left <= beats_left - 15'd1;
            expected_last <= beats_left == 15'd2;
        end
    end

    // words written and not yet read from the macros; both neighbours are
    // ready before the late request decides between them
    wire [9:0] occupancy_up = occupancy + 10'd1;
    wire [9:0] occupancy_down = occupancy - 10'd1;

    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            occupancy <= 10'd0;
        end else if (word_write & ~read_request) begin
            occupancy <= occupancy_up;
        end else if (~word_write & read_request) begin
            occupancy <= occupancy_down;
        end
    end

    // word writes
    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            written <= 10'd0;
        end else if (word_write) begin
            written <= written + 10'd1;
        end
    end

    wire [127:0] write_word = {high_half & {64{beat_odd}}, low_half};

    // the stream write always wins the macro
    ultx_sram_256x128 u_sch0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       ((word_write & ~write_odd) | (read_request & ~next_odd)),
        .write     (word_write & ~write_odd),
        .addr      ((word_write & ~write_odd) ? written[8:1] : requested[8:1]),
        .wdata     (write_word),
        .rvalid    (even_rvalid),
        .rdata     (even_rdata)
    );

    ultx_sram_256x128 u_sch1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       ((word_write & write_odd) | (read_request & next_odd)),
        .write     (word_write & write_odd),
        .addr      ((word_write & write_odd) ? written[8:1] : requested[8:1]),
        .wdata     (write_word),
        .rvalid    (odd_rvalid),
        .rdata     (odd_rdata)
    );

    // read side; a restart waits out reads still in flight
    wire even_request = (read_request | zero_request) & ~next_odd;
    wire odd_request = (read_request | zero_request) & next_odd;
    wire even_arrives = (half_even == PENDING) & (even_age == 2'd2);
    wire odd_arrives = (half_odd == PENDING) & (odd_age == 2'd2);

    // blocks in stream order: even lower, even upper, odd lower, odd upper
    wire [3:0] block_held = {{2{(half_odd == FULL) | (half_odd == ZERO)}}, {2{(half_even == FULL) | (half_even == ZERO)}}};
    wire [3:0] block_live = {{2{half_odd == FULL}}, {2{half_even == FULL}}};
    wire       even_sent = send & next_block[1];
    wire       odd_sent = send & next_block[3];

    assign send = (credits != 3'd0) & ((next_block & block_held) != 4'd0);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            requested <= 10'd0;
            half_even <= EMPTY;
            half_odd <= EMPTY;
            settle <= 2'd0;
        end else if (grant_accept) begin
            requested <= 10'd0;
            half_even <= EMPTY;
            half_odd <= EMPTY;
            settle <= 2'd3;
        end else begin
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
            if (read_request | zero_request) begin
                requested <= requested + 10'd1;
            end

            if (even_request) begin
                half_even <= read_request ? PENDING : ZERO;
            end else if (even_sent) begin
                half_even <= EMPTY;
            end else if (even_arrives) begin
                half_even <= FULL;
            end

            if (odd_request) begin
                half_odd <= read_request ? PENDING : ZERO;
            end else if (odd_sent) begin
                half_odd <= EMPTY;
            end else if (odd_arrives) begin
                half_odd <= FULL;
            end
        end
    end

    // cycles since each read; a word is held from the edge its data shows
    always @(posedge gated_clk) begin
        if (even_request) begin
            even_age <= 2'd1;
        end else if (even_age != 2'd3) begin
            even_age <= even_age + 2'd1;
        end
        if (odd_request) begin
            odd_age <= 2'd1;
        end else if (odd_age != 2'd3) begin
            odd_age <= odd_age + 2'd1;
        end
    end

    // Blocks to the multiplexer. It has room for four, and each block its
    // window leaves comes back as data_block_done.
    wire [255:0] words = {odd_rdata, even_rdata};
    reg  [63:0]  block_next;
    integer      block;

    always @(*) begin
        block_next = 64'd0;
        for (block = 0; block < 4; block = block + 1) begin
            block_next = block_next | ({64{next_block[block] & block_live[block]}} & words[64*block +: 64]);
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            next_block <= 4'b0001;
            credits <= 3'd4;
            data_block_valid <= 1'b0;
        end else begin
            if (send) begin
                next_block <= {next_block[2:0], next_block[3]};
            end
            credits <= credits - {2'd0, send} + {2'd0, data_block_done};
            data_block_valid <= send;
        end
    end

    always @(posedge gated_clk) begin
        if (send) begin
            data_block <= block_next;
        end
    end

endmodule
