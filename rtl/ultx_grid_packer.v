// Grid packer. The REs of one symbol are packed into 128-bit words, both
// layers in step. A word holds floor(128 / Qm) REs, so with 64QAM an RE that
// would reach bit 126 starts the next word and the top two bits stay zero.
module ultx_grid_packer #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [3:0]         cfg_qm,
    input  wire               stall,
    input  wire               beat,
    input  wire [3:0]         nre,
    input  wire               last,
    input  wire [8*LANES-1:0] layer0,
    input  wire [8*LANES-1:0] layer1,
    output wire               word_write,
    output wire [7:0]         word_addr,
    output wire [127:0]       word0,
    output wire [127:0]       word1,
    output wire               flush_pending,
    output wire               symbol_written
);

    localparam WIDTH  = 8 * LANES;
    localparam PLACED = WIDTH + 64;

    reg  [6:0]       offset;
    reg  [7:0]       room;
    reg  [7:0]       addr;
    reg  [127:0]     acc0;
    reg  [127:0]     acc1;
    reg              flush;

    wire             qm6;
    wire [7:0]       limit;
    wire [7:0]       nbits;
    wire [7:0]       sum;
    wire             crossing;
    wire [7:0]       sum_wrapped;
    wire             upper;
    wire [PLACED-1:0] placed0;
    wire [PLACED-1:0] placed1;
    wire [127:0]      spread0;
    wire [127:0]      spread1;
    wire [63:0]      top_mask;
    wire [127:0]     joined0;
    wire [127:0]     joined1;
    wire [127:0]     carry0;
    wire [127:0]     carry1;
    wire             any_bits;

    assign qm6         = (cfg_qm == 4'd6);
    assign limit       = qm6 ? 8'd126 : 8'd128;
    assign nbits       = nre * cfg_qm;
    assign sum         = {1'b0, offset} + nbits;
    assign crossing    = (nbits >= room);
    assign sum_wrapped = sum - limit;

    // Place the beat within the half word that holds the offset, which is
    // always even. Outside a beat nothing is placed, so joined is acc.
    assign upper   = offset[6];
    assign placed0 = {64'd0, layer0 & {WIDTH{beat}}} << {offset[5:1], 1'b0};
    assign placed1 = {64'd0, layer1 & {WIDTH{beat}}} << {offset[5:1], 1'b0};

    assign top_mask = qm6 ? {2'b00, {62{1'b1}}} : {64{1'b1}};
    assign spread0 = placed0;
    assign spread1 = placed1;
    assign joined0 = acc0 | (upper ? {placed0[63:0] & top_mask, 64'd0} : spread0);
    assign joined1 = acc1 | (upper ? {placed1[63:0] & top_mask, 64'd0} : spread1);

    // 64QAM REs from bit 126 on go to the next word
    assign carry0 = qm6 ? (spread0 >> 62) : (spread0 >> 64);
    assign carry1 = qm6 ? (spread1 >> 62) : (spread1 >> 64);

    assign any_bits = (offset != 7'd0) | (nbits != 8'd0);

    // A word is written when full, on the last beat, and for the carry of a
    // last beat. No beat comes while the bank port is stalled.
    assign word_write     = (flush & ~stall) | (beat & (crossing | (last & any_bits)));
    assign word_addr      = addr;
    assign word0          = joined0;
    assign word1          = joined1;
    assign flush_pending  = flush;
    assign symbol_written = (flush & ~stall) | (beat & last & ~(crossing & (sum_wrapped != 8'd0)));

    // The room left in the word is kept in a register to shorten the write
    // decision.
    always @(posedge clk) begin
        if (!rst_n) begin
            offset <= 7'd0;
            room   <= limit;
            addr   <= 8'd0;
            flush  <= 1'b0;
        end else if (flush) begin
            if (~stall) begin
                offset <= 7'd0;
                room   <= limit;
                addr   <= 8'd0;
                flush  <= 1'b0;
            end
        end else if (beat) begin
            if (last & ~(crossing & (sum_wrapped != 8'd0))) begin
                offset <= 7'd0;
                room   <= limit;
                addr   <= 8'd0;
            end else if (crossing) begin
                offset <= sum_wrapped[6:0];
                room   <= limit - sum_wrapped;
                addr   <= addr + 8'd1;
            end else begin
                offset <= sum[6:0];
                room   <= room - nbits;
            end
            flush <= last & crossing & (sum_wrapped != 8'd0);
        end else begin
            room <= limit - {1'b0, offset};
        end
    end

    always @(posedge clk) begin
        if (!rst_n | (flush & ~stall) | (beat & last & ~(crossing & (sum_wrapped != 8'd0)))) begin
            acc0 <= 128'd0;
            acc1 <= 128'd0;
        end else if (beat & crossing) begin
            acc0 <= carry0;
            acc1 <= carry1;
        end else begin
            acc0 <= joined0;
            acc1 <= joined1;
        end
    end

endmodule
