// Shared-channel window of the multiplexer.
// The buffer sends the stream as 64-bit blocks, one per credit, and we keep
// them in a small ring with a registered window cut from it, so that the
// cut sits in the multiplexer's region rather than in the narrow channel
// between the buffer's macros. Each block the window leaves returns a credit.
module ultx_mux_data #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    flush,
    input  wire [63:0]             block,
    input  wire                    block_valid,
    input  wire [LANES/8+5:0]      take,
    output reg  [8*LANES-1:0]      window,
    output reg                     ready,
    output reg                     done
);

    localparam WIDTH   = 8 * LANES;
    localparam TAKE_W  = LANES / 8 + 6;
    localparam DEPTH   = (LANES == 8) ? 6 : 4;
    localparam LEVEL_W = (LANES == 8) ? 4 : 3;
    localparam RUN     = (LANES == 8) ? 3 : 2;
    localparam AVAIL_W = LEVEL_W + 6;

    reg  [64*DEPTH-1:0] blocks;
    reg  [DEPTH-1:0]    head;
    reg  [LEVEL_W-1:0]  held;
    reg  [5:0]          offset;
    reg  [64*RUN-1:0]   run;
    integer             position;
    integer             amount;

    // blocks from the head on
    always @(*) begin
        run = {(64*RUN){1'b0}};
        for (position = 0; position < DEPTH; position = position + 1) begin
            for (amount = 0; amount < RUN; amount = amount + 1) begin
                run[64*amount +: 64] = run[64*amount +: 64]
                                       | ({64{head[position]}} & blocks[64*((position + amount) % DEPTH) +: 64]);
            end
        end
    end

    // The next window shifts by the registered offset first and by the
    // take last, so the take only passes the final narrow stages. Offsets
    // and takes are even, since every take is whole REs.
    wire [2*WIDTH-1:0] ahead = run >> {offset[5:1], 1'b0};
    wire [2*WIDTH-1:0] moved = ahead >> {take[TAKE_W-1:1], 1'b0};

    // block count and readiness
    wire [6:0]         rest = 7'd64 - {1'b0, offset};
    wire               drop = {{(7-TAKE_W){1'b0}}, take} >= rest;
    wire [LEVEL_W-1:0] held_keep = held + {{(LEVEL_W-1){1'b0}}, block_valid};
    wire [AVAIL_W-1:0] avail = {held_keep, 6'd0} - {{(AVAIL_W-6){1'b0}}, offset};
    wire [DEPTH-1:0]   tail = (head << held) | (head >> (DEPTH - held));
    reg  [WIDTH/2:0]   enough;

    always @(*) begin
        for (amount = 0; amount <= WIDTH / 2; amount = amount + 1) begin
            enough[amount] = avail >= 2 * WIDTH + 2 * amount;
        end
    end

    always @(posedge clk) begin
        if (!rst_n | flush) begin
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
            held <= {LEVEL_W{1'b0}};
            offset <= 6'd0;
            ready <= 1'b0;
            done <= 1'b0;
        end else begin
            if (drop) begin
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            end
            held <= drop ? held_keep - 1'b1 : held_keep;
            offset <= offset + take[5:0];
            ready <= enough[take[TAKE_W-1:1]];
            done <= drop;
        end
    end

    always @(posedge clk) begin
        window <= moved[WIDTH-1:0];
    end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_block
            always @(posedge clk) begin
                if (block_valid & tail[slot]) begin
                    blocks[64*slot +: 64] <= block;
                end
            end
        end
    endgenerate

endmodule
