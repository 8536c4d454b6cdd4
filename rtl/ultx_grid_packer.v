// Grid packer. The REs of one symbol are packed into 128-bit words, both
// layers in step, and a finished word is written from the accumulator in the
// next cycle. A word holds floor(128 / Qm) REs, so with 64QAM an RE that
// would reach bit 126 starts the next word and the top two bits stay zero.
module ultx_grid_packer #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [3:0]         cfg_qm,
    input  wire               fill_pair,
    input  wire               beat,
    input  wire [3:0]         nre,
    input  wire               last,
    input  wire [8*LANES-1:0] layer0,
    input  wire [8*LANES-1:0] layer1,
    output reg                word_write,
    output reg  [7:0]         word_addr,
    output reg                word_pair,
    output wire [127:0]       word0,
    output wire [127:0]       word1,
    output reg                flush,
    output wire               flush_next,
    output wire               symbol_written
);

    localparam WIDTH  = 8 * LANES;
    localparam PLACED = WIDTH + 64;

    reg  [6:0]        offset;
    reg  [7:0]        room;
    reg  [7:0]        addr;
    reg  [127:0]      acc0;
    reg  [127:0]      acc1;
    reg  [WIDTH-1:0]  carry0;
    reg  [WIDTH-1:0]  carry1;

    wire              qm6;
    wire [7:0]        limit;
    wire [7:0]        nbits;
    wire [7:0]        sum;
    wire              crossing;
    wire [7:0]        sum_wrapped;
    wire              spill;
    wire              upper;
    wire [127:0]      base0;
    wire [127:0]      base1;
    wire [PLACED-1:0] placed0;
    wire [PLACED-1:0] placed1;
    wire [127:0]      spread0;
    wire [127:0]      spread1;
    wire [63:0]       top_mask;
    wire [127:0]      joined0;
    wire [127:0]      joined1;
    wire [127:0]      over0;
    wire [127:0]      over1;
    wire              any_bits;
    wire              symbol_end;

    assign qm6         = (cfg_qm == 4'd6);
    assign limit       = qm6 ? 8'd126 : 8'd128;
    assign nbits       = nre * cfg_qm;
    assign sum         = {1'b0, offset} + nbits;
    assign crossing    = (nbits >= room);
    assign sum_wrapped = sum - limit;
    assign spill       = crossing & (sum_wrapped != 8'd0);

    // While the accumulator holds a finished word, the open word is the
    // carry of the beat that finished it.
    assign base0 = word_write ? {{(128-WIDTH){1'b0}}, carry0} : acc0;
    assign base1 = word_write ? {{(128-WIDTH){1'b0}}, carry1} : acc1;

    // Place the beat within the half word that holds the offset, which is
    // always even. Outside a beat nothing is placed, so joined is base.
    assign upper   = offset[6];
    assign placed0 = {64'd0, layer0 & {WIDTH{beat}}} << {offset[5:1], 1'b0};
    assign placed1 = {64'd0, layer1 & {WIDTH{beat}}} << {offset[5:1], 1'b0};

    assign top_mask = qm6 ? {2'b00, {62{1'b1}}} : {64{1'b1}};
    assign spread0  = placed0;
    assign spread1  = placed1;
    assign joined0  = base0 | (upper ? {placed0[63:0] & top_mask, 64'd0} : spread0);
    assign joined1  = base1 | (upper ? {placed1[63:0] & top_mask, 64'd0} : spread1);

    // 64QAM REs from bit 126 on go to the next word
    assign over0 = qm6 ? (spread0 >> 62) : (spread0 >> 64);
    assign over1 = qm6 ? (spread1 >> 62) : (spread1 >> 64);

    assign any_bits   = (offset != 7'd0) | (nbits != 8'd0);
    assign symbol_end = beat & last & ~spill;

    // A word is written when full, on the last beat, and for the carry of a
    // last beat, which costs the multiplexer one cycle.
    assign flush_next     = beat & last & spill;
    assign symbol_written = flush | symbol_end;
    assign word0          = acc0;
    assign word1          = acc1;

    // The room left in the word is kept in a register to shorten the write
    // decision.
    always @(posedge clk) begin
        if (!rst_n) begin
            offset <= 7'd0;
            room   <= limit;
            addr   <= 8'd0;
            flush  <= 1'b0;
        end else if (flush | symbol_end) begin
            offset <= 7'd0;
            room   <= limit;
            addr   <= 8'd0;
            flush  <= 1'b0;
        end else if (beat) begin
            if (crossing) begin
                offset <= sum_wrapped[6:0];
                room   <= limit - sum_wrapped;
                addr   <= addr + 8'd1;
            end else begin
                offset <= sum[6:0];
                room   <= room - nbits;
            end
            flush <= flush_next;
        end else begin
            room <= limit - {1'b0, offset};
        end
    end

    // write request
    always @(posedge clk) begin
        if (!rst_n) begin
            word_write <= 1'b0;
        end else begin
            word_write <= flush | (beat & (crossing | (last & any_bits)));
        end
    end

    always @(posedge clk) begin
        if (flush | beat) begin
            word_addr <= addr;
            word_pair <= fill_pair;
        end
    end

    // accumulator and carry
    always @(posedge clk) begin
        if (!rst_n) begin
            acc0 <= 128'd0;
            acc1 <= 128'd0;
        end else begin
            acc0 <= joined0;
            acc1 <= joined1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n | flush | symbol_end) begin
            carry0 <= {WIDTH{1'b0}};
            carry1 <= {WIDTH{1'b0}};
        end else if (beat & crossing) begin
            carry0 <= over0[WIDTH-1:0];
            carry1 <= over1[WIDTH-1:0];
        end
    end

endmodule
