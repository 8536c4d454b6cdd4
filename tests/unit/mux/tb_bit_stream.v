// Testbench model of one coded-UCI bit stream (window, count, take)
module tb_bit_stream #(
    parameter FILE = "ack.hex",
    parameter TAKE_W = 6,
    parameter COUNT_W = 7,
    parameter COUNT_MAX = 64,
    parameter WORDS = 8192,
    parameter SEED = 1
) (
    input  wire               clk,
    input  wire               restart,
    input  wire [31:0]        base_word,
    input  wire [31:0]        stall_percent,
    input  wire [TAKE_W-1:0]  take,
    output wire [63:0]        window,
    output reg  [COUNT_W-1:0] count,
    output reg  [31:0]        position,
    output reg                error
);

    reg [63:0]  memory [0:WORDS-1];
    reg [127:0] pair;
    integer     word;
    integer     room;
    integer     available;
    integer     next_position;
    integer     rng;

    initial begin
        $readmemh(FILE, memory);
        if (!$value$plusargs("seed=%d", rng)) rng = 1;
        rng = rng * 7 + SEED;
        position = 0;
        count = {COUNT_W{1'b0}};
        room = 0;
        error = 1'b0;
    end

    always @(*) begin
        word = base_word + position / 64;
        pair = {memory[word + 1], memory[word]};
        pair = pair >> (position % 64);
    end

    assign window = pair[63:0];

    // Like the store, the stream never runs dry: past its last bit it shows
    // padding. A take must fit in the count of the cycle before, less that
    // cycle's take, because the multiplexer commits it a cycle ahead.
    always @(posedge clk) begin
        if (restart) begin
            next_position = 0;
            room = 0;
        end else begin
            if (take > room) begin
                error <= 1'b1;
                $display("X stream %0s took %0d with %0d bits in hand", FILE, take, room);
            end
            next_position = position + take;
            room = count - take;
        end
        available = COUNT_MAX;
        if (($unsigned($random(rng)) % 100) < stall_percent) begin
            available = $unsigned($random(rng)) % (available + 1);
        end
        position <= next_position;
        count <= available;
    end

endmodule
