// Registered window over a stream of 64-bit words, for one bit stream.
// Words queue in a small ring from a one-hot head, and each cycle the window
// moves on by the take. A word that arrives is counted at once, because the
// window of the cycle after next is the first to use it.
module ultx_stream_window #(
    parameter LANES = 4,
    parameter DEPTH = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 flush,
    input  wire [63:0]          word,
    input  wire                 word_valid,
    input  wire [LANES/8+5:0]   take,
    output reg  [8*LANES-1:0]   window,
    output reg                  ready,
    output reg                  done,
    output reg  [3:0]           held
);

    localparam WIDTH  = 8 * LANES;
    localparam TAKE_W = LANES / 8 + 6;
    localparam RUN    = (LANES == 8) ? 3 : 2;

    reg  [64*DEPTH-1:0] words;
    reg  [DEPTH-1:0]    head;
    reg  [5:0]          offset;
    reg  [64*RUN-1:0]   run;
    integer             position;
    integer             part;

    // words from the head on
    always @(*) begin
        run = {(64*RUN){1'b0}};
        for (position = 0; position < DEPTH; position = position + 1) begin
            for (part = 0; part < RUN; part = part + 1) begin
                run[64*part +: 64] = run[64*part +: 64]
                                     | ({64{head[position]}} & words[64*((position + part) % DEPTH) +: 64]);
            end
        end
    end

    // The next window starts at the offset plus the take, both even because
    // every take is whole REs. It is ready when the words held cover two
    // windows from there.
    wire [7:0]         shift = {2'd0, offset} + {{(8-TAKE_W){1'b0}}, take};
    wire [64*RUN-1:0]  moved = run >> {shift[7:1], 1'b0};
    wire               drop = shift[6];
    wire [3:0]         held_keep = held + {3'd0, word_valid};
    wire [DEPTH-1:0]   tail = (head << held) | (head >> (DEPTH - held));

    always @(posedge clk) begin
        if (!rst_n | flush) begin
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
            held <= 4'd0;
            offset <= 6'd0;
            ready <= 1'b0;
            done <= 1'b0;
        end else begin
            if (drop) begin
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            end
            held <= drop ? held_keep - 4'd1 : held_keep;
            offset <= shift[5:0];
            ready <= {held_keep, 6'd0} >= {2'd0, shift} + 2 * WIDTH;
            done <= drop;
        end
    end

    always @(posedge clk) begin
        window <= moved[WIDTH-1:0];
    end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_word
            always @(posedge clk) begin
                if (word_valid & tail[slot]) begin
                    words[64*slot +: 64] <= word;
                end
            end
        end
    endgenerate

endmodule
