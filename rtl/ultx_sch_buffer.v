// Shared-channel buffer between the LDPC stream and the multiplexer.
// Beats pair up into 128-bit words, even words in SCH0 and odd words in SCH1,
// circular over 512 words. The read registers of the two wrappers form a
// 256-bit ring that a registered window slides over. Once the window is in the
// upper half of a word, that half is copied aside and the word's wrapper reads
// the word after next, which gives the refill the two cycles that the
// multiplexer's registered take costs. Words past an early sch_tlast read as
// zeros.
module ultx_sch_buffer #(
    parameter LANES = 4,
    parameter TAKE_WIDTH = LANES / 8 + 6,
    parameter COUNT_WIDTH = LANES / 8 + 7
) (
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

    output wire [63:0]            data_window,
    output wire [COUNT_WIDTH-1:0] data_count,
    input  wire [TAKE_WIDTH-1:0]  data_take,

    output reg                  sch_err
);

    localparam WIDTH = 8 * LANES;
    localparam COUNT_MAX = 2 * WIDTH;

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
    reg  [7:0]  pointer;
    reg         tail;
    reg  [63:0] tail_bits;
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
    wire        current_odd = pointer[7];
    // zero halves past an early end may take requested beyond written, which
    // shows as a negative occupancy
    reg  [9:0]  occupancy;
    wire        word_ready = (occupancy != 10'd0) & ~occupancy[9];
    wire        next_held = (next_state == FULL) | (next_state == ZERO);
    wire        reuse_current = (next_odd == current_odd) & ~tail & pointer[6] & next_held;
    wire        can_request = (settle == 2'd0) & ((next_state == EMPTY) | reuse_current);
    wire        write_odd = written[0];
    wire        read_request = can_request & word_ready & ~(word_write & (write_odd == next_odd));

    // a zero half must not overtake a read still on its way
    wire        zero_request = can_request & ~word_ready & ended & (half_even != PENDING) & (half_odd != PENDING);

    wire        discard_end = beat_use & (state == DISCARD) & beat_last;
    reg         refresh;
    wire        busy = (state != IDLE) | sch_tready | (settle != 2'd0)
                     | (half_even == PENDING) | (half_odd == PENDING) | refresh
                     | (can_request & (word_ready | ended)) | sch_err;

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | grant_accept | slot_start | (data_take != {TAKE_WIDTH{1'b0}}) | ~rst_n),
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
                     & ~(beat_valid & beat_last) & (occupancy[9] | (occupancy < 10'd508));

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

    // words written and not yet requested; both neighbours are ready
    // before the late request decides between them
    wire [9:0] occupancy_up = occupancy + 10'd1;
    wire [9:0] occupancy_down = occupancy - 10'd1;

    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            occupancy <= 10'd0;
        end else if (word_write & ~(read_request | zero_request)) begin
            occupancy <= occupancy_up;
        end else if (~word_write & (read_request | zero_request)) begin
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
    // The take only meets comparators against thresholds from the pointer
    // register: it crosses into the upper quarter of a word or into the next
    // word.
    wire [7:0] take_wide = {{(8-TAKE_WIDTH){1'b0}}, data_take};
    wire [7:0] quarter_rest = 8'd64 - {2'd0, pointer[5:0]};
    wire [7:0] half_rest = 8'd128 - {1'b0, pointer[6:0]};
    wire       half_done = take_wide >= half_rest;
    wire       upper_next = (pointer[6] | (take_wide >= quarter_rest)) & ~half_done;
    wire [1:0] quarter_next = {pointer[7] ^ half_done, upper_next};
    wire       even_request = (read_request | zero_request) & ~next_odd;
    wire       odd_request = (read_request | zero_request) & next_odd;
    wire       even_arrives = (half_even == PENDING) & (even_age == 2'd2);
    wire       odd_arrives = (half_odd == PENDING) & (odd_age == 2'd2);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            requested <= 10'd0;
            half_even <= EMPTY;
            half_odd <= EMPTY;
            pointer <= 8'd0;
            tail <= 1'b0;
            settle <= 2'd0;
        end else if (grant_accept) begin
            requested <= 10'd0;
            half_even <= EMPTY;
            half_odd <= EMPTY;
            pointer <= 8'd0;
            tail <= 1'b0;
            settle <= 2'd3;
        end else begin
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
            if (read_request | zero_request) begin
                requested <= requested + 10'd1;
            end
            pointer <= pointer + take_wide;

            // a half whose upper part went aside keeps its new word
            if (half_done) begin
                tail <= 1'b0;
            end else if (reuse_current & (read_request | zero_request)) begin
                tail <= 1'b1;
            end

            if (even_request) begin
                half_even <= read_request ? PENDING : ZERO;
            end else if (half_done & ~pointer[7] & ~tail) begin
                half_even <= EMPTY;
            end else if (even_arrives) begin
                half_even <= FULL;
            end

            if (odd_request) begin
                half_odd <= read_request ? PENDING : ZERO;
            end else if (half_done & pointer[7] & ~tail) begin
                half_odd <= EMPTY;
            end else if (odd_arrives) begin
                half_odd <= FULL;
            end
        end
    end

    // cycles since each read, so that a word is counted the cycle before
    // its data shows in the wrapper's read register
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

    // Copy of a word's upper half, taken when its register is reused
    always @(posedge gated_clk) begin
        if (reuse_current & (read_request | zero_request)) begin
            if (next_state == ZERO) begin
                tail_bits <= 64'd0;
            end else begin
                tail_bits <= next_odd ? odd_rdata[127:64] : even_rdata[127:64];
            end
        end
    end

    // The window is cut from the 64-bit blocks from the pointer's block on,
    // with the zero halves and the copied half folded into one-hot block
    // selects, which are registered from the next pointer and states. The
    // window shifts by the registered pointer first and by the take last, so
    // the take only passes the final narrow stages. The pointer and every
    // take are even.
    localparam SPAN = (2 * WIDTH + 125) / 64;

    wire [255:0]       blocks = {odd_rdata, even_rdata};
    wire               even_zero_next = even_request ? zero_request : (half_even == ZERO) & ~(half_done & ~pointer[7] & ~tail);
    wire               odd_zero_next = odd_request ? zero_request : (half_odd == ZERO) & ~(half_done & pointer[7] & ~tail);
    wire               tail_next = ~half_done & (tail | (reuse_current & (read_request | zero_request)));
    wire [3:0]         live_next = {~odd_zero_next, ~odd_zero_next, ~even_zero_next, ~even_zero_next};
    reg  [4*SPAN-1:0]  block_select;
    reg  [4*SPAN-1:0]  block_select_next;
    reg  [4*SPAN-1:0]  block_select_start;
    reg  [64*SPAN-1:0] span;
    integer            part;
    integer            block;

    always @(*) begin
        for (part = 0; part < SPAN; part = part + 1) begin
            for (block = 0; block < 4; block = block + 1) begin
                block_select_next[4*part + block] = (quarter_next == ((block - part + 4) % 4)) & live_next[block]
                                                    & ((part != 0) | ~tail_next);
                block_select_start[4*part + block] = block == part;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            block_select <= block_select_start;
        end else begin
            block_select <= block_select_next;
        end
    end

    always @(*) begin
        for (part = 0; part < SPAN; part = part + 1) begin
            span[64*part +: 64] = {64{(part == 0) & tail}} & tail_bits;
            for (block = 0; block < 4; block = block + 1) begin
                span[64*part +: 64] = span[64*part +: 64] | ({64{block_select[4*part + block]}} & blocks[64*block +: 64]);
            end
        end
    end

    wire [2*WIDTH-1:0] ahead = span >> {pointer[5:1], 1'b0};
    wire [2*WIDTH-1:0] moved = ahead >> {data_take[TAKE_WIDTH-1:1], 1'b0};
    reg  [WIDTH-1:0]   window;

    always @(posedge gated_clk) begin
        window <= moved[WIDTH-1:0];
    end

    assign data_window = {{(64-WIDTH){1'b0}}, window};

    // Bits held from the pointer: the halves counted ahead, a read from the
    // cycle before its data shows because the window loads from the ring one
    // edge later. The count is all or nothing, against thresholds worked out
    // from registers for every take.
    wire       even_counted = (half_even == FULL) | (half_even == ZERO) | even_arrives;
    wire       odd_counted = (half_odd == FULL) | (half_odd == ZERO) | odd_arrives;
    wire       current_counted = tail | (current_odd ? odd_counted : even_counted);
    wire       following_counted = current_odd ? even_counted : odd_counted;
    wire       reused_counted = tail & (current_odd ? odd_counted : even_counted);
    wire [1:0] halves = {1'b0, current_counted} + {1'b0, following_counted} + {1'b0, reused_counted};
    wire [8:0] held_bits = {halves, 7'd0} - {2'd0, pointer[6:0]};
    reg  [WIDTH/2:0]       enough;
    reg  [COUNT_WIDTH-1:0] window_count;
    integer                amount;

    always @(*) begin
        for (amount = 0; amount <= WIDTH / 2; amount = amount + 1) begin
            enough[amount] = held_bits >= COUNT_MAX + 2 * amount;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            window_count <= {COUNT_WIDTH{1'b0}};
            refresh <= 1'b0;
        end else begin
            window_count <= enough[data_take[TAKE_WIDTH-1:1]] ? COUNT_MAX : {COUNT_WIDTH{1'b0}};
            refresh <= even_arrives | odd_arrives | zero_request;
        end
    end

    assign data_count = window_count;

endmodule
