// Shared-channel buffer between the LDPC stream and the multiplexer.
// Beats pair up into 128-bit words, even words in SCH0 and odd words in SCH1,
// circular over 512 words. The read registers of the two wrappers form a
// 256-bit ring that the window slides over, and a half is read again as soon as
// the window has left it, with zeros in place of words past an early sch_tlast.
module ultx_sch_buffer #(
    parameter LANES = 4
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

    output wire [63:0]          data_window,
    output wire [6:0]           data_count,
    input  wire [LANES/8+5:0]   data_take,

    output reg                  sch_err
);

    localparam WIDTH = 8 * LANES;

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
    reg  [7:0]  pointer;
    reg  [1:0]  settle;

    wire         even_rvalid;
    wire         odd_rvalid;
    wire [127:0] even_rdata;
    wire [127:0] odd_rdata;

    // write side
    wire        beat_use = beat_valid & (state != IDLE);
    wire        beat_keep = beat_use & (state == FILL);
    wire        expected_last = beats_left == 15'd1;
    wire        word_write = beat_keep & (beat_odd | beat_last | expected_last);
    wire [14:0] beats_of_grant = cfg_g_sch[19:6] + (cfg_g_sch[5:0] != 6'd0);
    wire        short_stream = beat_keep & beat_last & ~expected_last;
    wire        long_stream = beat_keep & ~beat_last & expected_last;

    // read side
    wire        next_odd = requested[0];
    wire [1:0]  next_state = next_odd ? half_odd : half_even;
    // zero halves past an early end may take requested beyond written, which
    // shows as a negative occupancy
    reg  [9:0]  occupancy;
    wire        word_ready = (occupancy != 10'd0) & ~occupancy[9];
    wire        can_request = (settle == 2'd0) & (next_state == EMPTY);
    wire        write_odd = written[0];
    wire        read_request = can_request & word_ready & ~(word_write & (write_odd == next_odd));

    // a zero half must not overtake a read still on its way
    wire        zero_request = can_request & ~word_ready & ended & (half_even != PENDING) & (half_odd != PENDING);

    wire        discard_end = beat_use & (state == DISCARD) & beat_last;
    wire        busy = (state != IDLE) | sch_tready | (settle != 2'd0)
                     | (half_even == PENDING) | (half_odd == PENDING)
                     | (can_request & (word_ready | ended)) | sch_err;

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | grant_accept | slot_start | (data_take != {(LANES/8+6){1'b0}}) | ~rst_n),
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
        end else if (beat_keep) begin
            beats_left <= beats_left - 15'd1;
        end
    end

    // words written and not yet requested
    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            occupancy <= 10'd0;
        end else if (word_write & ~(read_request | zero_request)) begin
            occupancy <= occupancy + 10'd1;
        end else if (~word_write & (read_request | zero_request)) begin
            occupancy <= occupancy - 10'd1;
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
    wire [7:0] pointer_next = pointer + {{(2-LANES/8){1'b0}}, data_take};
    wire       half_done = pointer_next[7] != pointer[7];

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            requested <= 10'd0;
            half_even <= EMPTY;
            half_odd <= EMPTY;
            pointer <= 8'd0;
            settle <= 2'd0;
        end else if (grant_accept) begin
            requested <= 10'd0;
            half_even <= EMPTY;
            half_odd <= EMPTY;
            pointer <= 8'd0;
            settle <= 2'd3;
        end else begin
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
            if (read_request | zero_request) begin
                requested <= requested + 10'd1;
            end
            pointer <= pointer_next;

            if (half_done & ~pointer[7]) begin
                half_even <= EMPTY;
            end else if ((read_request | zero_request) & ~next_odd) begin
                half_even <= read_request ? PENDING : ZERO;
            end else if (even_rvalid & (half_even == PENDING)) begin
                half_even <= FULL;
            end

            if (half_done & pointer[7]) begin
                half_odd <= EMPTY;
            end else if ((read_request | zero_request) & next_odd) begin
                half_odd <= read_request ? PENDING : ZERO;
            end else if (odd_rvalid & (half_odd == PENDING)) begin
                half_odd <= FULL;
            end
        end
    end

    // window over the ring, zero where a half is past the stream's end
    wire         current_odd = pointer[7];
    wire [1:0]   current_state = current_odd ? half_odd : half_even;
    wire [1:0]   following_state = current_odd ? half_even : half_odd;
    wire [7:0]   current_bits = 8'd128 - {1'b0, pointer[6:0]};
    wire [255:0] ring = {odd_rdata, even_rdata};

    // rotate by the pointer, largest stage first so the later stages stay
    // narrow; the pointer is always even
    reg  [255:0] rotated;
    reg  [255:0] previous;
    integer      stage;
    integer      position;

    always @(*) begin
        rotated = ring;
        for (stage = 7; stage >= 1; stage = stage - 1) begin
            previous = rotated;
            for (position = 0; position < 256; position = position + 1) begin
                if (pointer[stage]) begin
                    rotated[position] = previous[(position + (1 << stage)) % 256];
                end
            end
        end
    end

    wire [WIDTH-1:0] window_raw = rotated[WIDTH-1:0];

    reg [WIDTH-1:0] window_zero;
    integer         index;

    always @(*) begin
        for (index = 0; index < WIDTH; index = index + 1) begin
            if (index < current_bits) begin
                window_zero[index] = current_state == ZERO;
            end else begin
                window_zero[index] = following_state == ZERO;
            end
        end
    end

    assign data_window = window_raw & ~window_zero;

    // bits ready ahead of the pointer, kept as a register so that the
    // multiplexer's decision does not wait for the window logic
    reg  [8:0] available;
    reg  [6:0] window_count;
    wire       even_arrives = (even_rvalid & (half_even == PENDING)) | (zero_request & ~next_odd);
    wire       odd_arrives = (odd_rvalid & (half_odd == PENDING)) | (zero_request & next_odd);
    wire [8:0] available_next = available - {{(3-LANES/8){1'b0}}, data_take} + {even_arrives & odd_arrives, even_arrives ^ odd_arrives, 7'd0};

    always @(posedge gated_clk) begin
        if (!rst_n | grant_accept) begin
            available <= 9'd0;
            window_count <= 7'd0;
        end else begin
            available <= available_next;
            window_count <= (available_next >= WIDTH) ? WIDTH : available_next[6:0];
        end
    end

    assign data_count = window_count;

endmodule
